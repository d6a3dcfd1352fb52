#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class EcoError(Exception):
    pass


# DEF NETS

def def_name(name, known):
    """A net or instance name as the DEF writes it. The layout tool escapes the
    brackets of names that came in escaped from the netlist, and not those of bus
    bits, so a name is looked up both ways."""
    if name in known:
        return name
    escaped = re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)
    return escaped if escaped in known else name


class Statement:
    def __init__(self, line):
        self.line = line
        text = line.strip()
        if text.endswith(';'):
            text = text[:-1].rstrip()
        if text.startswith('+ ROUTED '):
            text = text[len('+ ROUTED '):]
        elif text.startswith('NEW '):
            text = text[len('NEW '):]
        else:
            raise EcoError(f'unparsed wiring line: {line.strip()}')
        self.text = ' '.join(text.split())
        self.elements = None


class Net:
    def __init__(self, lines):
        self.lines = lines
        self.name = lines[0].split()[1]
        routing = len(lines)
        for index, line in enumerate(lines):
            if line.lstrip().startswith('+ ROUTED '):
                routing = index
                break
        header = ' '.join(lines[:routing]).strip()
        if routing == len(lines):
            header = header.rstrip(';').rstrip()
        self.header = header
        self.pins, self.properties = parse_pins(header, self.name)
        self.statements = [Statement(line) for line in lines[routing:]]
        for line in lines[routing:]:
            if line.lstrip().startswith('+') and not line.lstrip().startswith('+ ROUTED '):
                raise EcoError(f'{self.name}: unparsed wiring line: {line.strip()}')
        self.rule = None
        match = re.search(r'\+ NONDEFAULTRULE (\S+)', self.properties)
        if match:
            self.rule = match.group(1)

    def text(self):
        return '\n'.join(self.lines)


def parse_pins(header, name):
    tokens = header.split()
    if tokens[:2] != ['-', name]:
        raise EcoError(f'unparsed net header: {header[:80]}')
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] != '+':
        if tokens[index] != '(' or index + 3 >= len(tokens) or tokens[index + 3] != ')':
            raise EcoError(f'{name}: unparsed pin list near {" ".join(tokens[index:index + 5])}')
        pins.append(f'{tokens[index + 1]} {tokens[index + 2]}')
        index += 4
    return pins, ' '.join(tokens[index:])


class DefFile:
    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split('\n')
        starts = [index for index, line in enumerate(self.lines) if re.match(r'NETS \d+ ;', line)]
        ends = [index for index, line in enumerate(self.lines) if line == 'END NETS']
        if len(starts) != 1 or len(ends) != 1:
            raise EcoError(f'{path}: no single NETS section')
        self.start, self.end = starts[0], ends[0]
        self.nets = {}
        self.order = []
        entry = []
        for line in self.lines[self.start + 1:self.end]:
            if not entry and not line.startswith('    - '):
                raise EcoError(f'{path}: unparsed line in NETS: {line.strip()}')
            entry.append(line)
            if line.rstrip().endswith(';'):
                net = Net(entry)
                if net.name in self.nets:
                    raise EcoError(f'{path}: net {net.name} given twice')
                self.nets[net.name] = net
                self.order.append(net.name)
                entry = []
        if entry:
            raise EcoError(f'{path}: last net {entry[0].split()[1]} has no end')
        declared = int(self.lines[self.start].split()[1])
        if declared != len(self.order):
            raise EcoError(f'{path}: NETS declares {declared} nets and holds {len(self.order)}')
        self.components = {}
        self.rules = {}
        self.track_rows = []
        self.read_outside(path)

    def read_outside(self, path):
        section = None
        rule = None
        for line in self.lines[:self.start]:
            words = line.split()
            if not words:
                continue
            if re.match(r'(COMPONENTS|NONDEFAULTRULES) \d+ ;', line):
                section = words[0]
                continue
            if words[0] == 'END':
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                self.components[words[1]] = words[2]
            elif words[0] == 'TRACKS':
                self.track_rows.append(words)
            elif section == 'NONDEFAULTRULES':
                if words[0] == '-':
                    rule = words[1]
                    self.rules[rule] = {}
                elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
                    self.rules[rule][words[2]] = int(words[words.index('WIDTH') + 1])

    def tracks(self, layer):
        """Track positions across the preferred direction of a layer: the Y
        tracks of a horizontal layer, whose wires run along them."""
        positions = set()
        for words in self.track_rows:
            # TRACKS Y start DO count STEP step LAYER name
            if words[1] == 'Y' and words[-2] == layer:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                positions.update(range(start, start + count * step, step))
        return sorted(positions)

    def outside_text(self):
        return '\n'.join(self.lines[:self.start] + self.lines[self.end + 1:])

    def write(self, path, nets, order):
        with open(path, 'w') as out:
            out.write('\n'.join(self.lines[:self.start]) + '\n')
            out.write(f'NETS {len(order)} ;\n')
            for name in order:
                out.write(nets[name] + '\n')
            out.write('\n'.join(self.lines[self.end:]))


def net_entry(name, pins, properties, statements):
    """A net entry as the router writes one: pins eight to a line, then one wiring
    statement to a line."""
    pins = [f'( {pin} )' for pin in pins]
    rows = [pins[index:index + 8] for index in range(0, len(pins), 8)] or [[]]
    lines = [f'    - {name} ' + ' '.join(rows[0])]
    lines += ['      ' + ' '.join(row) for row in rows[1:]]
    lines[-1] = (lines[-1].rstrip() + ' ' + properties).rstrip()
    for index, text in enumerate(statements):
        lines.append(('      + ROUTED ' if index == 0 else '      NEW ') + text)
    lines[-1] += ' ;'
    return '\n'.join(lines)


