import argparse
import collections
import re
import sys

import netlist


class HoldError(Exception):
    pass


CLASSES = ("scan", "port", "partition", "macro", "other")
FLOPS = ("SDFH", "DFF")
MACROS = r"fakeregfile_\w+|fakeram7_\w+"


# LEF
def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif cell and words[:1] == ["SIZE"]:
                    sizes[cell] = float(words[1]) * float(words[3])
                elif cell and words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif cell and pin and words[:1] == ["DIRECTION"]:
                    directions[cell][pin] = words[1].lower()
                elif cell and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", cell]:
                    cell = None
    if not sizes:
        raise HoldError(f"no cell sizes in {' '.join(paths)}")
    return sizes, directions


# CONNECTIVITY
class Level:
    def __init__(self, module, options, directions):
        self.kinds = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.cells = {}
        for port, direction, bits in module.port_bits():
            for net in bits:
                if direction == "input":
                    self.drivers[net] = ("port", port, None)
                else:
                    self.loads[net].append(("port", port, None))
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            if cell in options.partition:
                self.kinds[name] = "partition"
            elif re.fullmatch(MACROS, cell):
                self.kinds[name] = "macro"
            elif cell.startswith(FLOPS):
                self.kinds[name] = "register"
            elif re.fullmatch(r"(BUFx|HB\dxp)\w+", cell):
                self.kinds[name] = "buffer"
            elif re.fullmatch(r"INVx\w+", cell):
                self.kinds[name] = "inverter"
            elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                self.kinds[name] = "physical"
            else:
                self.kinds[name] = "logic"
            if cell not in directions:
                raise HoldError(f"{cell} ({name}) has no LEF")
            for pin, nets in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise HoldError(f"{cell} has no pin {pin} in its LEF ({name})")
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise HoldError(f"net {net} has two drivers, {self.drivers[net][1]} and {name}")
                        self.drivers[net] = ("cell", name, pin)
                    else:
                        self.loads[net].append(("cell", name, pin))
        self.pins = {name: pins for cell, name, pins in module.instances}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if not source.startswith("1'b"):
                    self.loads[source].append(("assign", target, None))
                    self.drivers[target] = ("assign", source, None)

    def single(self, name, pin):
        nets = self.pins[name].get(pin, [])
        if len(nets) != 1:
            raise HoldError(f"{name} has {len(nets)} bits on pin {pin}")
        return nets[0]

    # Walk back through buffers and inverters to whatever drives the chain.
    def source(self, name):
        net = self.single(name, "A")
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.drivers:
                return "undriven", net
            kind, driver, pin = self.drivers[net]
            if kind == "port":
                return "port", driver
            if kind == "assign":
                net = driver
                continue
            if self.kinds[driver] not in ("buffer", "inverter"):
                return self.kinds[driver], f"{driver}.{pin}"
            net = self.single(driver, "A")
        raise HoldError(f"buffer loop through {net}")

    # Walk forward through buffers and inverters to every pin that ends the chain.
    def endpoints(self, name):
        ends = []
        nets = [self.single(name, "Y")]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if not self.loads[net]:
                ends.append(("unloaded", net, None))
            for kind, load, pin in self.loads[net]:
                if kind == "port":
                    ends.append(("port", load, None))
                elif kind == "assign":
                    nets.append(load)
                elif self.kinds[load] in ("buffer", "inverter"):
                    nets.append(self.single(load, "Y"))
                else:
                    ends.append((self.kinds[load], load, pin))
        return ends


# Scan ends first, then the partition pins, then ports, because a scan path that starts at
# a port or a partition pin is fixed like any other scan path.
def classify(source, end, cell_of):
    kind, name, pin = end
    if kind == "register" and pin == "SI" and cell_of[name].startswith("SDFH"):
        return "scan"
    if kind == "partition" or source[0] == "partition":
        return "partition"
    if kind == "port" or source[0] == "port":
        return "port"
    if kind == "macro":
        return "macro"
    return "other"


