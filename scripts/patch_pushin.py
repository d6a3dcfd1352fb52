"""Moves the late end of a patch point into the cell that already drives it.

A point of the patch that scripts/eco_nets.py plans replaces an old net N by the output of
a patch gate G, whose function is G(N, E) with E the other nets that the point reads. Made
with spares, N then goes out to a spare and back, and on a late net that hop is what
misses the period. Where every sink of N moves to G, this script looks for new input nets
for some early pins of N's driver D such that D itself gives G(N, E): the late pins of D
keep their wires, and the hop moves to the early pins. Each candidate input is one spare
gate over E and D's input nets. All is decided on truth tables over those nets, and the
result is only accepted when it equals G(D, E) at every row; the ECO netlist is proved
against the RTL afterwards all the same.

Arrivals come from scripts/net_arrival.tcl on the spare level. A candidate gate's output
is taken to arrive HOP ps after its latest input (gate and the wire out and back), and a
point is moved only if D's estimated output then arrives within MARGIN ps of N's
arrival on the spare level, where the spare gate of G would add a hop after it.

Writes the new plan (same format) and a slack estimate for each net that it adds, so that
the spare map weighs their wire like the nets that they replace.
"""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import random  # noqa: E402

from eco_nets import PATTERNS, biased_word, compile_function, netlist_circuit, read_functions, read_netlist  # noqa: E402
from spare_map import FUNCTIONS, REALISATIONS, MapError, read_plan, stem_of  # noqa: E402


class PushError(Exception):
    pass


# Candidate gates: plan master, pins, function over the pins. Every one has a realisation
# from spares in scripts/spare_map.py (checked at start).
CANDIDATES = {
    "AND2x2": ("AND2", ("A", "B")),
    "NAND2x1": ("NAND2", ("A", "B")),
    "AND3x1": ("AND3", ("A", "B", "C")),
    "NAND3x1": ("NAND3", ("A", "B", "C")),
    "AO21x1": ("AO21", ("A1", "A2", "B")),
    "OA21x2": ("OA21", ("A1", "A2", "B")),
}


# TRUTH TABLES
class Table:
    def __init__(self, names):
        self.names = list(names)
        self.size = 1 << len(self.names)
        self.mask = (1 << self.size) - 1
        self.var = {}
        for index, name in enumerate(self.names):
            value = 0
            for row in range(self.size):
                if row >> index & 1:
                    value |= 1 << row
            self.var[name] = value

    def gate(self, stem, inputs):
        pins = FUNCTIONS[stem][0]
        values = dict(zip(pins, inputs))
        return evaluate(stem, values, self.mask)