# SHAPES

class Technology:
    def __init__(self, path):
        with open(path) as source:
            data = json.load(source)
        self.layers = [name for name, kind, width in data['layers']]
        self.kinds = {name: kind for name, kind, width in data['layers']}
        self.widths = {name: width for name, kind, width in data['layers']}
        self.vias = {name: [tuple(box) for box in boxes] for name, boxes in data['vias'].items()}
        self.pins = {name: {'direction': entry['direction'], 'shapes': [tuple(box) for box in entry['shapes']]}
                     for name, entry in data['pins'].items()}

    def via_cut(self, name):
        cuts = {box[0] for box in self.vias[name] if self.kinds[box[0]] == 'CUT'}
        if len(cuts) != 1:
            raise EcoError(f'via {name} has no single cut layer')
        return cuts.pop()

    def via_between(self, metal):
        """The library via from the metal below to this one."""
        for name, boxes in self.vias.items():
            metals = {box[0] for box in boxes if self.kinds[box[0]] == 'ROUTING'}
            if len(metals) == 2 and metal in metals and len(boxes) == 3 and \
                    self.layers.index(metal) == max(self.layers.index(layer) for layer in metals):
                return name
        raise EcoError(f'no via reaches {metal} from below')

    def via_metals(self, name):
        metals = sorted({box[0] for box in self.vias[name] if self.kinds[box[0]] == 'ROUTING'},
                        key=self.layers.index)
        if len(metals) != 2:
            raise EcoError(f'via {name} does not join two metals')
        return metals


class Element:
    def __init__(self, kind, layer, shapes, length=0, ports=(), line=None):
        self.kind = kind        # wire, patch or via
        self.layer = layer      # metal of a wire or patch, cut of a via
        self.shapes = shapes    # (layer, x1, y1, x2, y2)
        self.length = length
        self.ports = ports      # (metal, x, y): wire ends and via centres
        self.line = line        # (metal, x1, y1, x2, y2): centre line of a wire


