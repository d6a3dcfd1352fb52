import argparse
import collections
import re
import sys

import netlist


class CountError(Exception):
    pass


# UNITS
# Prefixes after the first of a row are written short in the table, relative to the
# first prefix's parent.
UNITS = (
    ("top reduction", ["u_hub.u_top_reduce"]),
    ("data-array port registers", ["u_hub.u_da_port"]),
    ("sequencer", ["u_hub.u_decode", "u_hub.u_issue", "u_hub.u_gen", "u_hub.g_stream"]),
    ("write side and write-data queue", ["u_hub.u_write"]),
    ("response queue", ["u_front_end.u_rsp_write", "u_front_end.u_rsp_read"]),
    ("response slots", ["u_hub.u_slots"]),
    ("partition port registers", ["u_hub.g_lane"]),
    ("TLB", ["u_hub.u_tlb"]),
    ("command queue", ["u_front_end.u_cmd_write", "u_front_end.u_cmd_read", "u_front_end.u_cmd_ram"]),
    ("arbiter and reset control", ["u_hub.u_arbiter", "u_front_end.u_reset_ctrl"]),
)

# Buffers from a tie cell to an output port have no register on either side. They are
# given a row of their own so that the table still adds up to the netlist.
TIED = "tie-offs at output ports"
NAMES = [unit for unit, prefixes in UNITS] + [TIED]
REGISTERS = r"(DFF|SDF|DHL|DLL)\w*"
LOGIC = ("logic", "tie")
STANDARD = ("CORE", "CORE TIEHIGH", "CORE TIELOW")        # taps and fill left out


def unit_of(instance):
    name = instance.lstrip("\\")
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and re.match(r"[.\[]", name[len(prefix):]):
                return unit
    return None


# LEF
def read_lefs(paths):
    classes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif cell and not pin and words[:1] == ["CLASS"]:
                    classes[cell] = " ".join(word for word in words[1:] if word != ";")
                elif cell and words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif cell and pin and words[:1] == ["DIRECTION"]:
                    directions[cell][pin] = words[1].lower()
                elif cell and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", cell]:
                    cell = None
    if not classes:
        raise CountError(f"no cells in {' '.join(paths)}")
    return classes, directions


# CONNECTIVITY
class Level:
    def __init__(self, module, classes, directions, partitions):
        self.kinds = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)

        alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                alias[target] = source

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for port, direction, bits in module.port_bits():
            for bit in bits:
                net = resolve(bit)
                if direction == "input":
                    self.drivers[net].append(("port", port))
                else:
                    self.loads[net].append(("port", port))

        for cell, name, pins in module.instances:
            if cell not in classes:
                raise CountError(f"{cell} ({name}) has no LEF")
            if cell in partitions:
                self.kinds[name] = "partition"
            elif classes[cell] == "BLOCK":
                self.kinds[name] = "macro"
            elif re.fullmatch(REGISTERS, cell):
                self.kinds[name] = "register"
            elif classes[cell] in ("CORE TIEHIGH", "CORE TIELOW"):
                self.kinds[name] = "tie"
            elif classes[cell] != "CORE":
                self.kinds[name] = "physical"
                continue
            else:
                self.kinds[name] = "logic"
            for pin, bits in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise CountError(f"{cell} has no pin {pin} in its LEF ({name})")
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    net = resolve(bit)
                    if direction == "output":
                        self.drivers[net].append(("cell", name))
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append(("cell", name))
                        self.inputs[name].append(net)

    def endpoint_unit(self, name):
        unit = unit_of(name)
        if unit is None:
            raise CountError(f"{self.kinds[name]} {name} matches no unit prefix")
        return unit

    # Units reached through the logic on one side of a cell, with the partition pins, ports
    # and tie cells met on the way. The walk is depth first without recursion, because the
    # cones of the line selects run deep.
    def reach(self, forward):
        found = {}
        edges = self.outputs if forward else self.inputs
        ends = self.loads if forward else self.drivers
        for start in self.kinds:
            if self.kinds[start] not in LOGIC or start in found:
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, done = stack.pop()
                if done:
                    units, met = set(), set()
                    for net in edges[name]:
                        for kind, other in ends[net]:
                            if kind == "port" or self.kinds[other] == "partition":
                                met.add("pin")
                            elif self.kinds[other] in LOGIC:
                                units |= found[other][0]
                                met |= found[other][1]
                                if self.kinds[other] == "tie":
                                    met.add("tie")
                            else:
                                units.add(self.endpoint_unit(other))
                    found[name] = (frozenset(units), frozenset(met))
                    active.discard(name)
                    continue
                if name in found:
                    continue
                if name in active:
                    raise CountError(f"a loop of logic through {name}")
                active.add(name)
                stack.append((name, True))
                for net in edges[name]:
                    for kind, other in ends[net]:
                        if kind == "cell" and self.kinds[other] in LOGIC and other not in found:
                            stack.append((other, False))
        return found