def evaluate(stem, values, mask):
    v = values
    if stem == "INV":
        return ~v["A"] & mask
    if stem == "BUF":
        return v["A"]
    if stem == "AND2":
        return v["A"] & v["B"]
    if stem == "NAND2":
        return ~(v["A"] & v["B"]) & mask
    if stem == "AND3":
        return v["A"] & v["B"] & v["C"]
    if stem == "NAND3":
        return ~(v["A"] & v["B"] & v["C"]) & mask
    if stem == "NOR2":
        return ~(v["A"] | v["B"]) & mask
    if stem == "XOR2":
        return v["A"] ^ v["B"]
    if stem == "AO21":
        return (v["A1"] & v["A2"]) | v["B"]
    if stem == "OA21":
        return (v["A1"] | v["A2"]) & v["B"]
    if stem == "OR2":
        return v["A"] | v["B"]
    if stem == "AOI21":
        return ~((v["A1"] & v["A2"]) | v["B"]) & mask
    if stem == "AOI22":
        return ~((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])) & mask
    if stem == "AO31":
        return (v["A1"] & v["A2"] & v["A3"]) | v["B"]
    if stem == "AO32":
        return (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"])
    if stem == "OA22":
        return (v["A1"] | v["A2"]) & (v["B1"] | v["B2"])
    raise PushError(f"no function for {stem}")


def check_tables():
    """The bit-parallel functions equal spare_map's, so that the map realises what is planned."""
    for stem, (pins, function) in FUNCTIONS.items():
        table = Table(pins)
        got = evaluate(stem, {pin: table.var[pin] for pin in pins}, table.mask)
        for row in range(table.size):
            values = {pin: row >> index & 1 for index, pin in enumerate(pins)}
            if (got >> row & 1) != function(values):
                raise PushError(f"{stem}: bit-parallel function differs at {values}")
    for master, (stem, _) in CANDIDATES.items():
        if stem_of(master)[0] != stem or stem not in REALISATIONS:
            raise PushError(f"candidate {master} has no realisation from spares")


# LIBERTY FUNCTION OF THE DRIVER
def parse_function(text):
    """Splits a Liberty function into (inverted, kind, units): kind 'or' for a sum of
    products, 'and' for a product of sums, each unit a list of pins."""
    code = text.replace(" ", "")

    def strip(expression):
        while expression.startswith("(") and matching(expression) == len(expression) - 1:
            expression = expression[1:-1]
        return expression

    def matching(expression):
        depth = 0
        for index, char in enumerate(expression):
            depth += char == "("
            depth -= char == ")"
            if depth == 0:
                return index
        raise PushError(f"unbalanced function {text}")

    def split(expression, operator):
        parts, depth, start = [], 0, 0
        for index, char in enumerate(expression):
            depth += char == "("
            depth -= char == ")"
            if char == operator and depth == 0:
                parts.append(expression[start:index])
                start = index + 1
        parts.append(expression[start:])
        return [strip(part) for part in parts]

    body = strip(code)
    inverted = False
    if body.startswith("!"):
        inverted, body = True, strip(body[1:])
    for kind, outer, inner in (("or", "+", "*"), ("and", "*", "+")):
        terms = split(body, outer)
        if len(terms) > 1 or kind == "and":
            units = []
            for term in terms:
                pins = split(term, inner)
                if not all(re.fullmatch(r"[A-Z]\w*", pin) for pin in pins):
                    return None
                units.append(pins)
            return inverted, kind, units
    return None


def unit_value(kind, pins, values, mask):
    value = mask if kind == "or" else 0
    for pin in pins:
        value = value & values[pin] if kind == "or" else value | values[pin]
    return value


def cell_value(inverted, kind, units, values, mask):
    value = 0 if kind == "or" else mask
    for pins in units:
        part = unit_value(kind, pins, values, mask)
        value = value | part if kind == "or" else value & part
    return ~value & mask if inverted else value


# ARRIVALS
def read_arrivals(path):
    nets, pins = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "NET" and len(fields) == 4:
                    nets[fields[1]] = (float(fields[2]), float(fields[3]))
                    continue
                if fields[0] == "PIN" and len(fields) == 5:
                    pins[(fields[1], fields[2])] = (fields[3], float(fields[4]))
                    continue
            except ValueError:
                pass
            raise PushError(f"{path}:{number}: unparsed line: {line.strip()}")
    return nets, pins


# PLAN
def cone_of(gate, by_output):
    cone, stack = [], [gate["name"]]
    names = {item["name"]: item for item in by_output.values()}
    while stack:
        name = stack.pop()
        if name in cone:
            continue
        cone.append(name)
        stack.extend(by_output[net]["name"] for net in names[name]["pins"].values() if net in by_output)
    return cone


def gate_value(gate, table, values, by_output):
    inputs = {}
    for pin, net in gate["pins"].items():
        if net in by_output:
            inputs[pin] = gate_value(by_output[net], table, values, by_output)
        else:
            inputs[pin] = values[net]
    return evaluate(gate["stem"], inputs, table.mask)


def cone_nets(gate, by_output):
    nets, stack = set(), [gate]
    while stack:
        item = stack.pop()
        for net in item["pins"].values():
            if net in nets:
                continue
            nets.add(net)
            if net in by_output:
                stack.append(by_output[net])
    return nets


def patch_arrival(gate, arrival, by_output, hop):
    times = []
    for net in gate["pins"].values():
        if net in by_output:
            times.append(patch_arrival(by_output[net], arrival, by_output, hop))
        else:
            times.append(arrival[net])
    roles = len(next(iter(REALISATIONS[gate["stem"]].values())))
    return max(times) + hop * roles


def solve_point(point, context, options):
    """Returns (rewires of D's pins, new gates, estimate) or a reason string."""
    gate, old = point["gate"], point["old"]
    by_output, instances, loads, drivers = context["by_output"], context["instances"], context["loads"], context["drivers"]
    net_arrival, pin_arrival, functions = context["net_arrival"], context["pin_arrival"], context["functions"]

    moved = {(rewire["inst"], rewire["pin"]) for rewire in point["rewires"]}
    patch_pins = {(item["name"], pin) for item in by_output.values() for pin, net in item["pins"].items() if net == old}
    cone = set(cone_of(gate, by_output))
    outside = [pin for pin in patch_pins if pin[0] not in cone]
    if outside:
        return f"{old} also feeds {' '.join(sorted(name for name, _ in outside))} of the patch"
    # Sinks that the patch leaves on N must see no change of their output where the
    # simulated netlist goes.
    left = sorted(set(loads.get(old, [])) - moved - patch_pins)
    kept_sinks = []
    for sink, sink_pin in left:
        sink_cell, sink_pins = instances[sink]
        sink_base = re.sub(r"_ASAP7_75t_\w+$", "", sink_cell)
        if sink_base not in functions or len(functions[sink_base]) != 1:
            return f"{old} keeps sink {sink}/{sink_pin} ({sink_cell}), which has no single-output function"
        kept_sinks.append((sink, sink_pin, sink_base, sink_pins))
    if old not in drivers:
        return f"{old} has no driver in the netlist"
    instance, _ = drivers[old]
    cell, pins = instances[instance]
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base not in functions or len(functions[base]) != 1:
        return f"{instance} ({cell}) has no single-output function"
    parsed = parse_function(next(iter(functions[base].values())))
    if not parsed:
        return f"{instance} ({cell}): function is not a sum of products or a product of sums"
    inverted, kind, units = parsed
    cell_pins = sorted({pin for unit in units for pin in unit})
    pin_net = {}
    for pin in cell_pins:
        if len(pins.get(pin, [])) != 1:
            return f"{instance}/{pin} is not connected to one net"
        pin_net[pin] = pins[pin][0]
    if (instance, cell_pins[0]) not in pin_arrival:
        return f"no arrival for the pins of {instance}"

    leaves = sorted({net for name in cone for net in context["names"][name]["pins"].values()
                     if net not in by_output} - {old})
    sink_nets = {nets[0] for _, _, sink_base, sink_pins in kept_sinks for pin, nets in sink_pins.items()
                 if pin not in functions[sink_base] and nets[0] != old}
    variables = sorted(set(leaves) | set(pin_net.values()) | sink_nets)
    if len(variables) > options.max_variables:
        return f"{len(variables)} nets, more than {options.max_variables}"
    table = Table(variables)
    pin_values = {pin: table.var[net] for pin, net in pin_net.items()}
    old_value = cell_value(inverted, kind, units, pin_values, table.mask)
    values = dict(table.var)
    values[old] = old_value
    target = gate_value(gate, table, values, by_output)
    # The driver must give the point's function on every row. Only the check of the
    # sinks kept on N counts the rows that the simulated netlist reaches.
    reached = context["care"](variables)
    care = table.mask

    arrival = {}
    for net in variables:
        if net in net_arrival:
            arrival[net] = net_arrival[net][0]
    for pin, net in pin_net.items():
        arrival[net] = max(arrival.get(net, 0.0), pin_arrival[(instance, pin)][1])
    missing = [net for net in sorted(set(leaves) | set(pin_net.values())) if net not in arrival]
    if missing:
        return f"no arrival for {' '.join(missing)}"
    # The nets of sinks kept on N only serve the check of those sinks.
    inputs_allowed = [net for net in variables if net in arrival]
    signal = {net: table.var[net] for net in variables}
    # The point's own patch gates that do not read N may feed a candidate too, each
    # taken to arrive a hop for each spare of its realisation after its latest input.
    for name in sorted(cone, key=lambda item: context["names"][item]["line"]):
        derived = context["names"][name]
        if derived is gate:
            continue
        if old in set(derived["pins"].values()) or old in cone_nets(derived, by_output):
            continue
        signal[derived["output"]] = gate_value(derived, table, dict(table.var), by_output)
        arrival[derived["output"]] = patch_arrival(derived, arrival, by_output, options.hop)
        inputs_allowed.append(derived["output"])
    pin_time = {pin: pin_arrival[(instance, pin)][1] for pin in cell_pins}
    out_time = net_arrival[old][0]
    latest = max(pin_time.values())
    own_delay = out_time - latest

    # Candidate new inputs: one spare gate over the point's nets.
    candidates = {}
    for master, (stem, gate_pins) in CANDIDATES.items():
        for inputs in itertools.permutations(inputs_allowed, len(gate_pins)):
            if stem in ("AND2", "NAND2", "AND3", "NAND3") and list(inputs) != sorted(inputs):
                continue
            if stem in ("AO21", "OA21") and inputs[0] > inputs[1]:
                continue
            value = table.gate(stem, [signal[net] for net in inputs])
            time = max(arrival[net] for net in inputs) + options.hop
            key = value
            if key not in candidates or time < candidates[key][0]:
                candidates[key] = (time, master, stem, dict(zip(gate_pins, inputs)))
    # OR2 as AO21 with both A pins on one net
    for first, second in itertools.permutations(inputs_allowed, 2):
        value = signal[first] | signal[second]
        time = max(arrival[first], arrival[second]) + options.hop
        if value not in candidates or time < candidates[value][0]:
            candidates[value] = (time, "AO21x1", "AO21", {"A1": first, "A2": first, "B": second})

    # Options for each unit: keep it, give one pin a candidate, or give all its pins one.
    unit_target = target if not inverted else ~target & table.mask
    unit_options = []
    for pins_of_unit in units:
        found = {}

        def offer(value, time, change):
            ok = value & ~unit_target & care == 0 if kind == "or" else unit_target & ~value & care == 0
            if not ok:
                return
            if value not in found or time < found[value][0] or (time == found[value][0] and len(change) < len(found[value][1])):
                found[value] = (time, change)

        base_values = {pin: pin_values[pin] for pin in pins_of_unit}
        offer(unit_value(kind, pins_of_unit, base_values, table.mask),
              max(pin_time[pin] for pin in pins_of_unit), {})
        for value, candidate in candidates.items():
            time = candidate[0]
            for pin in sorted(set(pins_of_unit)):
                if pin_time[pin] > latest - options.early:
                    continue
                trial = dict(base_values)
                trial[pin] = value
                others = [pin_time[other] for other in pins_of_unit if other != pin]
                offer(unit_value(kind, pins_of_unit, trial, table.mask), max(others + [time]), {pin: value})
            if any(pin_time[pin] > latest - options.early for pin in pins_of_unit):
                continue
            trial = {pin: value for pin in pins_of_unit}
            offer(unit_value(kind, pins_of_unit, trial, table.mask), time, {pin: value for pin in set(pins_of_unit)})
        ranked = sorted(found.items(), key=lambda item: (item[1][0], len(item[1][1])))
        unit_options.append(ranked)
    # The search tries every combination of the fastest options of each unit, at most
    # options.combinations of them.
    keep = max(2, min(options.keep, int(options.combinations ** (1.0 / len(unit_options)))))
    unit_options = [ranked[:keep] for ranked in unit_options]

    best = None
    for choice in itertools.product(*unit_options):
        value = 0 if kind == "or" else table.mask
        for unit_value_, _ in choice:
            value = value | unit_value_ if kind == "or" else value & unit_value_
        if (value ^ unit_target) & care:
            continue
        time = max(entry[1][0] for entry in choice)
        change = {}
        for _, (_, pins_changed) in choice:
            change.update(pins_changed)
        gates = len(set(change.values()))
        if best is None or (time, gates) < (best[0], best[1]):
            best = (time, gates, change)
    if best is None:
        return "no rewiring of early pins gives the point's function"
    time, _, change = best
    estimate = time + own_delay
    if not change:
        return "the point's function needs no change of its driver"
    if estimate > out_time + options.margin:
        return (f"best rewiring reaches {instance} at {estimate:.1f} ps against {out_time:.1f} ps "
                f"on the spare level, over the margin")

    # Check the whole cell once more with the chosen inputs.
    final_values = dict(pin_values)
    final_values.update(change)
    new_value = cell_value(inverted, kind, units, final_values, table.mask)
    if (new_value ^ target) & care:
        raise PushError(f"{instance}: chosen rewiring does not give the point's function")
    for sink, sink_pin, sink_base, sink_pins in kept_sinks:
        function = compile_function(next(iter(functions[sink_base].values())))
        inputs = {pin: table.var[nets[0]] for pin, nets in sink_pins.items()
                  if pin not in functions[sink_base] and nets[0] != old}
        before = function({**inputs, sink_pin: old_value}, table.mask)
        after = function({**inputs, sink_pin: new_value}, table.mask)
        if (before ^ after) & reached:
            return f"{old} keeps sink {sink}/{sink_pin}, whose output would change"
    return {"instance": instance, "cell": cell, "pin_net": pin_net, "change": change, "candidates": candidates,
            "estimate": estimate, "spare_level": out_time, "variables": variables,
            "kept_sinks": [f"{sink}/{pin}" for sink, pin, _, _ in kept_sinks],
            "care_rows": bin(reached).count("1"), "rows": table.size}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the spare level")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files for cell functions")
    parser.add_argument("--arrivals", required=True, help="output of scripts/net_arrival.tcl")
    parser.add_argument("--hop", type=float, default=50.0, help="ps from a spare gate's latest input to its output at the driver")
    parser.add_argument("--margin", type=float, default=25.0, help="ps over the spare level that a moved point may arrive")
    parser.add_argument("--keep", type=int, default=40, help="options kept per unit of the driver")
    parser.add_argument("--combinations", type=int, default=100000, help="combinations of unit options tried at most")
    parser.add_argument("--max-variables", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fanout-min", type=int, default=0,
                        help="patch gates reading an early net from which they go behind a spare buffer (0: none)")
    parser.add_argument("--fanout-slack", type=float, default=200.0, help="ps of slack on the spare level that an early net has")
    parser.add_argument("--share-complements", action="store_true",
                        help="make one of two complementary gates on the same inputs an inverter of the other")
    parser.add_argument("--isolate-late", type=float, default=0.0,
                        help="ps of slack on the spare level under which a net read by the patch is late (0: no buffers)")
    parser.add_argument("--isolate-slack", type=float, default=150.0,
                        help="ps of slack on the spare level from which a point may wait for a buffer")
    parser.add_argument("--isolate-min", type=int, default=2,
                        help="relaxed readers of a late net that go behind one buffer, at least; with 1, one reader "
                             "alone moves behind a buffer, whose wire then leaves the late net wherever the map "
                             "puts the buffer nearer the net's other readers")
    parser.add_argument("--early", type=float, default=60.0,
                        help="ps before the driver's latest pin that a pin must arrive to be given a new net")
    parser.add_argument("--out-plan", required=True)
    parser.add_argument("--out-slacks", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    check_tables()
    gates, rewires = read_plan(arguments.plan)
    functions = read_functions(arguments.lib)
    if not functions:
        raise PushError("no cell function read")
    _, instance_list = read_netlist(arguments.netlist)
    instances, loads, drivers = {}, {}, {}
    for cell, name, pins in instance_list:
        if cell == "assign":
            continue
        instances[name] = (cell, pins)
        base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        outputs = set(functions.get(base, {})) | ({"Y"} if base.startswith(("TIE",)) else set())
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs or pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"):
                    drivers.setdefault(net, (name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    net_arrival, pin_arrival = read_arrivals(arguments.arrivals)

    # Rows of each truth table that the netlist reaches, from the same biased random
    # simulation as scripts/eco_nets.py. They judge only whether a sink left on the old
    # net would see a change; the ECO netlist is proved against the RTL afterwards.
    circuit, _ = netlist_circuit(arguments.netlist, functions)
    mask = (1 << PATTERNS) - 1
    generator = random.Random(arguments.seed)
    segments = [0, 0, 0, 1, 2, 3, 5, -1, -2, -3, -5, 6, -6]
    simulated = {}
    for net, (name, inverted) in circuit.leaves.items():
        value = biased_word(generator, segments, name)
        simulated[net] = (~value & mask) if inverted else value

    def care(variables):
        words = [circuit.value(net, simulated, mask) for net in variables]
        rows = 0
        for bit in range(PATTERNS):
            row = 0
            for index, word in enumerate(words):
                row |= (word >> bit & 1) << index
            rows |= 1 << row
        return rows

    by_output = {gate["output"]: gate for gate in gates}
    names = {gate["name"]: gate for gate in gates}
    context = {"care": care, "by_output": by_output, "instances": instances, "loads": loads, "drivers": drivers,
               "net_arrival": net_arrival, "pin_arrival": pin_arrival, "functions": functions, "names": names}

    points = {}
    for rewire in rewires:
        gate = by_output[rewire["to"]]
        point = points.setdefault(gate["name"], {"gate": gate, "old": rewire["from"], "rewires": []})
        if point["old"] != rewire["from"]:
            raise PushError(f"{gate['name']} replaces two nets, {point['old']} and {rewire['from']}")
        point["rewires"].append(rewire)

    report = ["Point moves into its driver (scripts/patch_pushin.py)", "",
              f"hop {arguments.hop:.0f} ps, margin {arguments.margin:.0f} ps", ""]
    new_gates, new_rewires, slacks = [], [], []
    dropped_rewires = set()
    counter = {}
    for name in sorted(points, key=lambda item: names[item]["line"]):
        point = points[name]
        result = solve_point(point, context, arguments)
        adder = point["gate"]["adder"]
        if isinstance(result, str):
            report.append(f"{name:24s} {point['old']:12s} kept: {result}")
            continue
        dropped_rewires |= {rewire["line"] for rewire in point["rewires"]}
        nets_made = {}
        for pin, value in sorted(result["change"].items()):
            if value not in nets_made:
                time, master, stem, wiring = result["candidates"][value]
                counter[adder] = counter.get(adder, 0) + 1
                gate_name = f"maxnum_{adder}_{100 + counter[adder]}"
                output = f"{gate_name}_y"
                new_gates.append({"name": gate_name, "master": master, "pins": wiring, "output": output,
                                  "near": [result["instance"]]})
                nets_made[value] = output
                slack = net_arrival[point["old"]][1] - max(0.0, result["estimate"] - result["spare_level"])
                slacks.append((output, slack))
            new_rewires.append((result["instance"], pin, result["pin_net"][pin], nets_made[value]))
        text = " ".join(f"{pin}:{result['pin_net'][pin]}->{nets_made[value]}" for pin, value in sorted(result["change"].items()))
        text += " (" + ", ".join(f"{gate['name']} = {gate['master']} {' '.join(gate['pins'].values())}"
                                 for gate in new_gates if gate["output"] in nets_made.values()) + ")"
        report.append(f"{name:24s} {point['old']:12s} into {result['instance']} ({result['cell']}): {text}; "
                      f"estimate {result['estimate']:.1f} ps against {result['spare_level']:.1f} ps; "
                      f"{result['care_rows']} of {result['rows']} rows reached; sinks kept on the net: "
                      f"{' '.join(result['kept_sinks']) or 'none'}")

    # Sweep patch gates that nothing reads any more.
    used = {rewire["to"] for rewire in rewires if rewire["line"] not in dropped_rewires}
    used |= {output for *_, output in new_rewires}
    kept = []
    live = set(used)
    changed = True
    all_gates = gates + new_gates
    by_out_all = {gate["output"]: gate for gate in all_gates}
    while changed:
        changed = False
        for gate in all_gates:
            if gate["output"] in live:
                for net in gate["pins"].values():
                    if net in by_out_all and net not in live:
                        live.add(net)
                        changed = True
    kept = [gate for gate in all_gates if gate["output"] in live]
    swept = [gate["name"] for gate in all_gates if gate["output"] not in live]
    report += ["", f"gates {len(gates)} planned, {len(new_gates)} added, {len(swept)} swept: {' '.join(swept) or 'none'}",
               f"gates in the new plan: {len(kept)}"]

    # Complements are shared first, so that the readers of a late net are counted after it.
    # Two gates on the same inputs, one the complement of the other (an AND3 and a NAND3
    # of both NaN terms, say): the one whose points have more slack on the spare level
    # becomes an inverter of the other, so that the late inputs lose a reader.
    shared = []
    if arguments.share_complements:
        pairs = {("AND2", "NAND2"), ("NAND2", "AND2"), ("AND3", "NAND3"), ("NAND3", "AND3")}
        point_slack = {}
        for rewire in rewires:
            if rewire["line"] not in dropped_rewires and rewire["from"] in net_arrival:
                point_slack[rewire["to"]] = min(point_slack.get(rewire["to"], 1e9), net_arrival[rewire["from"]][1])
        for instance, pin, old, new in new_rewires:
            driven = [net for net, (name, _) in drivers.items() if name == instance]
            point_slack[new] = min([point_slack.get(new, 1e9)] + [net_arrival[net][1] for net in driven if net in net_arrival])

        def slack_of(gate, seen=None):
            seen = seen if seen is not None else set()
            if gate["output"] in seen:
                return 1e9
            seen.add(gate["output"])
            value = point_slack.get(gate["output"], 1e9)
            for other in kept:
                if gate["output"] in other["pins"].values():
                    value = min(value, slack_of(other, seen))
            return value

        done = set()
        for first in list(kept):
            for second in list(kept):
                if first is second or first["name"] in done or second["name"] in done:
                    continue
                stems = (stem_of(first["master"])[0], stem_of(second["master"])[0])
                if stems not in pairs or sorted(first["pins"].values()) != sorted(second["pins"].values()):
                    continue
                keep, turn = (first, second) if slack_of(first) <= slack_of(second) else (second, first)
                turn["master"], turn["pins"] = "INVx1", {"A": keep["output"]}
                done |= {first["name"], second["name"]}
                shared.append(f"{turn['name']} = INV {keep['name']}")
    report += ["", "Complements made by an inverter: " + ("; ".join(shared) or "none")]

    # A late net that several patch gates read loads its driver with a pin in each of
    # their groups. Those of its readers that only feed points with ample slack on the
    # spare level (the signs, say) go behind one spare buffer, so that the driver sees
    # one pin for them; readers on tighter points keep the net itself.
    isolated = []
    if arguments.isolate_late > 0:
        outputs = {gate["output"]: gate for gate in kept}
        point_slack = {}
        for rewire in rewires:
            if rewire["line"] not in dropped_rewires and rewire["from"] in net_arrival:
                point_slack[rewire["to"]] = min(point_slack.get(rewire["to"], 1e9), net_arrival[rewire["from"]][1])
        for instance, pin, old, new in new_rewires:
            if instance in instances:
                driven = [net for net, (name, _) in drivers.items() if name == instance]
                slack = min((net_arrival[net][1] for net in driven if net in net_arrival), default=-1e9)
                point_slack[new] = min(point_slack.get(new, 1e9), slack)

        def reach(gate, seen=None):
            seen = seen if seen is not None else set()
            if gate["output"] in seen:
                return 1e9
            seen.add(gate["output"])
            worst = point_slack.get(gate["output"], 1e9)
            for other in kept:
                if gate["output"] in other["pins"].values():
                    worst = min(worst, reach(other, seen))
            return worst

        readers = {}
        for gate in list(kept):
            for pin, net in gate["pins"].items():
                if net not in outputs:
                    readers.setdefault(net, []).append((gate, pin))
        for net in sorted(readers):
            if net not in net_arrival or net_arrival[net][1] >= arguments.isolate_late:
                continue
            # A gate that drives a point or a moved driver pin itself keeps the net.
            direct = {rewire["to"] for rewire in rewires if rewire["line"] not in dropped_rewires}
            direct |= {new for *_, new in new_rewires}
            relaxed = [(gate, pin) for gate, pin in readers[net]
                       if gate["output"] not in direct and reach(gate) >= arguments.isolate_slack]
            # A buffer gains only where some reader stays on the net, beside which the
            # buffer can stand.
            if len({gate["name"] for gate, _ in relaxed}) < arguments.isolate_min or \
                    len(relaxed) == len(readers[net]):
                continue
            adder = re.match(r"^maxnum_(lane\d+_(?:wide|low))_", relaxed[0][0]["name"]).group(1)
            counter[adder] = counter.get(adder, 0) + 1
            gate_name = f"maxnum_{adder}_{200 + counter[adder]}"
            output = f"{gate_name}_y"
            near = sorted({name for gate, _ in relaxed for name in gate["near"]})
            buffer = {"name": gate_name, "master": "BUFx2", "pins": {"A": net}, "output": output, "near": near}
            new_gates.append(buffer)
            kept.append(buffer)
            for gate, pin in relaxed:
                gate["pins"][pin] = output
            slacks.append((output, min(reach(gate) for gate, _ in relaxed)))
            isolated.append(f"{net} (slack {net_arrival[net][1]:.1f} ps): {len(relaxed)} of {len(readers[net])} "
                            f"readers behind {gate_name}")

    # An early net that many patch gates read, in groups apart, would pass a long wire
    # to a small driver and break the slew limit: those readers go behind one buffer.
    fanned = []
    if arguments.fanout_min > 0:
        outputs = {gate["output"] for gate in kept}
        readers = {}
        for gate in list(kept):
            for pin, net in gate["pins"].items():
                if net not in outputs:
                    readers.setdefault(net, []).append((gate, pin))
        for net in sorted(readers):
            users = readers[net]
            if len({gate["name"] for gate, _ in users}) < arguments.fanout_min:
                continue
            if net not in net_arrival or net_arrival[net][1] < arguments.fanout_slack:
                continue
            adder = re.match(r"^maxnum_(lane\d+_(?:wide|low))_", users[0][0]["name"]).group(1)
            counter[adder] = counter.get(adder, 0) + 1
            gate_name = f"maxnum_{adder}_{200 + counter[adder]}"
            output = f"{gate_name}_y"
            buffer = {"name": gate_name, "master": "BUFx2", "pins": {"A": net}, "output": output,
                      "near": sorted({name for gate in users for name in gate[0]["near"]})}
            new_gates.append(buffer)
            kept.append(buffer)
            for gate, pin in users:
                gate["pins"][pin] = output
            slacks.append((output, net_arrival[net][1]))
            fanned.append(f"{net} (slack {net_arrival[net][1]:.1f} ps, {len(users)} readers) behind {gate_name}")
    report += ["", "Early nets of wide fan-out behind a spare buffer: " + ("; ".join(fanned) or "none")]
    report += ["", "Late nets behind a spare buffer: " + ("; ".join(isolated) or "none")]

    # Every patch net is weighed by the least spare-level slack of the points that it
    # feeds (the old net's slack), unless an estimate above already stands for it.
    outputs = {gate["output"]: gate for gate in kept}
    point_of = {}
    for rewire in rewires:
        if rewire["line"] not in dropped_rewires and rewire["from"] in net_arrival:
            point_of[rewire["to"]] = min(point_of.get(rewire["to"], 1e9), net_arrival[rewire["from"]][1])
    for instance, pin, old, new in new_rewires:
        driven = [net for net, (name, _) in drivers.items() if name == instance]
        slack = min((net_arrival[net][1] for net in driven if net in net_arrival), default=None)
        if slack is not None:
            point_of[new] = min(point_of.get(new, 1e9), slack)
    readers_of = {}
    for gate in kept:
        for net in gate["pins"].values():
            readers_of.setdefault(net, []).append(gate["output"])

    def least(net, seen):
        if net in seen:
            return 1e9
        seen.add(net)
        value = point_of.get(net, 1e9)
        for reader in readers_of.get(net, []):
            value = min(value, least(reader, seen))
        return value

    estimated = {net for net, _ in slacks}
    for gate in kept:
        if gate["output"] not in estimated:
            value = least(gate["output"], set())
            if value < 1e9:
                slacks.append((gate["output"], value))

    with open(arguments.plan) as handle:
        lines = handle.read().split("\n")
    out = [f"# Generated by scripts/patch_pushin.py from {os.path.basename(arguments.plan)}, the netlist "
           "and arrivals of the spare level"]
    for gate in kept:
        pins = " ".join(f"{pin} {net}" for pin, net in gate["pins"].items())
        out.append(f"maxnum_cell {gate['name']} {gate['master']} {{{pins}}} {gate['output']} {{{' '.join(gate['near'])}}}")
    for rewire in rewires:
        if rewire["line"] not in dropped_rewires:
            out.append(f"maxnum_rewire {{{rewire['inst']}}} {rewire['pin']} {rewire['from']} {rewire['to']}")
    for instance, pin, old, new in new_rewires:
        out.append(f"maxnum_rewire {{{instance}}} {pin} {old} {new}")
    # The release 1.1 sizing list stays as it was.
    inside = False
    for line in lines:
        if re.match(r"^set\s+maxnum_sizable\s+\{", line.strip()):
            inside = True
        if inside:
            out.append(line)
            if line.strip() == "}":
                inside = False
    with open(arguments.out_plan, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")
    with open(arguments.out_slacks, "w") as handle:
        for net, slack in slacks:
            handle.write(f"NET {net} {slack:.1f}\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (PushError, MapError, OSError, ValueError) as error:
        print(f"patch_pushin: {error}", file=sys.stderr)
        sys.exit(1)
