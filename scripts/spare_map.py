import argparse
import copy
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile


class MapError(Exception):
    pass


# CELL FUNCTIONS
# Output pin Y on every type. Values are 0 or 1.
FUNCTIONS = {
    "INV": (("A",), lambda v: 1 - v["A"]),
    "BUF": (("A",), lambda v: v["A"]),
    "NAND2": (("A", "B"), lambda v: 1 - (v["A"] & v["B"])),
    "NAND3": (("A", "B", "C"), lambda v: 1 - (v["A"] & v["B"] & v["C"])),
    "NOR2": (("A", "B"), lambda v: 1 - (v["A"] | v["B"])),
    "AND2": (("A", "B"), lambda v: v["A"] & v["B"]),
    "AND3": (("A", "B", "C"), lambda v: v["A"] & v["B"] & v["C"]),
    "XOR2": (("A", "B"), lambda v: v["A"] ^ v["B"]),
    "AO21": (("A1", "A2", "B"), lambda v: (v["A1"] & v["A2"]) | v["B"]),
    "AOI21": (("A1", "A2", "B"), lambda v: 1 - ((v["A1"] & v["A2"]) | v["B"])),
    "OR2": (("A", "B"), lambda v: v["A"] | v["B"]),
    "OA21": (("A1", "A2", "B"), lambda v: (v["A1"] | v["A2"]) & v["B"]),
    "AOI22": (("A1", "A2", "B1", "B2"), lambda v: 1 - ((v["A1"] & v["A2"]) | (v["B1"] & v["B2"]))),
    "AO31": (("A1", "A2", "A3", "B"), lambda v: (v["A1"] & v["A2"] & v["A3"]) | v["B"]),
    "AO32": (("A1", "A2", "A3", "B1", "B2"), lambda v: (v["A1"] & v["A2"] & v["A3"]) | (v["B1"] & v["B2"])),
    "OA22": (("A1", "A2", "B1", "B2"), lambda v: (v["A1"] | v["A2"]) & (v["B1"] | v["B2"])),
}

# REALISATIONS
# Each role is a spare type with its pins wired to a pin of the patch gate, to the
# output of an earlier role (@k) or to a constant that its tie net must already give.
# The last role drives the gate's output net.
REALISATIONS = {
    "INV": {"inv": [("INV", {"A": "A"})]},
    "BUF": {"buf": [("BUF", {"A": "A"})]},
    "NAND2": {"nand2": [("NAND2", {"A": "A", "B": "B"})]},
    "NAND3": {"nand3": [("NAND3", {"A": "A", "B": "B", "C": "C"})]},
    "AND2": {"and2": [("AND2", {"A": "A", "B": "B"})]},
    "AND3": {
        "and3": [("AND3", {"A": "A", "B": "B", "C": "C"})],
        "nand3_inv": [("NAND3", {"A": "A", "B": "B", "C": "C"}), ("INV", {"A": "@0"})],
        "and2_and2": [("AND2", {"A": "A", "B": "B"}), ("AND2", {"A": "@0", "B": "C"})],
    },
    "AO21": {"ao21": [("AO21", {"A1": "A1", "A2": "A2", "B": "B"})]},
    "OA21": {"oa21": [("OA21", {"A1": "A1", "A2": "A2", "B": "B"})]},
    "AO31": {
        "and2_ao21": [("AND2", {"A": "A1", "B": "A2"}), ("AO21", {"A1": "@0", "A2": "A3", "B": "B"})],
        "and3_ao21": [("AND3", {"A": "A1", "B": "A2", "C": "A3"}), ("AO21", {"A1": "@0", "A2": 1, "B": "B"})],
    },
    "AO32": {
        "and3_ao21": [("AND3", {"A": "A1", "B": "A2", "C": "A3"}), ("AO21", {"A1": "B1", "A2": "B2", "B": "@0"})],
    },
    # The A pair goes straight into the OA21, so the late NAND2 of the max pick sees one stage.
    "OA22": {
        "or2_oa21": [("AO21", {"A1": "B1", "A2": 1, "B": "B2"}), ("OA21", {"A1": "A1", "A2": "A2", "B": "@0"})],
    },
    # An AOI22 whose B2 stays on the group's high tie.
    "AOI21": {"aoi22_b": [("AOI22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": 1})]},
    "NOR2": {"nor2": [("NOR2", {"A": "A", "B": "B"})]},
    # An OR2 from an OA21 whose B stays high, or an AO21 whose A2 stays high.
    "OR2": {
        "oa21_or": [("OA21", {"A1": "A", "A2": "B", "B": 1})],
        "ao21_or": [("AO21", {"A1": "A", "A2": 1, "B": "B"})],
    },
}


# More ways to make a gate from the spares that a group has left, used with
# --more-realisations: a buffer from an OA21 whose A pins stay high or from an XOR2 whose
# B pin stays low, and an OR2 from an OA21 whose B pin stays high. (Two inverters as a
# buffer, and an inverter from a NAND2 with both inputs on one net, were tried: the map,
# which weighs wire alone, then split a buffer over two groups and took an adder's
# inverter for it, and lane 0's narrow adder lost 18 ps.)
def more_realisations():
    REALISATIONS["BUF"].update({
        "oa21_b": [("OA21", {"A1": 1, "A2": 1, "B": "A"})],
        "xor2_a": [("XOR2", {"A": "A", "B": 0})],
    })
    REALISATIONS["AO31"]["and3_or"] = [("AND3", {"A": "A1", "B": "A2", "C": "A3"}),
                                       ("OA21", {"A1": "@0", "A2": "B", "B": 1})]
    REALISATIONS["OA22"]["or_oa21"] = [("OA21", {"A1": "B1", "A2": "B2", "B": 1}),
                                       ("OA21", {"A1": "A1", "A2": "A2", "B": "@0"})]

# Gates whose output is the max pick of an adder.
MAX_PICK = ("OA22", "AO32")

# A late role pays 10 um for an RVT spare when an LVT copy is among its candidates, so
# the LVT copy wins unless it is over 10 um further away. Other roles pay 2 um for an
# LVT spare to keep those copies for the late roles.
LATE_RVT_UM = [10.0]
EARLY_LVT_UM = 2.0

POSITION_TOLERANCE_UM = 1.0


def stem_of(master):
    match = re.match(r"^([A-Z]+\d*)x\d+(?:p\d+)?(?:f)?(?:_ASAP7_75t_(\w+))?$", master)
    if not match:
        raise MapError(f"unknown cell name {master}")
    return match.group(1), match.group(2)


def evaluate(roles, inputs):
    outputs = []
    for kind, wiring in roles:
        values = {}
        for pin, source in wiring.items():
            if isinstance(source, int):
                values[pin] = source
            elif source.startswith("@"):
                values[pin] = outputs[int(source[1:])]
            else:
                values[pin] = inputs[source]
        outputs.append(FUNCTIONS[kind][1](values))
    return outputs[-1]