def point(tokens, index, previous):
    if tokens[index] != '(':
        raise EcoError('point expected')
    end = tokens.index(')', index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise EcoError(f'unparsed point ( {" ".join(values)} )')
    x = previous[0] if values[0] == '*' else int(values[0])
    y = previous[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


def statement_elements(statement, technology, rule_widths):
    """Shapes of one wiring statement: each segment extends half its width past its
    ends unless an extension is given, and each via and patch sits at the point
    before it."""
    tokens = statement.text.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    if layer not in technology.widths:
        raise EcoError(f'unknown layer in {statement.text}')
    index = 1
    taper = False
    if tokens[index] == 'TAPER':
        taper = True
        index += 1
    elif tokens[index] in ('TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL'):
        raise EcoError(f'unparsed wiring statement: {statement.text}')
    elements = []
    current, extension, index = point(tokens, index, None)
    while index < len(tokens):
        token = tokens[index]
        width = technology.widths[layer] if taper else rule_widths.get(layer, technology.widths[layer])
        if token == '(':
            following, next_extension, index = point(tokens, index, current)
            if following[0] != current[0] and following[1] != current[1]:
                raise EcoError(f'diagonal wire in {statement.text}')
            half = width // 2
            start = half if extension is None else extension
            end = half if next_extension is None else next_extension
            x1, x2 = sorted((current[0], following[0]))
            y1, y2 = sorted((current[1], following[1]))
            if x1 == x2:
                box = (layer, x1 - half, y1 - start, x2 + half, y2 + end)
            else:
                box = (layer, x1 - start, y1 - half, x2 + end, y2 + half)
            elements.append(Element('wire', layer, [box], x2 - x1 + y2 - y1,
                                    ports=[(layer,) + current, (layer,) + following],
                                    line=(layer, x1, y1, x2, y2)))
            current, extension = following, next_extension
        elif token == 'RECT':
            values = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != '(' or tokens[index + 6] != ')':
                raise EcoError(f'unparsed patch in {statement.text}')
            box = (layer, current[0] + values[0], current[1] + values[1],
                   current[0] + values[2], current[1] + values[3])
            elements.append(Element('patch', layer, [box]))
            index += 7
        elif token in technology.vias:
            if index + 1 < len(tokens) and tokens[index + 1] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                raise EcoError(f'rotated via in {statement.text}')
            shapes = [(box[0], current[0] + box[1], current[1] + box[2], current[0] + box[3],
                       current[1] + box[4]) for box in technology.vias[token]]
            bottom, top = technology.via_metals(token)
            elements.append(Element('via', technology.via_cut(token), shapes,
                                    ports=[(bottom,) + current, (top,) + current]))
            layer = top if layer == bottom else bottom
            index += 1
        else:
            raise EcoError(f'unparsed token {token} in {statement.text}')
    if not elements:
        raise EcoError(f'wiring statement without shape: {statement.text}')
    return elements


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


class ShapeIndex:
    """Shapes by layer in coarse bins, for the touch tests of one net."""

    def __init__(self, step=2000):
        self.step = step
        self.bins = defaultdict(list)

    def cells(self, box):
        for column in range(box[1] // self.step, box[3] // self.step + 1):
            for row in range(box[2] // self.step, box[4] // self.step + 1):
                yield (box[0], column, row)

    def add(self, box, owner):
        for cell in self.cells(box):
            self.bins[cell].append((box, owner))

    def owners(self, box):
        found = set()
        for cell in self.cells(box):
            for other, owner in self.bins[cell]:
                if touches(box, other):
                    found.add(owner)
        return found


class NetShapes:
    """Wiring statements and pins of one net, with the statements that join each
    other and those that join each pin. As in the router's own wiring check, a
    join is made at a point: a wire end or via centre that lies on another wire's
    centre line, on another via centre, or inside a pin shape on its layer. Shapes
    that merely overlap are not joined. Patches join nothing."""

    def __init__(self, net_name, statements, pins, technology, rule_widths):
        self.statements = statements
        self.pins = pins
        self.shapes = []
        for statement in statements:
            if statement.elements is None:
                statement.elements = statement_elements(statement, technology, rule_widths)
            self.shapes.append([box for element in statement.elements for box in element.shapes])
        index = ShapeIndex()
        for number, statement in enumerate(statements):
            for element in statement.elements:
                for port in element.ports:
                    index.add(port + port[1:], ('port', number))
                if element.line:
                    index.add(element.line, ('line', number))
        for pin in pins:
            if pin not in technology.pins:
                raise EcoError(f'{net_name}: no shapes known for pin {pin}')
            for box in technology.pins[pin]['shapes']:
                index.add(tuple(box), ('pin', pin))
        self.neighbours = [set() for _ in statements]
        self.pin_statements = defaultdict(set)
        self.dead_ends = []
        for number, statement in enumerate(statements):
            for element in statement.elements:
                for port in element.ports:
                    joined = False
                    for kind, owner in index.owners(port + port[1:]):
                        if kind == 'pin':
                            self.pin_statements[owner].add(number)
                            joined = True
                        elif owner != number:
                            self.neighbours[number].add(owner)
                            self.neighbours[owner].add(number)
                            joined = True
                    if not joined and not self.joined_inside(statement, element, port):
                        self.dead_ends.append((number, port))
                if element.line:
                    for kind, owner in index.owners(element.line):
                        if kind == 'pin':
                            self.pin_statements[owner].add(number)
        # Patches lie on the metal that they fill out, found by overlap.
        metal = ShapeIndex()
        for number, boxes in enumerate(self.shapes):
            if not self.is_patch(number):
                for box in boxes:
                    metal.add(box, number)
        self.patch_touches = {number: set().union(*(metal.owners(box) for box in boxes))
                              for number, boxes in enumerate(self.shapes) if self.is_patch(number)}

    @staticmethod
    def joined_inside(statement, element, port):
        """A port that meets another element of its own statement, such as the
        next segment of a path."""
        for other in statement.elements:
            if other is element:
                continue
            if port in other.ports:
                return True
            if other.line and touches(other.line, port + port[1:]):
                return True
        return False

    def is_patch(self, number):
        return all(element.kind == 'patch' for element in self.statements[number].elements)

    def components(self):
        """Groups of statements and pins joined by metal, as lists of pins and of
        statement numbers."""
        parent = list(range(len(self.statements)))
        pin_number = {pin: len(parent) + index for index, pin in enumerate(self.pins)}
        parent += list(pin_number.values())

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for number, others in enumerate(self.neighbours):
            for other in others:
                parent[root(number)] = root(other)
        for pin, numbers in self.pin_statements.items():
            for number in numbers:
                parent[root(pin_number[pin])] = root(number)
        groups = defaultdict(lambda: ([], []))
        for pin, item in pin_number.items():
            groups[root(item)][0].append(pin)
        for number in range(len(self.statements)):
            if not self.is_patch(number):
                groups[root(number)][1].append(number)
        return list(groups.values())


def wiring_faults(net_name, shapes):
    """Dead ends and overlaps by metal alone, as the router's own wiring check
    reads them: a wire end or via side that meets nothing of the net, and two
    segments of the net that run along each other on one layer."""
    faults = [f'{net_name}: dead end on {port[0]} at ({port[1]}, {port[2]})' for number, port in shapes.dead_ends]
    lines = defaultdict(list)
    for statement in shapes.statements:
        for element in statement.elements:
            if element.line:
                layer, x1, y1, x2, y2 = element.line
                width = element.shapes[0][4] - element.shapes[0][2] if y1 == y2 else \
                    element.shapes[0][3] - element.shapes[0][1]
                if y1 == y2 and x1 != x2:
                    lines[(layer, 'x', y1, width)].append((x1, x2))
                elif x1 == x2 and y1 != y2:
                    lines[(layer, 'y', x1, width)].append((y1, y2))
    for (layer, axis, across, width), spans in lines.items():
        spans.sort()
        for (low, high), (next_low, next_high) in zip(spans, spans[1:]):
            if next_low < high:
                where = (next_low, across) if axis == 'x' else (across, next_low)
                faults.append(f'{net_name}: wires overlap on {layer} at {where}')
    return faults


def statement_layers(statement, technology):
    return Counter(element.layer for element in statement.elements)


def wire_length(statements):
    return sum(element.length for statement in statements for element in statement.elements)


# CHANGE

def read_change(path, layout):
    with open(path) as source:
        change = json.load(source)
    # Other keys, such as the mapper's level and gate list, are records only.
    if 'connections' not in change or 'new_nets' not in change:
        raise EcoError(f'{path}: new_nets or connections missing')
    new_nets = list(change['new_nets'])
    connections = []
    for entry in change['connections']:
        if set(entry) != {'inst', 'pin', 'from', 'to'}:
            raise EcoError(f'{path}: connection without inst, pin, from and to: {entry}')
        connections.append({'pin': f'{def_name(entry["inst"], layout.components)} {entry["pin"]}',
                            'from': def_name(entry['from'], layout.nets),
                            'to': def_name(entry['to'], layout.nets)})
    return new_nets, connections


def apply_change(layout, new_nets, connections):
    """Pin lists after the change, with the pins that each net loses and gains.
    Refuses a change that does not fit the layout."""
    faults = []
    owner = {}
    for name in layout.order:
        for pin in layout.nets[name].pins:
            owner[pin] = name
    for name in new_nets:
        if name in layout.nets:
            faults.append(f'new net {name} exists already')
    if len(set(new_nets)) != len(new_nets):
        faults.append('a new net is named twice')
    pins = {name: list(layout.nets[name].pins) for name in layout.order}
    pins.update({name: [] for name in new_nets})
    lost = defaultdict(list)
    gained = defaultdict(list)
    moved = set()
    for entry in connections:
        pin, source, target = entry['pin'], entry['from'], entry['to']
        instance, terminal = pin.split(' ', 1)
        if instance not in layout.components:
            faults.append(f'{instance} is not a component of the layout')
            continue
        if pin in moved:
            faults.append(f'{pin} is moved twice')
            continue
        moved.add(pin)
        if owner.get(pin, '') != source:
            where = owner.get(pin) or 'no net'
            faults.append(f'{instance}/{terminal} is on {where}, not on {source or "no net"}')
            continue
        if target and target not in pins:
            faults.append(f'{instance}/{terminal}: net {target} is neither in the layout nor new')
            continue
        if source == target:
            faults.append(f'{instance}/{terminal} moves from {source} to itself')
            continue
        if source:
            pins[source].remove(pin)
            lost[source].append(pin)
        if target:
            pins[target].append(pin)
            gained[target].append(pin)
    for name in new_nets:
        if not gained[name]:
            faults.append(f'new net {name} gets no pin')
    if faults:
        raise EcoError('change refused:\n  ' + '\n  '.join(faults))
    return pins, lost, gained


def check_drivers(names, pins, technology):
    faults = []
    for name in names:
        missing = [pin for pin in pins[name] if pin not in technology.pins]
        if missing:
            faults.append(f'{name}: no shapes known for {" ".join(missing)}')
            continue
        directions = Counter(technology.pins[pin]['direction'] for pin in pins[name])
        if pins[name] and directions['OUTPUT'] + directions['INOUT'] != 1:
            faults.append(f'{name} has {directions["OUTPUT"] + directions["INOUT"]} drivers')
    return faults


# PRUNE

def prune(net_name, statements, kept_pins, lost_pins, technology, rule_widths, layers):
    """Takes out the statements that served the lost pins alone. Starting at each
    lost pin, a statement goes if the kept pins and the statements outside the
    allowed layers (stubs) stay joined as before and no wire is left without them.
    A statement on a kept pin stays. Patches go with the last statement that they
    lie on."""
    shapes = NetShapes(net_name, statements, kept_pins + lost_pins, technology, rule_widths)
    for pin in lost_pins:
        if statements and not shapes.pin_statements[pin]:
            raise EcoError(f'{net_name}: no wiring touches the lost pin {pin}')
    stubs = {number for number, statement in enumerate(statements)
             if not set(statement_layers(statement, technology)) <= set(layers)}
    if len(kept_pins) <= 1 and not stubs:
        # One pin left needs no wire at all.
        return set(range(len(statements))), stubs

    wires = [number for number in range(len(statements)) if not shapes.is_patch(number)]
    terminals = [('pin', pin) for pin in kept_pins] + [('statement', number) for number in sorted(stubs)
                                                        if number in wires]

    def groups(without):
        parent = {number: number for number in wires if number not in without}
        parent.update({pin: pin for pin in kept_pins})

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for number in list(parent):
            if isinstance(number, int):
                for other in shapes.neighbours[number]:
                    if other in parent:
                        parent[root(number)] = root(other)
        for pin in kept_pins:
            for number in shapes.pin_statements[pin]:
                if number in parent:
                    parent[root(pin)] = root(number)
        joined = {root(item) for kind, item in terminals}
        floating = {root(number) for number in parent if isinstance(number, int)} - joined
        return len(joined), len(floating)

    baseline = groups(set())
    anchored = set(stubs)
    for pin in kept_pins:
        anchored |= shapes.pin_statements[pin]
    frontier = set()
    for pin in lost_pins:
        frontier |= shapes.pin_statements[pin]
    removed = set()
    changed = True
    while changed:
        changed = False
        for number in sorted(frontier - removed):
            if number in anchored or shapes.is_patch(number):
                continue
            if groups(removed | {number}) == baseline:
                removed.add(number)
                frontier |= shapes.neighbours[number]
                changed = True
    # A stub via left with no wire on an allowed metal falls short of the minimum
    # area there, so the segment that it sat on stays, with a dead end.
    for number in sorted(stubs):
        for element in statements[number].elements:
            if element.kind != 'via':
                continue
            for box in element.shapes:
                if box[0] not in layers:
                    continue
                touching = [other for other in shapes.neighbours[number]
                            if any(touches(box, shape) for shape in shapes.shapes[other])]
                if touching and all(other in removed for other in touching):
                    segments = [other for other in touching
                                if all(item.kind == 'wire' for item in statements[other].elements)]
                    removed -= set(segments[:1])
    for number, touched in shapes.patch_touches.items():
        if number not in stubs and touched and touched <= removed:
            removed.add(number)
    return removed, stubs


def allowed_layers(technology, metals):
    """The metals given and the cuts that join them, with the cut below the lowest,
    which reaches the cell pins."""
    for metal in metals:
        if technology.kinds.get(metal) != 'ROUTING':
            raise EcoError(f'{metal} is not a routing layer')
    allowed = set(metals)
    levels = [technology.layers.index(metal) for metal in metals]
    if levels != sorted(levels) or len(metals) > 1 and max(levels) - min(levels) != 2 * (len(metals) - 1):
        raise EcoError('the routing layers must be given from bottom to top without a gap')
    for level in range(min(levels) - 1, max(levels)):
        if technology.kinds[technology.layers[level]] == 'CUT':
            allowed.add(technology.layers[level])
    return sorted(allowed, key=technology.layers.index)


def box_distance(first, second):
    return (max(first[1] - second[3], second[1] - first[3], 0)
            + max(first[2] - second[4], second[2] - first[4], 0))


def nearest_wire(statements, new_pins, technology, rule_widths, metals, reach=90, count=1):
    """The piece of the net's old wire, on the allowed metals, that lies nearest to
    the new pins: the nearest segment cut to the given reach on either side of the
    point nearest to them. The router joins a long pin at its end, so the piece is
    kept short, but a piece shorter than the reach comes last: one of 36 nm under
    another net's M3 left a short that the router could not mend. Several pieces
    at once made the route worse (20 violations against 1)."""
    boxes = [box for pin in new_pins for box in technology.pins[pin]['shapes']]
    candidates = []
    for statement in statements:
        if statement.elements is None:
            statement.elements = statement_elements(statement, technology, rule_widths)
        for element in statement.elements:
            if element.kind != 'wire' or element.layer not in metals:
                continue
            wire = element.shapes[0]
            layer, x1, y1, x2, y2 = wire
            distance, box = min((box_distance(wire, box), box) for box in boxes)
            if x2 - x1 >= y2 - y1:
                x = min(max((box[1] + box[3]) // 2, x1), x2)
                piece = [layer, max(x1, x - reach), y1, min(x2, x + reach), y2]
                length = piece[3] - piece[1]
            else:
                y = min(max((box[2] + box[4]) // 2, y1), y2)
                piece = [layer, x1, max(y1, y - reach), x2, min(y2, y + reach)]
                length = piece[4] - piece[2]
            candidates.append((length < reach, distance, piece))
    if not candidates:
        return None
    pieces = []
    for _, _, piece in sorted(candidates):
        if piece not in pieces:
            pieces.append(piece)
    return pieces[:count]


def dead_end_wire(net_name, statements, old_pins, new_pins, technology, rule_widths, metals, reach=90):
    """Where pruning left a wire with a dead end on an allowed metal, because the
    wire rises to a layer that must not change, the branch to the new pins joins at
    that end: the old driver's cut-off branch is taken over by the new one."""
    shapes = NetShapes(net_name, statements, old_pins, technology, rule_widths)
    boxes = [box for pin in new_pins for box in technology.pins[pin]['shapes']]
    best = None
    for number, port in shapes.dead_ends:
        layer, x, y = port
        if layer not in metals:
            continue
        for element in statements[number].elements:
            if element.kind != 'wire' or element.layer != layer:
                continue
            wire = element.shapes[0]
            if not (wire[1] <= x <= wire[3] and wire[2] <= y <= wire[4]):
                continue
            distance = min(box_distance(wire, box) for box in boxes)
            if best is None or (distance, wire, x, y) < best:
                best = (distance, wire, x, y)
    if best is None:
        return None
    distance, (layer, x1, y1, x2, y2), x, y = best
    if x2 - x1 >= y2 - y1:
        return [[layer, max(x1, x - reach), y1, min(x2, x + reach), y2]]
    return [[layer, x1, max(y1, y - reach), x2, min(y2, y + reach)]]


def sealed_pins(layout, wiring, pins_by_net, technology, metal, spacing):
    """New pins that the router cannot reach: no track of the lowest allowed metal
    that crosses the pin leaves room for a via landing between the wires of other
    nets. The router stops on such a pin, so it is left open and reported."""
    wanted = {pin: net for net, pins in pins_by_net.items() for pin in pins}
    boxes = {pin: [box for box in technology.pins[pin]['shapes'] if box[0] != metal
                   and technology.kinds[box[0]] == 'ROUTING'] for pin in wanted}
    index = ShapeIndex()
    for pin, pin_boxes in boxes.items():
        for box in pin_boxes:
            index.add((metal, box[1] - 200, box[2], box[3] + 200, box[4]), pin)
    covers = defaultdict(list)
    for name in layout.order:
        net = layout.nets[name]
        for statement in wiring.get(name, net.statements):
            if metal not in statement.text:
                continue
            for element in statement_elements(statement, technology, layout.rules.get(net.rule, {})):
                for box in element.shapes:
                    if box[0] == metal:
                        for pin in index.owners(box):
                            if wanted[pin] != name:
                                covers[pin].append(box)
    tracks = layout.tracks(metal)
    half = technology.widths[metal] // 2
    landing = max(box[3] for box in technology.vias[technology.via_between(metal)] if box[0] == metal)
    sealed = {}
    for pin, pin_boxes in boxes.items():
        crossings = [(box, track) for box in pin_boxes for track in tracks
                     if box[2] + half <= track <= box[4] - half]
        if not crossings:
            continue
        reachable = False
        for box, track in crossings:
            taken = sorted((cover[1] - spacing - landing, cover[3] + spacing + landing)
                           for cover in covers[pin] if cover[2] < track < cover[4])
            x = box[1] + half
            for low, high in taken:
                if low < x < high:
                    x = high
            if x <= box[3] - half:
                reachable = True
                break
        if not reachable:
            sealed[pin] = sorted({track for box, track in crossings})
    return sealed


# STEPS

def validate(arguments):
    layout = DefFile(arguments.definition)
    new_nets, connections = read_change(arguments.change, layout)
    pins, lost, gained = apply_change(layout, new_nets, connections)
    print(f'metal eco: change fits: {len(connections)} pins moved, {len(new_nets)} new nets, '
          f'{len(set(lost) - set(new_nets))} nets lose pins, '
          f'{len(set(gained) - set(new_nets))} existing nets gain pins')
    return layout, new_nets, connections, pins, lost, gained


def patch(arguments):
    layout, new_nets, connections, pins, lost, gained = validate(arguments)
    technology = Technology(arguments.pins)
    metals = arguments.layers.split()
    layers = allowed_layers(technology, metals)
    faults = check_drivers(sorted(set(lost) | set(gained)), pins, technology)
    if faults:
        raise EcoError('change refused:\n  ' + '\n  '.join(faults))

    entries = {name: layout.nets[name].text() for name in layout.order}
    record = {'layers': layers, 'new_nets': new_nets, 'pruned': {}, 'stubs': {}, 'branches': {},
              'routed_whole': [], 'removed': {}}
    route_nets = {}
    wiring = {}
    for name in sorted(set(lost) | set(gained)):
        net = layout.nets.get(name)
        statements = list(net.statements) if net else []
        widths = layout.rules.get(net.rule, {}) if net else {}
        if lost.get(name):
            kept = [pin for pin in net.pins if pin not in lost[name]]
            removed, stubs = prune(name, statements, kept, lost[name], technology, widths, layers)
            record['removed'][name] = [statements[number].text for number in sorted(removed)]
            record['pruned'][name] = len(removed)
            if stubs:
                record['stubs'][name] = [statements[number].text for number in sorted(stubs)]
            statements = [statement for number, statement in enumerate(statements) if number not in removed]
            # A net that only loses pins and lies wholly on the allowed layers is
            # routed again whole, so the router may move it out of the way: held as
            # pruned, a tie net next to a new branch left two end-of-line markers.
            whole = statements and all(set(statement_layers(statement, technology)) <= set(layers)
                                       for statement in statements)
            if not gained.get(name) and whole and len(pins[name]) > 1:
                record['removed'][name] = [statement.text for statement in net.statements]
                record['pruned'][name] = len(net.statements)
                statements = []
                route_nets[name] = {'pins': list(pins[name]), 'attach': []}
                record['routed_whole'].append(name)
        if gained.get(name):
            old_pins = [pin for pin in pins[name] if pin not in gained[name]]
            attach = None
            if lost.get(name) and statements:
                attach = dead_end_wire(name, statements, old_pins, gained[name], technology, widths, metals)
            if attach is None:
                attach = nearest_wire(statements, gained[name], technology, widths, metals)
            if attach and old_pins:
                route_nets[name] = {'pins': list(gained[name]), 'attach': list(attach)}
                record['branches'][name] = {'attach': list(attach), 'pins': gained[name]}
            else:
                # The net has no old wire on the allowed metals to join, so the
                # router draws it whole, over what is left of the old wiring.
                route_nets[name] = {'pins': list(pins[name]), 'attach': []}
                record['routed_whole'].append(name)
        wiring[name] = statements
        properties = net.properties if net else '+ USE SIGNAL'
        entries[name] = net_entry(name, pins[name], properties, [statement.text for statement in statements])

    # Pins that no track reaches are left out of the route and reported.
    new_pins = {name: gained[name] for name in route_nets}
    record['sealed'] = {}
    for pin, tracks in sealed_pins(layout, wiring, new_pins, technology, metals[0], arguments.spacing).items():
        for name in route_nets:
            if pin in route_nets[name]['pins']:
                route_nets[name]['pins'].remove(pin)
                record['sealed'][pin] = {'net': name, 'tracks': tracks}
    for name, entry in list(route_nets.items()):
        if len(entry['pins']) + bool(entry['attach']) < 2:
            del route_nets[name]
            record['branches'].pop(name, None)
            if name in record['routed_whole']:
                record['routed_whole'].remove(name)

    order = layout.order + new_nets
    layout.write(f'{arguments.out}/patched.def', entries, order)
    with open(f'{arguments.out}/route_nets.tcl', 'w') as out:
        out.write('set route_nets {\n')
        for name, entry in route_nets.items():
            pins_text = ' '.join('{' + pin + '}' for pin in entry['pins'])
            attach_text = ' '.join('{' + ' '.join(str(value) for value in box) + '}' for box in entry['attach'])
            out.write(f'  {{{name}}} {{pins {{{pins_text}}} attach {{{attach_text}}}}}\n')
        out.write('}\n')
    with open(f'{arguments.out}/patch.json', 'w') as out:
        json.dump(record, out, indent=1)
    print(f'metal eco: {len(record["pruned"])} nets pruned by {sum(record["pruned"].values())} statements, '
          f'{len(record["branches"])} nets to get branches, {len(record["routed_whole"])} nets routed whole')
    for pin, entry in record['sealed'].items():
        print(f'metal eco: {pin} of {entry["net"]} is left open: {metals[0]} tracks at '
              f'{" ".join(str(track) for track in entry["tracks"])} leave no room for a via')


def old_metal(statements, technology, rule_widths):
    boxes = defaultdict(list)
    for statement in statements:
        for element in statement_elements(statement, technology, rule_widths):
            if element.kind != 'via':
                boxes[element.layer] += element.shapes
    return boxes


def trim(statement, old_boxes, technology, rule_widths):
    """A new statement less the part that lies on the net's old wire. The router
    draws over the old segment that it joins, and a wire that runs along another of
    its own net reads as an overlap fault, so the covered part is cut off. A patch
    inside old metal goes."""
    elements = statement_elements(statement, technology, rule_widths)
    if len(elements) != 1 or elements[0].kind == 'via':
        return statement.text
    element = elements[0]
    old_boxes = old_boxes[element.layer]
    box = element.shapes[0]
    if element.kind == 'patch':
        inside = any(other[1] <= box[1] and other[2] <= box[2] and box[3] <= other[3] and box[4] <= other[4]
                     for other in old_boxes)
        return None if inside else statement.text
    tokens = statement.text.replace('(', ' ( ').replace(')', ' ) ').split()
    if len(tokens) != 9 or tokens[1] != '(' or tokens[5] != '(':
        return statement.text
    first, extension, index = point(tokens, 1, None)
    second, extension, index = point(tokens, index, first)
    axis = 0 if first[1] == second[1] else 1
    low, high = sorted((first[axis], second[axis]))
    across = first[1 - axis]
    for other in old_boxes:
        # Old segments on the same centre line with the same width only.
        if (other[2 - axis] + other[4 - axis]) // 2 != across or \
                other[4 - axis] - other[2 - axis] != box[4 - axis] - box[2 - axis]:
            continue
        half = (other[4 - axis] - other[2 - axis]) // 2
        start, end = other[1 + axis] + half, other[3 + axis] - half
        if start <= low and high <= end:
            return None
        if start <= low < end < high:
            low = end
        elif low < start < high <= end:
            high = start
    if low == high:
        return None
    if axis == 0:
        return f'{element.layer} ( {low} {across} ) ( {high} * )'
    return f'{element.layer} ( {across} {low} ) ( * {high} )'


def splice(arguments):
    patched = DefFile(f'{arguments.out}/patched.def')
    technology = Technology(f'{arguments.out}/pins.json')
    routed = DefFile(f'{arguments.out}/routed.def')
    with open(f'{arguments.out}/patch.json') as source:
        record = json.load(source)
    entries = {name: patched.nets[name].text() for name in patched.order}
    added = {}
    for name in list(record['branches']) + record['routed_whole']:
        if name not in routed.nets or not routed.nets[name].statements:
            raise EcoError(f'{name} came out of the router without wire')
        net = patched.nets[name]
        old = [statement.text for statement in net.statements]
        present = Counter(old)
        widths = patched.rules.get(net.rule, {})
        old_boxes = old_metal(net.statements, technology, widths)
        new = []
        for statement in routed.nets[name].statements:
            if present[statement.text]:
                present[statement.text] -= 1
                continue
            text = trim(statement, old_boxes, technology, widths)
            if text:
                new.append(text)
        added[name] = len(new)
        entries[name] = net_entry(name, net.pins, net.properties, old + new)
    patched.write(f'{arguments.out}/final.def', entries, patched.order)
    record['added'] = added
    with open(f'{arguments.out}/patch.json', 'w') as out:
        json.dump(record, out, indent=1)
    print(f'metal eco: {sum(added.values())} statements spliced into {len(added)} nets')


# CHECK

def check(arguments):
    base = DefFile(arguments.definition)
    new_nets, connections = read_change(arguments.change, base)
    pins, lost, gained = apply_change(base, new_nets, connections)
    technology = Technology(arguments.pins)
    layers = allowed_layers(technology, arguments.layers.split())
    final = DefFile(arguments.result)
    faults = []
    changed = set(lost) | set(gained)

    # Untouched nets and everything outside NETS
    if final.outside_text() != base.outside_text():
        faults.append('the layout outside NETS differs from the base')
    untouched_differ = [name for name in base.order
                        if name not in changed and (name not in final.nets
                                                    or final.nets[name].text() != base.nets[name].text())]
    if untouched_differ:
        faults.append(f'{len(untouched_differ)} untouched nets differ from the base, first {untouched_differ[0]}')
    extra = set(final.nets) - set(base.nets) - set(new_nets)
    if extra:
        faults.append(f'nets that the change does not name: {sorted(extra)[:5]}')

    # Connections and wiring of the changed nets
    record_whole = set()
    if arguments.record:
        with open(arguments.record) as source:
            record_whole = set(json.load(source).get('routed_whole', []))
    rows = []
    layer_counts = defaultdict(lambda: [0, 0])
    masks = set()
    for name in sorted(changed):
        if name not in final.nets:
            faults.append(f'{name} is missing')
            continue
        net = final.nets[name]
        if Counter(net.pins) != Counter(pins[name]):
            faults.append(f'{name}: pins differ from the change')
        widths = final.rules.get(net.rule, {})
        before_statements = base.nets[name].statements if name in base.nets else []
        for statement in before_statements + net.statements:
            statement.elements = statement_elements(statement, technology, widths)
        before = Counter(statement.text for statement in before_statements)
        after = Counter(statement.text for statement in net.statements)
        statements = {statement.text: statement for statement in before_statements + net.statements}
        for text, count in (after - before).items():
            for element in statements[text].elements:
                layer_counts[element.layer][0] += count
                masks |= {box[0] for box in element.shapes}
                if element.layer not in layers:
                    faults.append(f'{name}: shape added on {element.layer}: {text}')
        for text, count in (before - after).items():
            for element in statements[text].elements:
                layer_counts[element.layer][1] += count
                masks |= {box[0] for box in element.shapes}
                if element.layer not in layers:
                    faults.append(f'{name}: shape removed on {element.layer}: {text}')
        if not gained.get(name) and after - before and name not in record_whole:
            faults.append(f'{name} only loses pins and has new wiring')
        shapes = NetShapes(name, net.statements, net.pins, technology, widths)
        groups = shapes.components()
        with_pins = [group for group in groups if group[0]]
        floating = [group for group in groups if not group[0]]
        if len(net.pins) > 1 and len(with_pins) > 1:
            apart = ', '.join(' '.join(sorted(group[0])[:3]) for group in with_pins[:4])
            faults.append(f'{name}: open, {len(with_pins)} groups of pins: {apart}')
        if floating:
            faults.append(f'{name}: {len(floating)} pieces of wire touch no pin')
        faults += wiring_faults(name, shapes)
        rows.append((name, net_kind(name, lost, gained, new_nets), len(net.pins),
                     wire_length(before_statements), wire_length(net.statements),
                     sum((before - after).values()), sum((after - before).values())))

    # Design rules
    drc = None
    try:
        with open(arguments.figures) as source:
            match = re.fullmatch(r'drc (\d+)\s*', source.read())
        if match:
            drc = int(match.group(1))
    except FileNotFoundError:
        pass
    if drc is None:
        faults.append(f'no DRC count in {arguments.figures}')
    elif drc:
        faults.append(f'{drc} DRC violations')

    record = {}
    if arguments.record:
        with open(arguments.record) as source:
            record = json.load(source)
    write_report(arguments.report, rows, layer_counts, masks, layers, drc, faults, technology, record)
    for fault in faults[:40]:
        print(f'metal eco: {fault}')
    if faults:
        print(f'metal eco: FAIL, {len(faults)} faults')
        return 1
    print(f'metal eco: PASS, {len(rows)} changed nets, untouched nets equal, DRC 0, no open')
    return 0


def net_kind(name, lost, gained, new_nets):
    if name in new_nets:
        return 'new'
    kinds = []
    if lost.get(name):
        kinds.append(f'loses {len(lost[name])}')
    if gained.get(name):
        kinds.append(f'gains {len(gained[name])}')
    return ', '.join(kinds)


def write_report(path, rows, layer_counts, masks, layers, drc, faults, technology, record):
    lines = ['Metal-only route', '================', '']
    lines.append(f'Allowed layers: {" ".join(layers)}. DRC violations: {drc}.')
    lines.append(f'Nets pruned: {sum(1 for row in rows if "loses" in row[1])}. '
                 f'Nets that gain pins: {sum(1 for row in rows if "gains" in row[1])}. '
                 f'New nets: {sum(1 for row in rows if row[1] == "new")}.')
    if record:
        new_nets = set(record['new_nets'])
        whole = [name for name in record['routed_whole'] if name not in new_nets]
        lines.append(f'Branches routed to old wire: {len(record["branches"])}. Existing nets routed whole, '
                     f'for want of old wire on the allowed metals: {len(whole)}. New nets routed: '
                     f'{len(set(record["routed_whole"]) & new_nets)}. Pins left open: {len(record["sealed"])}.')
    lines.append('')
    lines.append(f'{"layer":<8}{"added":>8}{"removed":>9}')
    for layer in sorted(layer_counts, key=technology.layers.index):
        added, removed = layer_counts[layer]
        lines.append(f'{layer:<8}{added:>8}{removed:>9}')
    lines.append('')
    lines.append('Masks with a changed shape: ' + (' '.join(sorted(masks, key=technology.layers.index)) or 'none'))
    lines.append('')
    lines.append(f'{"net":<40}{"change":<20}{"pins":>5}{"before um":>11}{"after um":>10}{"removed":>9}{"added":>7}')
    for name, kind, count, before, after, removed, added in rows:
        lines.append(f'{name:<40}{kind:<20}{count:>5}{before / 1000:>11.2f}{after / 1000:>10.2f}'
                     f'{removed:>9}{added:>7}')
    if record.get('sealed'):
        lines.append('')
        lines.append('Pins left open, with no room for a via on the tracks that cross them:')
        for pin, entry in sorted(record['sealed'].items()):
            lines.append(f'  {pin} of {entry["net"]}, tracks {" ".join(str(track) for track in entry["tracks"])}')
    if record.get('stubs'):
        lines.append('')
        lines.append('Wiring outside the allowed layers kept on nets that lost pins:')
        for name, texts in sorted(record['stubs'].items()):
            lines.append(f'  {name}: {len(texts)} statements')
    lines.append('')
    lines.append('Faults: ' + (str(len(faults)) if faults else 'none'))
    lines += [f'  {fault}' for fault in faults]
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    for name in ('validate', 'patch', 'check'):
        step = steps.add_parser(name)
        step.add_argument('--def', dest='definition', required=True)
        step.add_argument('--change', required=True)
        if name != 'validate':
            step.add_argument('--pins', required=True)
            step.add_argument('--layers', default='M2 M3')
    steps.choices['patch'].add_argument('--out', required=True)
    # Least distance from a new via landing to another net's wire on the same
    # track, in database units: the ASAP7 M2 end-of-line spacing.
    steps.choices['patch'].add_argument('--spacing', type=int, default=31)
    steps.choices['check'].add_argument('--result', required=True)
    steps.choices['check'].add_argument('--figures', required=True)
    steps.choices['check'].add_argument('--report', required=True)
    steps.choices['check'].add_argument('--record')
    step = steps.add_parser('splice')
    step.add_argument('--out', required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == 'validate':
            validate(arguments)
        elif arguments.step == 'patch':
            patch(arguments)
        elif arguments.step == 'splice':
            splice(arguments)
        else:
            return check(arguments)
    except EcoError as error:
        print(f'metal eco: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