def end_label(end, cell_of):
    kind, name, pin = end
    if kind in ("register", "macro", "partition"):
        return f"{kind} {pin}"
    if kind == "logic":
        return "logic input"
    return "output port" if kind == "port" else kind


# REPORT
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  " + "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
    print()


def report(options):
    sizes, directions = read_lefs(options.lef)
    try:
        modules = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        raise HoldError(f"{options.netlist}: {error}")
    except IndexError:
        raise HoldError(f"{options.netlist}: the text ends early")
    if options.name not in modules:
        raise HoldError(f"no module {options.name} in {options.netlist}")
    level = Level(modules[options.name], options, directions)
    top = "partition" in level.kinds.values()
    holds = sorted(name for name in level.cells if name.startswith(options.prefix))
    if not holds:
        raise HoldError(f"no {options.prefix}* cells in {options.name} of {options.netlist}")

    if options.def_file:
        with open(options.def_file) as handle:
            text = handle.read()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise HoldError(f"{options.def_file} has no COMPONENTS")
        placed = len(re.findall(rf"^\s*- {re.escape(options.prefix)}\S* ", section.group(1), re.M))
        if placed != len(holds):
            raise HoldError(f"{options.def_file} places {placed} {options.prefix}* cells, "
                            f"the netlist has {len(holds)}")

    share = collections.defaultdict(float)
    area = collections.defaultdict(float)
    sole = collections.Counter()
    serving = collections.Counter()
    ends = collections.Counter()
    sources = collections.Counter()
    types = collections.Counter()
    type_area = collections.Counter()
    mixed = 0
    for name in holds:
        cell = level.cells[name]
        if level.kinds[name] != "buffer":
            raise HoldError(f"{name} is a {cell}, not a buffer")
        if cell not in sizes:
            raise HoldError(f"no LEF size for {cell}")
        source = level.source(name)
        below = level.endpoints(name)
        classes = {classify(source, end, level.cells) for end in below}
        sources[source[0]] += 1
        for label in {end_label(end, level.cells) for end in below}:
            ends[label] += 1
        for kind in classes:
            share[kind] += 1 / len(classes)
            area[kind] += sizes[cell] / len(classes)
            serving[kind] += 1
        if len(classes) == 1:
            sole[next(iter(classes))] += 1
        else:
            mixed += 1
        types[cell] += 1
        type_area[cell] += sizes[cell]

    total = sum(type_area.values())
    print(f"hold cells {options.name}: {len(holds)} {options.prefix}* cells, {total:.2f} um2, "
          f"{mixed} serve more than one class")
    print()
    rows = [[kind, f"{share[kind]:.1f}", sole[kind], serving[kind], f"{area[kind]:.2f}",
             f"{100 * area[kind] / total:.1f}"] for kind in CLASSES if kind != "partition" or top]
    rows.append(["total", f"{len(holds)}", sum(sole.values()), "", f"{total:.2f}", "100.0"])
    table("by class (a cell that serves k classes counts 1/k in each)",
          ["class", "cells", "only", "serving", "area um2", "area %"], rows)
    rows = [[cell, count, f"{sizes[cell]:.5f}", f"{type_area[cell]:.2f}"] for cell, count in types.most_common()]
    table("by cell type", ["cell", "count", "um2 each", "area um2"], rows)
    table("by end pin (cells whose chain reaches it)", ["end", "cells"],
          [[label, count] for label, count in ends.most_common()])
    table("by chain source", ["source", "cells"], [[kind, count] for kind, count in sources.most_common()])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", action="append", default=["ncc_lane"])
    parser.add_argument("--prefix", default="hold")
    options = parser.parse_args()
    report(options)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (HoldError, OSError, ValueError) as error:
        print(f"hold cells: {error} FAIL")
        sys.exit(1)