# SELF-TEST
# Runs on every call, so an edited table can never reach a change file.
def check_realisations():
    for stem, options in REALISATIONS.items():
        pins, function = FUNCTIONS[stem]
        for name, roles in options.items():
            label = f"{stem} as {name}"
            used = set()
            for index, (kind, wiring) in enumerate(roles):
                if kind not in FUNCTIONS:
                    raise MapError(f"{label}: no function for {kind}")
                if set(wiring) != set(FUNCTIONS[kind][0]):
                    raise MapError(f"{label}: role {index} ({kind}) wires {sorted(wiring)}, "
                                   f"the cell has {sorted(FUNCTIONS[kind][0])}")
                for source in wiring.values():
                    if isinstance(source, int):
                        if source not in (0, 1):
                            raise MapError(f"{label}: constant {source}")
                    elif source.startswith("@"):
                        if not 0 <= int(source[1:]) < index:
                            raise MapError(f"{label}: role {index} reads {source}")
                        used.add(source)
                    elif source not in pins:
                        raise MapError(f"{label}: {source} is no pin of {stem}")
                    else:
                        used.add(source)
            missing = set(pins) | {f"@{index}" for index in range(len(roles) - 1)}
            if missing - used:
                raise MapError(f"{label}: {sorted(missing - used)} not used")
            for values in itertools.product((0, 1), repeat=len(pins)):
                inputs = dict(zip(pins, values))
                if evaluate(roles, inputs) != function(inputs):
                    raise MapError(f"{label}: differs from {stem} at {inputs}")


# PLAN
def read_plan(path, earlier_outputs=(), require_gates=True):
    gates, rewires = [], []
    with open(path) as handle:
        lines = handle.read().split("\n")
    skip = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if skip:
            skip += text.count("{") - text.count("}")
            continue
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^maxnum_cell\s+(\S+)\s+(\S+)\s+\{([^}]*)\}\s+(\S+)\s+\{([^}]*)\}$", text)
        if match:
            name, master, pins_text, output, near = match.groups()
            adder = re.match(r"^maxnum_(lane\d+_(?:wide|low))_\d+$", name)
            words = pins_text.split()
            if not adder or len(words) % 2:
                raise MapError(f"{path}:{number}: unparsed gate line: {text}")
            stem, _ = stem_of(master)
            pins = dict(zip(words[0::2], words[1::2]))
            gates.append({"name": name, "master": master, "stem": stem, "adder": adder.group(1),
                          "pins": pins, "output": output, "near": near.split(), "line": number})
            continue
        match = re.match(r"^maxnum_rewire\s+\{([^}]*)\}\s+(\S+)\s+(\S+)\s+(\S+)$", text)
        if match:
            instance, pin, old, new = match.groups()
            rewires.append({"inst": instance.strip(), "pin": pin, "from": old, "to": new, "line": number})
            continue
        if re.match(r"^set\s+maxnum_sizable\s+\{", text):
            skip = text.count("{") - text.count("}")
            continue
        raise MapError(f"{path}:{number}: unparsed line: {text}")
    if skip:
        raise MapError(f"{path}: unclosed maxnum_sizable list")
    if require_gates and not gates:
        raise MapError(f"{path}: no maxnum_cell line")

    names = [gate["name"] for gate in gates]
    outputs = [gate["output"] for gate in gates]
    for label, values in (("gate", names), ("output net", outputs)):
        repeated = sorted({value for value in values if values.count(value) > 1})
        if repeated:
            raise MapError(f"{path}: {label} named twice: {' '.join(repeated)}")
    for gate in gates:
        if gate["stem"] not in REALISATIONS:
            raise MapError(f"{path}:{gate['line']}: no realisation from spares for {gate['master']} "
                           f"({gate['name']})")
        pins = FUNCTIONS[gate["stem"]][0]
        if set(gate["pins"]) != set(pins):
            raise MapError(f"{path}:{gate['line']}: {gate['name']} wires {sorted(gate['pins'])}, "
                           f"{gate['master']} has {sorted(pins)}")
    known = set(outputs) | set(earlier_outputs)
    for rewire in rewires:
        if rewire["to"] not in known:
            raise MapError(f"{path}:{rewire['line']}: {rewire['inst']}/{rewire['pin']} moves to "
                           f"{rewire['to']}, which no patch gate drives")
    return gates, rewires