# COUNT
def share_out(fractions):
    whole = {unit: int(value) for unit, value in fractions.items()}
    left = round(sum(fractions.values())) - sum(whole.values())
    order = sorted(fractions, key=lambda unit: fractions[unit] - whole[unit], reverse=True)
    for unit in order[:left]:
        whole[unit] += 1
    return whole


def count(options):
    classes, directions = read_lefs(options.lef)
    try:
        modules = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        raise CountError(f"{options.netlist}: {error}")
    except IndexError:
        raise CountError(f"{options.netlist}: the text ends early")
    if options.top not in modules:
        raise CountError(f"no module {options.top} in {options.netlist}")
    module = modules[options.top]
    level = Level(module, classes, directions, options.partition)

    kinds = collections.Counter(level.kinds.values())
    logic = sum(kinds[kind] for kind in LOGIC)
    standard = sum(1 for cell, name, pins in module.instances if classes[cell] in STANDARD)
    if standard == 0:
        raise CountError(f"{options.netlist}: no standard cells in {options.top}")

    registers = collections.Counter()
    for name, kind in level.kinds.items():
        if kind == "register":
            registers[level.endpoint_unit(name)] += 1

    fanout = level.reach(forward=True)
    fanin = level.reach(forward=False)
    others = collections.defaultdict(float)
    unassigned = []
    behind = 0
    for name, kind in level.kinds.items():
        if kind not in LOGIC:
            continue
        units, met = fanout[name]
        if not units and met:
            units, before = fanin[name]
            if not units and before == {"tie"}:
                others[TIED] += 1
                continue
            if not units:
                unassigned.append(f"{name} drives only partition pins or ports and has no register behind it")
                continue
            behind += 1
        if not units:
            unassigned.append(f"{name} reaches no register, macro, partition pin or port")
            continue
        for unit in units:
            others[unit] += 1 / len(units)

    if unassigned:
        for line in unassigned[:20]:
            print(f"unassigned: {line}")
        raise CountError(f"{len(unassigned)} of {logic:,} other cells reach no unit")

    rounded = share_out({unit: others[unit] for unit in NAMES})
    rows = []
    for unit, prefixes in UNITS:
        parent = prefixes[0].rsplit(".", 1)[0] + "."
        shown = [prefixes[0]] + [prefix[len(parent):] if prefix.startswith(parent) else prefix
                                 for prefix in prefixes[1:]]
        rows.append((unit, ", ".join(f"``{prefix}``" for prefix in shown), registers[unit], rounded[unit]))
    rows.sort(key=lambda row: row[2] + row[3], reverse=True)
    rows.append((TIED, "none", 0, rounded[TIED]))

    table_total = sum(row[2] + row[3] for row in rows)
    if table_total != standard:
        raise CountError(f"the table totals {table_total:,}, the netlist has {standard:,} standard cells")

    cells = {name: cell for cell, name, pins in module.instances}
    inverters = [name for name in fanout if re.match(r"INVx", cells[name])]
    after_register = sum(1 for name in inverters
                         if any(level.kinds.get(driver) == "register"
                                for net in level.inputs[name] for kind, driver in level.drivers[net]))
    return rows, kinds, behind, standard, (len(inverters), after_register)


# REPORT
def table(rows):
    header = ("Unit", "Instance prefix", "Registers", "Other cells", "Total")
    lines = [(unit, prefixes, f"{registers:,}", f"{others:,}", f"{registers + others:,}")
             for unit, prefixes, registers, others in rows]
    lines.append(("total", "", f"{sum(row[2] for row in rows):,}", f"{sum(row[3] for row in rows):,}",
                  f"{sum(row[2] + row[3] for row in rows):,}"))
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(line):
        return "  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip()

    return "\n".join([rule, text(header), rule] + [text(line) for line in lines] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="saimaa_ncc")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=["ncc_lane"])
    options = parser.parse_args()
    rows, kinds, behind, standard, inverters = count(options)
    print(table(rows))
    print()
    print(f"inverters: {inverters[0]:,} of the other cells, {inverters[1]:,} of them on a register's output")
    print(f"cells by unit {options.top}: {standard:,} standard cells ({sum(kinds.values()):,} instances less "
          f"{kinds['partition']} partitions and {kinds['macro']} macros), {kinds['register']:,} registers, "
          f"{behind:,} cells counted with the register behind them PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CountError, OSError, ValueError) as error:
        print(f"cells by unit: {error} FAIL")
        sys.exit(1)