# MENDS
# Timing mends of one level, written by hand after reading its paths: more gates and
# rewires in the plan's own lines (a copy of an old gate near its late sinks, say),
# maxnum_weight NET SLACK_PS lines that set the slack by which a net's wire is weighed,
# maxnum_group GATE GROUP... lines that hold a gate to the groups named, and
# maxnum_realise GATE NAME lines that hold a gate to one way of making it from spares.
def read_mends(path, gates, rewires):
    weights, groups_of, realise_of = {}, {}, {}
    text_lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"^maxnum_group\s+(\S+)\s+(.+)$", text)
            if match:
                groups_of[match.group(1)] = (number, match.group(2).split())
                text_lines.append("")
                continue
            match = re.match(r"^maxnum_realise\s+(\S+)\s+(\S+)$", text)
            if match:
                realise_of[match.group(1)] = (number, match.group(2))
                text_lines.append("")
                continue
            match = re.match(r"^maxnum_weight\s+(\S+)\s+(\S+)$", text)
            if match:
                try:
                    weights[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise MapError(f"{path}:{number}: slack is not a number: {text}")
                text_lines.append("")
            else:
                text_lines.append(line.rstrip("\n"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(text_lines) + "\n")
        scratch = handle.name
    try:
        more_gates, more_rewires = read_plan(scratch, earlier_outputs=[gate["output"] for gate in gates],
                                             require_gates=False)
    except MapError as error:
        raise MapError(str(error).replace(scratch, path))
    finally:
        os.unlink(scratch)
    offset = max([gate["line"] for gate in gates] + [rewire["line"] for rewire in rewires] + [0])
    for item in more_gates + more_rewires:
        item["line"] += offset
    by_name = {gate["name"]: gate for gate in gates + more_gates}
    for name, (number, groups) in groups_of.items():
        if name not in by_name:
            raise MapError(f"{path}:{number}: maxnum_group names no gate: {name}")
        by_name[name]["groups"] = set(groups)
    for name, (number, realisation) in realise_of.items():
        if name not in by_name:
            raise MapError(f"{path}:{number}: maxnum_realise names no gate: {name}")
        if realisation not in REALISATIONS.get(by_name[name]["stem"], {}):
            raise MapError(f"{path}:{number}: {by_name[name]['stem']} has no realisation {realisation}")
        by_name[name]["realise"] = realisation
    names = [gate["name"] for gate in gates + more_gates]
    outputs = [gate["output"] for gate in gates + more_gates]
    for label, values in (("gate", names), ("output net", outputs)):
        repeated = sorted({value for value in values if values.count(value) > 1})
        if repeated:
            raise MapError(f"{path}: {label} named twice with the plan: {' '.join(repeated)}")
    return gates + more_gates, rewires + more_rewires, weights


# LEF
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and len(words) > 1:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"direction": "", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif in_port and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif in_port and words[0] == "END":
                    in_port = False
                elif pin is not None and words[0] == "END":
                    pin = None
    return macros


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, keyword, path):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        raise MapError(f"{path}: no {keyword} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise MapError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    components = {}
    for entry in def_section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise MapError(f"{path}: unparsed component: {entry[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[unescape(match.group(1))] = (match.group(2), origin)

    ports = {}
    for entry in def_section(text, "PINS", path):
        match = re.match(r"- (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not match:
            raise MapError(f"{path}: unparsed pin: {entry[:80]}")
        place = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        ports[unescape(match.group(1))] = (direction.group(1) if direction else "", place)

    nets, pin_net = {}, {}
    for entry in def_section(text, "NETS", path):
        match = re.match(r"- (\S+)", entry)
        if not match:
            raise MapError(f"{path}: unparsed net: {entry[:80]}")
        name = unescape(match.group(1))
        head = re.split(r"\s\+\s", entry[match.end():], maxsplit=1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip():
            raise MapError(f"{path}: unparsed connections of net {name}")
        connections = [(unescape(instance), unescape(pin)) for instance, pin in pairs]
        nets[name] = connections
        for connection in connections:
            pin_net[connection] = name
    return {"components": components, "ports": ports, "nets": nets, "pin_net": pin_net}


class Layout:
    def __init__(self, design, macros, path):
        self.design = design
        self.macros = macros
        self.path = path

    def master(self, instance):
        if instance not in self.design["components"]:
            raise MapError(f"{self.path}: no component {instance}")
        master = self.design["components"][instance][0]
        if master not in self.macros:
            raise MapError(f"{master} ({instance}) is in none of the LEFs")
        return master

    def centre(self, instance, pin=None):
        master = self.master(instance)
        origin = self.design["components"][instance][1]
        if origin is None:
            raise MapError(f"{self.path}: {instance} is not placed")
        x, y, orient = origin
        macro = self.macros[master]
        if macro["size"] is None:
            raise MapError(f"{master}: no SIZE in its LEF")
        width, height = macro["size"]
        # A block's pins are far apart, so use the pin's own shapes there.
        if macro["class"] == "BLOCK" and pin is not None:
            rects = macro["pins"].get(pin, {}).get("rects")
            if not rects:
                raise MapError(f"{master}: no shape for pin {pin}")
            px = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
            py = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
            flips = {"N": (px, py), "FN": (width - px, py), "FS": (px, height - py), "S": (width - px, height - py)}
            if orient not in flips:
                raise MapError(f"{instance}: block orientation {orient} not handled")
            return x + flips[orient][0], y + flips[orient][1]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def driver(self, net):
        if net not in self.design["nets"]:
            raise MapError(f"{self.path}: no net {net}")
        drivers = []
        for instance, pin in self.design["nets"][net]:
            if instance == "PIN":
                direction, place = self.design["ports"].get(pin, ("", None))
                if direction == "INPUT":
                    if place is None:
                        raise MapError(f"{self.path}: port {pin} is not placed")
                    drivers.append((f"PIN {pin}", place))
                continue
            master = self.master(instance)
            if self.macros[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.append((f"{instance}/{pin}", self.centre(instance, pin)))
        if len(drivers) != 1:
            raise MapError(f"{self.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]


# INVENTORY
def read_inventory(path, layout):
    with open(path) as handle:
        data = json.load(handle)
    for key in ("level", "units", "groups"):
        if key not in data:
            raise MapError(f"{path}: no {key}")
    if data["units"] != "um":
        raise MapError(f"{path}: units {data['units']}, expected um")
    pin_net = layout.design["pin_net"]
    spares, groups, taken, ignored = [], {}, [], []
    for group in data["groups"]:
        for key in ("group", "grid", "region", "lo", "hi", "cells"):
            if key not in group:
                raise MapError(f"{path}: group without {key}")
        name = group["group"]
        if name in groups:
            raise MapError(f"{path}: group {name} listed twice")
        groups[name] = {"region": group["region"], "grid": group["grid"], "lo": group["lo"], "hi": group["hi"]}

        # Tie nets
        for net, tie, pin in ((group["lo"], "TIELO", "L"), (group["hi"], "TIEHI", "H")):
            cells = [cell["name"] for cell in group["cells"] if cell["master"].startswith(tie)]
            if len(cells) != 1:
                raise MapError(f"{path}: group {name} has {len(cells)} {tie} cells")
            if pin_net.get((cells[0], pin)) != net:
                raise MapError(f"{layout.path}: {cells[0]}/{pin} is on {pin_net.get((cells[0], pin), 'no net')}, "
                               f"the inventory gives {net}")

        # Logic spares
        for cell in group["cells"]:
            master = cell["master"]
            stem, flavour = stem_of(master)
            if stem in ("TIELO", "TIEHI"):
                continue
            if stem not in FUNCTIONS:
                ignored.append({"name": cell["name"], "master": master, "group": name, "region": group["region"]})
                continue
            if layout.master(cell["name"]) != master:
                raise MapError(f"{layout.path}: {cell['name']} is {layout.master(cell['name'])}, "
                               f"the inventory gives {master}")
            x, y = layout.centre(cell["name"])
            if abs(x - cell["x"]) + abs(y - cell["y"]) > POSITION_TOLERANCE_UM:
                raise MapError(f"{cell['name']}: inventory centre ({cell['x']}, {cell['y']}) and layout centre "
                               f"({x:.3f}, {y:.3f}) differ")
            inputs = FUNCTIONS[stem][0]
            if set(cell["pins"]) != set(inputs):
                raise MapError(f"{path}: {cell['name']} lists pins {sorted(cell['pins'])}, {master} has {list(inputs)}")
            ties = {}
            for pin, net in cell["pins"].items():
                if net not in (group["lo"], group["hi"]):
                    raise MapError(f"{path}: {cell['name']}/{pin} on {net}, neither tie net of {name}")
                if pin_net.get((cell["name"], pin)) != net:
                    raise MapError(f"{layout.path}: {cell['name']}/{pin} is on "
                                   f"{pin_net.get((cell['name'], pin), 'no net')}, the inventory gives {net}")
                ties[pin] = 0 if net == group["lo"] else 1
            output = cell.get("output", "Y")
            if (cell["name"], output) in pin_net:
                taken.append(cell["name"])
                continue
            spares.append({"name": cell["name"], "master": master, "stem": stem, "flavour": flavour,
                           "group": name, "region": group["region"], "x": x, "y": y,
                           "pins": dict(cell["pins"]), "ties": ties, "output": output})
    names = [spare["name"] for spare in spares] + taken + [cell["name"] for cell in ignored]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise MapError(f"{path}: spare listed twice: {' '.join(repeated)}")
    if not spares:
        raise MapError(f"{path}: no free logic spare")
    return {"level": data["level"], "spares": spares, "groups": groups, "taken": taken, "other": ignored}


# PATCH GRAPH
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def build_patch(gates, rewires, layout):
    by_output = {gate["output"]: gate for gate in gates}
    for gate in gates:
        if gate["output"] in layout.design["nets"]:
            raise MapError(f"{layout.path}: patch net {gate['output']} already exists")
        for instance in gate["near"]:
            layout.master(instance)
        gate["external"] = {}
        for pin, net in gate["pins"].items():
            if net in by_output:
                continue
            if net not in layout.design["nets"]:
                raise MapError(f"{layout.path}: no net {net} (input {pin} of {gate['name']})")
            gate["external"][net] = layout.driver(net)
        gate["consumers"] = {}
        gate["register"] = False
    for rewire in rewires:
        key = (rewire["inst"], rewire["pin"])
        layout.master(rewire["inst"])
        if layout.design["pin_net"].get(key) != rewire["from"]:
            raise MapError(f"{layout.path}: {rewire['inst']}/{rewire['pin']} is on "
                           f"{layout.design['pin_net'].get(key, 'no net')}, the plan moves it from {rewire['from']}")
        gate = by_output[rewire["to"]]
        gate["consumers"].setdefault(rewire["inst"], layout.centre(rewire["inst"], rewire["pin"]))
        master = layout.macros[layout.master(rewire["inst"])]
        if rewire["pin"] == "D" and "CLK" in master["pins"]:
            gate["register"] = True

    # The last gate of every point is late, the NaN flags included, because release 1.1
    # had to swap two NaN flag gates of lane 0 to LVT. Their feeders count as late too.
    for gate in gates:
        gate["late"] = bool(gate["consumers"])
    feeders = set()
    for gate in gates:
        if gate["late"]:
            feeders |= {by_output[net]["name"] for net in gate["pins"].values() if net in by_output}
    for gate in gates:
        gate["feeder"] = gate["name"] in feeders and not gate["late"]

    # Anchor for candidate groups
    for gate in gates:
        places = [place for _, place in gate["external"].values()] + list(gate["consumers"].values())
        places += [layout.centre(instance) for instance in gate["near"]]
        if not places:
            raise MapError(f"{gate['name']} has no placed input, consumer or near instance")
        gate["anchor"] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Points: gates whose output reaches existing cells
    points = []
    names = {gate["name"]: gate for gate in gates}
    for gate in gates:
        if not gate["consumers"]:
            continue
        kind = "sign" if gate["register"] else "max pick" if gate["stem"] in MAX_PICK else "NaN flag"
        cone, stack = set(), [gate["name"]]
        while stack:
            name = stack.pop()
            if name in cone:
                continue
            cone.add(name)
            stack.extend(by_output[net]["name"] for net in names[name]["pins"].values() if net in by_output)
        points.append({"gate": gate["name"], "adder": gate["adder"], "kind": kind,
                       "cone": [item["name"] for item in gates if item["name"] in cone]})
    return by_output, points


# CANDIDATES
def build_roles(gates, inventory, group_count):
    groups = inventory["groups"]
    spares = inventory["spares"]
    roles = {}
    for gate in gates:
        nearest = sorted(groups, key=lambda name: (distance(gate["anchor"], groups[name]["grid"]), name))
        allowed = set(nearest[:group_count])
        if gate.get("groups"):
            unknown = gate["groups"] - set(groups)
            if unknown:
                raise MapError(f"{gate['name']}: no spare group {' '.join(sorted(unknown))}")
            allowed = set(gate["groups"])
        gate["realisations"] = []
        for name, template in REALISATIONS[gate["stem"]].items():
            if name.startswith("split_") and name != f"split_{gate.get('late_pin')}":
                continue
            if gate.get("realise") and name != gate["realise"]:
                continue
            keys = []
            for index, (kind, wiring) in enumerate(template):
                constants = {pin: value for pin, value in wiring.items() if isinstance(value, int)}
                candidates = [spare for spare in spares if spare["stem"] == kind and spare["group"] in allowed
                              and all(spare["ties"][pin] == value for pin, value in constants.items())]
                keys.append((gate["name"], name, index))
                roles[keys[-1]] = {"kind": kind, "wiring": wiring, "candidates": candidates,
                                   "late": gate["late"] or gate["feeder"]}
            if all(roles[key]["candidates"] for key in keys):
                gate["realisations"].append((name, keys))
            else:
                for key in keys:
                    del roles[key]
        if not gate["realisations"]:
            return None, gate["name"]
    return roles, None


def penalty(role, spare):
    if role["late"]:
        faster = any(candidate["flavour"] == "L" for candidate in role["candidates"])
        return LATE_RVT_UM[0] if faster and spare["flavour"] != "L" else 0.0
    return EARLY_LVT_UM if spare["flavour"] == "L" else 0.0


# EDGES
# Fixed edges join a placed pin to a role. Variable edges join two sums of roles, of
# which exactly one role per side is used once the realisations are chosen.
def build_edges(gates, by_output):
    fixed, variable = [], []
    for gate in gates:
        for name, keys in gate["realisations"]:
            template = REALISATIONS[gate["stem"]][name]
            for net, (label, place) in gate["external"].items():
                pins = {pin for pin, pin_net in gate["pins"].items() if pin_net == net}
                receivers = {keys[index] for index, (_, wiring) in enumerate(template)
                             if any(source in pins for source in wiring.values() if isinstance(source, str))}
                for key in sorted(receivers):
                    fixed.append((key, place, f"{net} from {label}"))
            for instance, place in gate["consumers"].items():
                fixed.append((keys[-1], place, f"{gate['output']} to {instance}"))
            for index, (_, wiring) in enumerate(template):
                for source in wiring.values():
                    if isinstance(source, str) and source.startswith("@"):
                        variable.append(([keys[int(source[1:])]], [keys[index]], f"{gate['name']}{source}"))
        for net in sorted({net for net in gate["pins"].values() if net in by_output}):
            source = by_output[net]
            sinks = []
            for name, keys in gate["realisations"]:
                template = REALISATIONS[gate["stem"]][name]
                receivers = sorted({keys[index] for index, (_, wiring) in enumerate(template)
                                    if any(isinstance(value, str) and gate["pins"].get(value) == net
                                           for value in wiring.values())})
                sinks.append(receivers)
            if len({len(receivers) for receivers in sinks}) != 1:
                raise MapError(f"{gate['name']}: {net} reaches a different number of spares in each realisation")
            for slot in range(len(sinks[0])):
                variable.append(([keys[-1] for _, keys in source["realisations"]],
                                 [receivers[slot] for receivers in sinks], f"{net} to {gate['name']}"))
    return fixed, variable


# TIMING WEIGHTS
# Each net's wire counts in the objective by how little slack the same net had in the
# functional ECO of release 1.1, where the patch stood at its drivers. A net with the
# floor or more counts once; one with no slack counts 1 + scale times.
def read_slacks(path):
    slacks = {}
    if path is None:
        return slacks
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] != "NET":
                raise MapError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                slacks[fields[1]] = float(fields[2])
            except ValueError:
                raise MapError(f"{path}:{number}: slack is not a number: {line.strip()}")
    return slacks


def edge_net(label):
    """The net of an edge label: 'NET from DRIVER', 'NET to GATE or INSTANCE', or
    'GATE@k' for a net inside a decomposition, which takes the gate output's slack."""
    if "@" in label and " " not in label:
        return label.split("@")[0] + "_y"
    return label.split()[0]


def net_weights(slacks, floor, scale):
    def weight(label):
        net = edge_net(label)
        if re.fullmatch(r".*_\d+", net) and net not in slacks:
            net = re.sub(r"_\d+$", "_y", net)
        slack = slacks.get(net)
        if slack is None:
            return 1.0
        return 1.0 + scale * max(0.0, (floor - slack) / floor)
    return weight


# MODEL
def write_model(path, gates, roles, fixed, variable, weight):
    names, cost = {}, {}
    for key, role in roles.items():
        for spare in role["candidates"]:
            variable_name = f"x{len(names)}"
            names[(key, spare["name"])] = variable_name
            cost[variable_name] = penalty(role, spare)
    for key, place, label in fixed:
        for spare in roles[key]["candidates"]:
            cost[names[(key, spare["name"])]] += weight(label) * distance(place, (spare["x"], spare["y"]))

    choices = {}
    lines = ["Minimize", " wire:"]
    terms = [f"{value:.6f} {name}" for name, value in cost.items() if value]
    terms += [f"{weight(variable[index][2]):.6f} d{axis}{index}" for index in range(len(variable)) for axis in "xy"]
    lines += [" + " + " + ".join(terms[start:start + 8]) for start in range(0, len(terms), 8)]
    lines.append("Subject To")
    for gate in gates:
        chosen = []
        for name, keys in gate["realisations"]:
            choices[(gate["name"], name)] = f"z{len(choices)}"
            chosen.append(choices[(gate["name"], name)])
            for key in keys:
                members = [names[(key, spare["name"])] for spare in roles[key]["candidates"]]
                lines.append(f" role{len(lines)}: " + " + ".join(members) + f" - {chosen[-1]} = 0")
        lines.append(f" gate{len(lines)}: " + " + ".join(chosen) + " = 1")
    users = {}
    for (key, spare), name in names.items():
        users.setdefault(spare, []).append(name)
    for spare, members in sorted(users.items()):
        if len(members) > 1:
            lines.append(f" once{len(lines)}: " + " + ".join(members) + " <= 1")

    def position(keys, axis, sign):
        terms = []
        for key in keys:
            for spare in roles[key]["candidates"]:
                coordinate = spare[axis] * sign
                terms.append(f"{'-' if coordinate > 0 else '+'} {abs(coordinate):.6f} {names[(key, spare['name'])]}")
        return terms

    for index, (first, second, _) in enumerate(variable):
        for axis in "xy":
            for sign in (1, -1):
                terms = position(first, axis, sign) + position(second, axis, -sign)
                body = "\n   ".join(" ".join(terms[start:start + 8]) for start in range(0, len(terms), 8))
                lines.append(f" abs{len(lines)}: d{axis}{index} {body} >= 0")
    lines.append("Binaries")
    binaries = list(names.values()) + list(choices.values())
    lines += [" " + " ".join(binaries[start:start + 16]) for start in range(0, len(binaries), 16)]
    lines.append("End")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return names, choices


def solve(solver, folder, time_limit):
    model, solution, log = (os.path.join(folder, name) for name in ("model.lp", "model.sol", "model.log"))
    commands = [f"set limits time {time_limit}", "set parallel maxnthreads 1", f"read {model}", "optimize",
                f"write solution {solution}", "quit"]
    for stale in (solution, log):
        if os.path.exists(stale):
            os.remove(stale)
    arguments = [solver, "-l", log, "-q"]
    for command in commands:
        arguments += ["-c", command]
    try:
        run = subprocess.run(arguments, capture_output=True, text=True, timeout=time_limit + 120)
    except subprocess.TimeoutExpired:
        raise MapError(f"{solver} did not return within {time_limit + 120} s")
    if run.returncode != 0:
        raise MapError(f"{solver} exited {run.returncode}: {run.stderr.strip()[-400:]}")
    with open(log) as handle:
        text = handle.read()
    status = re.search(r"^SCIP Status\s*:\s*(.*)$", text, re.M)
    gap = re.search(r"^Gap\s*:\s*(\S+)\s*%", text, re.M)
    seconds = re.search(r"^Solving Time \(sec\)\s*:\s*(\S+)", text, re.M)
    if not status:
        raise MapError(f"{log}: no SCIP Status line")
    values, objective = {}, None
    if os.path.exists(solution):
        with open(solution) as handle:
            for line in handle:
                match = re.match(r"^objective value:\s+(\S+)", line)
                if match:
                    objective = float(match.group(1))
                    continue
                match = re.match(r"^([xzd]\w*)\s+(\S+)", line)
                if match:
                    values[match.group(1)] = float(match.group(2))
    if "infeasible" in status.group(1) or objective is None:
        return {"status": status.group(1).strip(), "values": None}
    return {"status": status.group(1).strip(), "objective": objective, "values": values,
            "gap_percent": float(gap.group(1)) if gap and gap.group(1) != "infinite" else None,
            "seconds": float(seconds.group(1)) if seconds else None}


def read_assignment(result, gates, roles, names, choices):
    values = result["values"]
    spare_of, used = {}, {}
    for gate in gates:
        chosen = [name for name, _ in gate["realisations"] if values.get(choices[(gate["name"], name)], 0) > 0.5]
        if len(chosen) != 1:
            raise MapError(f"solver chose {len(chosen)} realisations for {gate['name']}")
        gate["chosen"] = chosen[0]
        gate["roles"] = dict(gate["realisations"])[chosen[0]]
        for key in gate["roles"]:
            picked = [spare for spare in roles[key]["candidates"] if values.get(names[(key, spare["name"])], 0) > 0.5]
            if len(picked) != 1:
                raise MapError(f"solver gave {len(picked)} spares to {key}")
            spare = picked[0]
            if spare["name"] in used:
                raise MapError(f"{spare['name']} would be used twice ({used[spare['name']]} and {key[0]})")
            used[spare["name"]] = key[0]
            spare_of[key] = spare
    return spare_of


def model_cost(roles, fixed, variable, spare_of, weight):
    total = 0.0
    for key, spare in spare_of.items():
        total += penalty(roles[key], spare)
    for key, place, label in fixed:
        if key in spare_of:
            total += weight(label) * distance(place, (spare_of[key]["x"], spare_of[key]["y"]))
    for first, second, label in variable:
        ends = []
        for keys in (first, second):
            chosen = [spare_of[key] for key in keys if key in spare_of]
            if len(chosen) > 1:
                raise MapError(f"edge end {keys} has {len(chosen)} spares")
            ends.append(chosen)
        if ends[0] and ends[1]:
            total += weight(label) * distance((ends[0][0]["x"], ends[0][0]["y"]), (ends[1][0]["x"], ends[1][0]["y"]))
        elif ends[0] or ends[1]:
            raise MapError("an edge of the model has one end only")
    return total


# CHANGE
def build_change(gates, rewires, spare_of, level):
    connections, new_nets, used = [], [], {}
    for gate in gates:
        template = REALISATIONS[gate["stem"]][gate["chosen"]]
        outputs = [f"{gate['name']}_{index + 1}" for index in range(len(template) - 1)] + [gate["output"]]
        new_nets += outputs
        used[gate["name"]] = []
        for index, ((kind, wiring), key) in enumerate(zip(template, gate["roles"])):
            spare = spare_of[key]
            used[gate["name"]].append(spare["name"])
            for pin in FUNCTIONS[kind][0]:
                source = wiring[pin]
                if isinstance(source, int):
                    continue
                net = outputs[int(source[1:])] if source.startswith("@") else gate["pins"][source]
                connections.append({"inst": spare["name"], "pin": pin, "from": spare["pins"][pin], "to": net})
            connections.append({"inst": spare["name"], "pin": spare["output"], "from": "", "to": outputs[index]})
    for rewire in rewires:
        connections.append({key: rewire[key] for key in ("inst", "pin", "from", "to")})
    return {"level": level, "new_nets": new_nets, "connections": connections, "gates": used}


# DRIVER SWAP
# Where every sink of an old net moves to one patch output, the old wire is kept for
# the patch output and only the old driver is cut off it: the driver gets a short new
# net to the spares that read the old function. The wire to the sinks then stays as it
# is, on whatever layers it uses, and no branch of it needs pruning. The net names
# follow the wires, so the old net's name carries the patch output.
def swap_drivers(change, layout):
    moved = {}
    for connection in change["connections"]:
        if connection["from"] and connection["to"] in change["new_nets"] and \
                not connection["inst"].startswith("spare_"):
            moved.setdefault(connection["from"], []).append(connection)
    swaps = []
    for old, rewires in sorted(moved.items()):
        targets = {connection["to"] for connection in rewires}
        if len(targets) != 1:
            continue
        target = targets.pop()
        label, _ = layout.driver(old)
        if label.startswith("PIN "):
            continue
        driver = tuple(label.rsplit("/", 1))
        sinks = {pin for pin in layout.design["nets"][old] if pin != driver}
        if sinks != {(connection["inst"], connection["pin"]) for connection in rewires}:
            continue
        source = target[:-2] + "_old" if target.endswith("_y") else target + "_old"
        if source in layout.design["nets"] or source in change["new_nets"]:
            raise MapError(f"driver swap: net {source} already exists")
        rename = {old: source, target: old}
        connections = []
        for connection in change["connections"]:
            if connection in rewires:
                continue
            connections.append(dict(connection, to=rename.get(connection["to"], connection["to"])))
        connections.append({"inst": driver[0], "pin": driver[1], "from": old, "to": source})
        change["connections"] = connections
        change["new_nets"] = [source if net == target else net for net in change["new_nets"]]
        swaps.append({"old_net": old, "patch_output": target, "carried_by": old, "old_function_on": source,
                      "driver": label, "sinks_kept_on_wire": len(sinks)})
    change["swaps"] = swaps
    return swaps


# Pins of every net before and after, with the swaps undone by name, must match the
# change as mapped, so the swaps alter names and wires only.
def check_swaps(plain, swapped, layout):
    def nets_after(change):
        pins = {name: set(connections) for name, connections in layout.design["nets"].items()}
        for connection in change["connections"]:
            key = (connection["inst"], connection["pin"])
            if connection["from"]:
                pins[connection["from"]].discard(key)
            pins.setdefault(connection["to"], set()).add(key)
        return {name: frozenset(keys) for name, keys in pins.items() if keys}
    names = {}
    for swap in swapped["swaps"]:
        names[swap["carried_by"]] = swap["patch_output"]
        names[swap["old_function_on"]] = swap["old_net"]
    after = {names.get(name, name): keys for name, keys in nets_after(swapped).items()}
    if after != nets_after(plain):
        raise MapError("driver swap: the swapped change does not connect the same pins")


# CHANGE CHECK
# Rebuilds every patch output from the change file alone and compares it with the
# plan's gate over all input values.
def check_change(change, gates, inventory, layout):
    spares = {spare["name"]: spare for spare in inventory["spares"]}
    ties = {}
    for group in inventory["groups"].values():
        ties[group["lo"]], ties[group["hi"]] = 0, 1
    for net in change["new_nets"]:
        if net in layout.design["nets"]:
            raise MapError(f"{layout.path}: new net {net} already exists")
    if len(set(change["new_nets"])) != len(change["new_nets"]):
        raise MapError("a new net is named twice")

    state, moved = {}, set()
    for connection in change["connections"]:
        key = (connection["inst"], connection["pin"])
        if key in moved:
            raise MapError(f"{key[0]}/{key[1]} is connected twice")
        moved.add(key)
        if key[0] in spares:
            spare = spares[key[0]]
            current = "" if key[1] == spare["output"] else spare["pins"].get(key[1])
        else:
            current = layout.design["pin_net"].get(key)
        if current != connection["from"]:
            raise MapError(f"{key[0]}/{key[1]} is on {current or 'no net'}, the change moves it from "
                           f"{connection['from'] or 'no net'}")
        state[key] = connection["to"]

    drivers = {}
    for name in {connection["inst"] for connection in change["connections"] if connection["inst"] in spares}:
        spare = spares[name]
        net = state.get((name, spare["output"]))
        if net is None:
            raise MapError(f"{name} is used but its output is left open")
        if net in drivers:
            raise MapError(f"{net} is driven by {drivers[net]} and {name}")
        drivers[net] = name
    for net in change["new_nets"]:
        if net not in drivers:
            raise MapError(f"new net {net} has no driver")

    def value(net, inputs, depth=0):
        if net in inputs:
            return inputs[net]
        if net in ties:
            return ties[net]
        if net not in drivers or depth > 8:
            raise MapError(f"{net} leaves the patch")
        spare = spares[drivers[net]]
        pins = {pin: value(state.get((spare["name"], pin), spare["pins"][pin]), inputs, depth + 1)
                for pin in FUNCTIONS[spare["stem"]][0]}
        return FUNCTIONS[spare["stem"]][1](pins)

    for gate in gates:
        nets = sorted(set(gate["pins"].values()))
        for values in itertools.product((0, 1), repeat=len(nets)):
            inputs = dict(zip(nets, values))
            expected = FUNCTIONS[gate["stem"]][1]({pin: inputs[net] for pin, net in gate["pins"].items()})
            if value(gate["output"], inputs) != expected:
                raise MapError(f"{gate['name']}: the spares differ from {gate['master']} at {inputs}")
    return state, drivers


# WIRE ESTIMATE
def patch_nets(change, state, drivers, inventory, layout):
    spares = {spare["name"]: spare for spare in inventory["spares"]}
    nets = {}
    for connection in change["connections"]:
        net = connection["to"]
        if net not in nets:
            if net in drivers:
                spare = spares[drivers[net]]
                nets[net] = {"driver": (f"{spare['name']}/{spare['output']}", (spare["x"], spare["y"])), "sinks": {}}
            else:
                nets[net] = {"driver": layout.driver(net), "sinks": {}}
        instance = connection["inst"]
        if instance in spares and connection["pin"] == spares[instance]["output"]:
            continue
        place = (spares[instance]["x"], spares[instance]["y"]) if instance in spares \
            else layout.centre(instance, connection["pin"])
        sinks = nets[net]["sinks"]
        if instance in sinks:
            sinks[instance] = (sinks[instance][0] + "," + connection["pin"], place)
        else:
            sinks[instance] = (f"{instance}/{connection['pin']}", place)
    return nets


def rounded(value):
    return round(value, 3)


# RECORD
def build_record(arguments, gates, points, inventory, spare_of, roles, state, nets, solver):
    spares = {spare["name"]: spare for spare in inventory["spares"]}
    role_of = {spare["name"]: key for key, spare in spare_of.items()}
    record_gates = {}
    for gate in gates:
        used, wire = [], 0.0
        for key in gate["roles"]:
            spare = spare_of[key]
            place = (spare["x"], spare["y"])
            wiring = REALISATIONS[gate["stem"]][gate["chosen"]][key[2]][1]
            fanin, fanout = [], []
            for pin in FUNCTIONS[spare["stem"]][0]:
                if isinstance(wiring[pin], int):
                    fanin.append({"pin": pin, "net": spare["pins"][pin], "tie": wiring[pin]})
                    continue
                net = state[(spare["name"], pin)]
                label, source = nets[net]["driver"]
                fanin.append({"pin": pin, "net": net, "from": label, "um": rounded(distance(source, place))})
                wire += distance(source, place)
            net = state[(spare["name"], spare["output"])]
            for instance, (label, sink) in nets[net]["sinks"].items():
                fanout.append({"net": net, "to": label, "um": rounded(distance(place, sink))})
                if instance not in role_of:
                    wire += distance(place, sink)
            used.append({"spare": spare["name"], "master": spare["master"], "group": spare["group"],
                         "region": spare["region"], "x": rounded(spare["x"]), "y": rounded(spare["y"]),
                         "role": roles[key]["kind"], "late": roles[key]["late"],
                         "fanin": fanin, "fanout": fanout})
        record_gates[gate["name"]] = {"master": gate["master"], "adder": gate["adder"],
                                      "realisation": gate["chosen"], "late": gate["late"],
                                      "feeds_late": gate["feeder"], "spares": used, "wire_um": rounded(wire)}
    edges = [(distance(entry["driver"][1], sink), f"{net} from {entry['driver'][0]} to {label}")
             for net, entry in nets.items() for label, sink in entry["sinks"].values()]

    # Summary
    by_type, by_group, by_adder = {}, {}, {}
    for key, spare in spare_of.items():
        by_type[spare["master"]] = by_type.get(spare["master"], 0) + 1
        by_group[spare["group"]] = by_group.get(spare["group"], 0) + 1
    for gate in gates:
        by_adder.setdefault(gate["adder"], set()).update(spare_of[key]["group"] for key in gate["roles"])
    free_group, free_region = {}, {}
    leftover = [spare for name, spare in spares.items() if name not in role_of] + inventory["other"]
    for spare in leftover:
        for table, name in ((free_group, spare["group"]), (free_region, spare["region"])):
            counts = table.setdefault(name, {})
            counts[spare["master"]] = counts.get(spare["master"], 0) + 1
    for name in inventory["groups"]:
        free_group.setdefault(name, {})
    total = sum(length for length, _ in edges)
    worst = max(edges)
    lvt = [{"gate": key[0], "role": roles[key]["kind"], "spare": spare["name"], "master": spare["master"],
            "late": roles[key]["late"]} for key, spare in spare_of.items()
           if spare["flavour"] == "L" or (roles[key]["late"] and penalty(roles[key], spare))]
    summary = {
        "gates": len(gates), "points": len(points), "spares_used": len(spare_of),
        "spares_used_by_type": dict(sorted(by_type.items())),
        "spares_used_by_group": dict(sorted(by_group.items())),
        "groups_by_adder": {adder: sorted(groups) for adder, groups in sorted(by_adder.items())},
        "spares_free_by_group": {name: dict(sorted(counts.items())) for name, counts in sorted(free_group.items())},
        "spares_free_by_region": {name: dict(sorted(counts.items())) for name, counts in sorted(free_region.items())},
        "spares_taken_before": sorted(inventory["taken"]),
        "wire_um": rounded(total),
        "wire_by_adder_um": {adder: rounded(sum(gate["wire_um"] for gate in record_gates.values()
                                                if gate["adder"] == adder)) for adder in sorted(by_adder)},
        "worst_um": rounded(worst[0]), "worst_connection": worst[1],
        "lvt_choices": lvt,
    }
    return {"level": inventory["level"], "plan": arguments.plan, "spares": arguments.spares,
            "def": arguments.layout, "units": "um",
            "positions": "cell centres from the DEF placement and the LEF size, block pins at their LEF shapes",
            "wire": "Manhattan, from each net's driver to every spare or moved pin that it gains",
            "solver": solver, "points": points,
            "gates": record_gates, "summary": summary}


def write_report(path, record):
    summary = record["summary"]
    lines = [f"Spare map of {record['level']}: {summary['gates']} gates, {summary['points']} points, "
             f"{summary['spares_used']} spares", ""]
    lines.append(f"{'gate':<24} {'master':<8} {'realisation':<11} {'spare':<22} {'group':<6} "
                 f"{'fan-in um':>10} {'fan-out um':>10}")
    for name, gate in record["gates"].items():
        for index, spare in enumerate(gate["spares"]):
            fanin = max((item["um"] for item in spare["fanin"] if "um" in item), default=0.0)
            fanout = max((item["um"] for item in spare["fanout"]), default=0.0)
            lines.append(f"{name if index == 0 else '':<24} {gate['master'] if index == 0 else '':<8} "
                         f"{gate['realisation'] if index == 0 else '':<11} {spare['spare']:<22} "
                         f"{spare['group']:<6} {fanin:>10.2f} {fanout:>10.2f}")
    lines += ["", "Fan-in and fan-out columns give the longest connection of each spare.", ""]
    lines.append("Spares used by type:")
    lines += [f"  {master:<22} {count}" for master, count in summary["spares_used_by_type"].items()]
    lines.append("Groups used and wire by adder:")
    lines += [f"  {adder:<11} {' '.join(groups):<24} {summary['wire_by_adder_um'][adder]:7.1f} um"
              for adder, groups in summary["groups_by_adder"].items()]
    lines.append("LVT choices (late roles with an LVT candidate, and LVT spares used):")
    for item in summary["lvt_choices"]:
        note = "late" if item["late"] else "not late"
        if item["late"] and not item["master"].endswith("_L"):
            note = "late, RVT although an LVT copy was a candidate"
        lines.append(f"  {item['gate']:<24} {item['role']:<6} {item['spare']:<22} {item['master']:<22} {note}")
    lines.append("Spares free by region:")
    for region, counts in summary["spares_free_by_region"].items():
        lines.append(f"  {region:<11} {sum(counts.values())}")
    solver = record["solver"]
    lines += ["", f"Wire estimate {summary['wire_um']:.1f} um, worst {summary['worst_um']:.1f} um "
              f"({summary['worst_connection']})",
              f"Solver: {solver['status']}, gap {solver['gap_percent']} %, {solver['groups_per_gate']} groups a gate"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN
def tally(names):
    counts = {}
    for name in names:
        counts[name] = counts.get(name, 0) + 1
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    names = [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")] + ["fakeregfile_128x64.lef"]
    return [os.path.join(platform, "lef", name) for name in names]


# A NAND3 or AND3 may also be split in two stages, its latest input going straight into
# the second, so that several readers of one late net fit into one group.
def split_realisations():
    for direct in ("A", "B", "C"):
        first = [pin for pin in ("A", "B", "C") if pin != direct]
        REALISATIONS["NAND3"][f"split_{direct}"] = [("AND2", {"A": first[0], "B": first[1]}),
                                                     ("NAND2", {"A": direct, "B": "@0"})]
        REALISATIONS["AND3"][f"split_{direct}"] = [("AND2", {"A": first[0], "B": first[1]}),
                                                    ("AND2", {"A": "@0", "B": direct})]


def latest_pins(gates, slacks):
    """The input of each gate with the least slack, from the slack file; None if unknown."""
    for gate in gates:
        known = [(slacks[net], pin) for pin, net in gate["pins"].items() if net in slacks]
        gate["late_pin"] = min(known)[1] if len(known) == len(gate["pins"]) else None


def run(arguments):
    if arguments.split_late:
        split_realisations()
    if arguments.more_realisations:
        more_realisations()
    check_realisations()
    gates, rewires = read_plan(arguments.plan)
    mend_weights = {}
    if arguments.mends:
        gates, rewires, mend_weights = read_mends(arguments.mends, gates, rewires)
    layout = Layout(read_def(arguments.layout), read_lefs(arguments.lef or default_lefs()), arguments.layout)
    inventory = read_inventory(arguments.spares, layout)
    by_output, points = build_patch(gates, rewires, layout)
    slacks = read_slacks(arguments.slacks)
    slacks.update(mend_weights)
    weight = net_weights(slacks, arguments.slack_floor, arguments.slack_scale)
    latest_pins(gates, slacks)
    LATE_RVT_UM[0] = arguments.late_rvt_um
    if not os.path.exists(arguments.solver):
        raise MapError(f"no solver at {arguments.solver}")

    # Solve, widening the candidate groups when the patch does not fit
    count = min(arguments.groups, len(inventory["groups"]))
    folder = os.path.dirname(os.path.abspath(arguments.out_record))
    with tempfile.TemporaryDirectory(prefix="spare_map.", dir=folder) as scratch:
        while True:
            roles, stuck = build_roles(gates, inventory, count)
            if roles is not None:
                fixed, variable = build_edges(gates, by_output)
                names, choices = write_model(os.path.join(scratch, "model.lp"), gates, roles, fixed, variable, weight)
                result = solve(arguments.solver, scratch, arguments.time_limit)
                if result["values"] is not None:
                    break
                reason = f"solver: {result['status']}"
            else:
                reason = f"no free spares for {stuck}"
            if count >= len(inventory["groups"]):
                raise MapError(f"the patch cannot be placed on the free spares ({reason}). "
                               f"Gates: {tally(gate['master'] for gate in gates)}. "
                               f"Free spares: {tally(spare['stem'] for spare in inventory['spares'])}")
            count = min(2 * count, len(inventory["groups"]))

    spare_of = read_assignment(result, gates, roles, names, choices)
    cost = model_cost(roles, fixed, variable, spare_of, weight)
    tolerance = 1e-3 * max(1.0, cost)
    if cost > result["objective"] + tolerance or (
            result["status"].endswith("[optimal solution found]") and result["objective"] > cost + tolerance):
        raise MapError(f"solver objective {result['objective']:.3f} against {cost:.3f} recomputed")

    change = build_change(gates, rewires, spare_of, inventory["level"])
    state, drivers = check_change(change, gates, inventory, layout)
    nets = patch_nets(change, state, drivers, inventory, layout)
    wire = sum(distance(entry["driver"][1], place) for entry in nets.values() for _, place in entry["sinks"].values())
    weighted = sum(weight(net) * distance(entry["driver"][1], place)
                   for net, entry in nets.items() for _, place in entry["sinks"].values())
    penalties = sum(penalty(roles[key], spare) for key, spare in spare_of.items())
    if abs(weighted + penalties - cost) > tolerance:
        raise MapError(f"weighted wire of the change {weighted:.3f} um, the model gave {cost - penalties:.3f} um")

    solver = {"path": arguments.solver, "status": result["status"], "objective": rounded(result["objective"]),
              "gap_percent": result["gap_percent"], "seconds": result["seconds"], "groups_per_gate": count,
              "penalty_um": rounded(penalties)}
    record = build_record(arguments, gates, points, inventory, spare_of, roles, state, nets, solver)
    if arguments.swap_drivers:
        plain = copy.deepcopy(change)
        record["swaps"] = swap_drivers(change, layout)
        check_swaps(plain, change, layout)
    with open(arguments.out_change, "w") as handle:
        json.dump(change, handle, indent=1)
        handle.write("\n")
    with open(arguments.out_record, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    if arguments.report:
        write_report(arguments.report, record)
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="gate-level patch, maxnum_cell and maxnum_rewire lines")
    parser.add_argument("--spares", required=True, help="spare inventory of the level, JSON")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the spare level")
    parser.add_argument("--out-change", required=True)
    parser.add_argument("--out-record", required=True)
    parser.add_argument("--report")
    parser.add_argument("--lef", action="append", help="cell and block LEF, repeated; the kit's by default")
    parser.add_argument("--slacks", help="NET name slack_ps lines that weight each net's wire")
    parser.add_argument("--slack-floor", type=float, default=100.0, help="ps of slack from which a net counts once")
    parser.add_argument("--slack-scale", type=float, default=9.0, help="extra weight of a net with no slack")
    parser.add_argument("--late-rvt-um", type=float, default=LATE_RVT_UM[0],
                        help="cost of an RVT spare on a late role that has an LVT candidate")
    parser.add_argument("--groups", type=int, default=6, help="candidate groups a gate, nearest first")
    parser.add_argument("--split-late", action="store_true",
                        help="let a NAND3 or AND3 be made of two spares, its latest input going into the second")
    parser.add_argument("--more-realisations", action="store_true",
                        help="also make buffers, inverters and OR terms from the other spares that a group has left")
    parser.add_argument("--mends", help="timing mends of the level: plan lines and maxnum_weight NET SLACK_PS lines")
    parser.add_argument("--time-limit", type=int, default=300, help="solver limit in seconds")
    parser.add_argument("--no-swap-drivers", dest="swap_drivers", action="store_false",
                        help="move every sink to the patch output instead of cutting the old driver off its wire")
    parser.add_argument("--solver", default=shutil.which("scip") or "/opt/or-tools/bin/scip")
    arguments = parser.parse_args()
    try:
        record = run(arguments)
    except MapError as error:
        print(f"spare map: {error} FAIL", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"spare map: {type(error).__name__}: {error} FAIL", file=sys.stderr)
        return 1
    summary = record["summary"]
    print(f"spare map: {summary['gates']} gates on {summary['spares_used']} spares, "
          f"wire {summary['wire_um']:.1f} um, worst {summary['worst_um']:.1f} um, "
          f"solver {record['solver']['status']} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
