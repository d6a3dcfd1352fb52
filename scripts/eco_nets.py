"""Nets of a mapped netlist that carry named RTL signals, found by simulating both.

The RTL comes as a flattened gate-level JSON netlist with the named wires kept. Both
netlists are simulated over the same random register, macro and port values, with
patterns biased towards all-ones and all-zeros fields so that special operands occur,
and each named signal is matched to the nets with the same or the opposite values.
The matches are only candidates: the ECO that uses them is proved afterwards.
"""

import argparse
import gzip
import json
import random
import re
import sys

PATTERNS = 3 * 8192


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
                    functions.setdefault(base, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    code = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r"[^\w\s~&|^()]", code):
        raise ValueError(f'unparsed function: {text}')
    code = re.sub(r'\b([A-Za-z]\w*)\b', r'v["\1"]', code)
    return eval(f'lambda v, mask: ({code}) & mask')


# MAPPED NETLIST
def split_top(text, separator=','):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith('\\') else token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    inputs, instances = set(), []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ('wire', 'output', 'assign'):
            if keyword == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                instances.append(('assign', None, {'A': [net_name(right)], 'Y': [net_name(left)]}))
            continue
        if keyword == 'input':
            declaration = statement[len('input'):].strip()
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', declaration)
            for name in split_top(match.group(3) if match else declaration):
                name = net_name(name)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f'{name}[{bit}]')
                else:
                    inputs.add(name)
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'unparsed statement: {statement[:80]}')
        cell, name, pins_text = match.groups()
        pins = {}
        for pin in split_top(pins_text):
            pin_match = re.match(r'\.(\w+)\s*\((.*)\)\s*$', pin, re.S)
            if not pin_match:
                raise ValueError(f'unparsed pin: {pin[:80]}')
            value = pin_match.group(2).strip()
            if value.startswith('{'):
                pins[pin_match.group(1)] = [net_name(part) for part in split_top(value[1:-1])][::-1]
            elif value:
                pins[pin_match.group(1)] = [net_name(value)]
        instances.append((cell, net_name(name), pins))
    return inputs, instances


def register_name(instance):
    return re.sub(r'\$_[A-Z0-9_]+$', '', instance)


# Outputs of the cells without a Liberty function here: clock gates and macros
OUTPUT_PINS = {'GCLK', 'rdata_out'}


# RTL GATE NETLIST
GATES = {
    '$_AND_': lambda v, m: v['A'] & v['B'],
    '$_OR_': lambda v, m: v['A'] | v['B'],
    '$_XOR_': lambda v, m: v['A'] ^ v['B'],
    '$_XNOR_': lambda v, m: ~(v['A'] ^ v['B']) & m,
    '$_NAND_': lambda v, m: ~(v['A'] & v['B']) & m,
    '$_NOR_': lambda v, m: ~(v['A'] | v['B']) & m,
    '$_ANDNOT_': lambda v, m: v['A'] & ~v['B'] & m,
    '$_ORNOT_': lambda v, m: (v['A'] | ~v['B']) & m,
    '$_NOT_': lambda v, m: ~v['A'] & m,
    '$_BUF_': lambda v, m: v['A'],
    '$_MUX_': lambda v, m: (v['B'] & v['S']) | (v['A'] & ~v['S'] & m),
}


class Circuit:
    def __init__(self):
        self.driver = {}      # net -> (function, {pin: net})
        self.leaves = {}      # net -> (leaf name, inverted)
        self.constants = {}

    def value(self, net, values, mask):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in self.constants:
                values[top] = mask if self.constants[top] else 0
                stack.pop()
                continue
            if top not in self.driver:
                raise KeyError(top)
            function, pins = self.driver[top]
            missing = [pin_net for pin_net in pins.values() if pin_net not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function({pin: values[pin_net] for pin, pin_net in pins.items()}, mask)
            stack.pop()
        return values[net]


def bit_index(entry, index):
    offset = entry.get('offset', 0)
    if entry.get('upto', 0):
        return offset + len(entry['bits']) - 1 - index
    return offset + index


def rtl_circuit(path, top):
    module = json.load(open(path))['modules'][top]
    circuit = Circuit()
    bit_names = {}
    for name, entry in module['netnames'].items():
        width = len(entry['bits'])
        offset = entry.get('offset', 0)
        for index, bit in enumerate(entry['bits']):
            if isinstance(bit, str):
                continue
            label = name if width == 1 else f'{name}[{bit_index(entry, index)}]'
            if bit not in bit_names or (entry.get('hide_name', 0) == 0 and bit_names[bit][1]):
                bit_names[bit] = (label, entry.get('hide_name', 0))
    named = {bit: label for bit, (label, hidden) in bit_names.items()}
    circuit.labels = {}
    for name, entry in module['netnames'].items():
        width = len(entry['bits'])
        offset = entry.get('offset', 0)
        for index, bit in enumerate(entry['bits']):
            if not isinstance(bit, str):
                circuit.labels[name if width == 1 else f'{name}[{bit_index(entry, index)}]'] = bit
    for name, entry in module['ports'].items():
        if entry['direction'] == 'input':
            for bit in entry['bits']:
                if not isinstance(bit, str):
                    circuit.leaves[bit] = (named[bit], False)
    for name, cell in module['cells'].items():
        kind = cell['type']
        connections = cell['connections']
        if kind in GATES:
            output = connections['Y'][0]
            pins = {}
            for pin, bits in connections.items():
                if pin == 'Y':
                    continue
                bit = bits[0]
                if isinstance(bit, str):
                    circuit.constants[f'const{bit}'] = bit == '1'
                    bit = f'const{bit}'
                pins[pin] = bit
            circuit.driver[output] = (GATES[kind], pins)
        elif kind.startswith('$_DFF') or kind.startswith('$_SDFF'):
            bit = connections['Q'][0]
            circuit.leaves[bit] = (named[bit], False)
        elif kind.startswith('$'):
            continue
        else:
            for pin, bits in connections.items():
                if cell['port_directions'].get(pin) == 'output':
                    instance = name[1:] if name.startswith('\\') else name
                    for index, bit in enumerate(bits):
                        circuit.leaves[bit] = (f'{instance}/{pin}[{index}]', False)
    return circuit, named


def netlist_circuit(path, functions):
    inputs, instances = read_netlist(path)
    circuit = Circuit()
    for net in inputs:
        circuit.leaves[net] = (net, False)
    compiled = {}
    for cell, name, pins in instances:
        if cell == 'assign':
            circuit.driver[pins['Y'][0]] = (GATES['$_BUF_'], {'A': pins['A'][0]})
            continue
        base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
        if base.startswith('SDFH') or base.startswith('DFF'):
            # A spare flop's output is open.
            output = 'QN' if 'QN' in pins else 'Q'
            if output in pins:
                circuit.leaves[pins[output][0]] = (register_name(name), output == 'QN')
            continue
        if base.startswith('TIEHI') or base.startswith('TIELO'):
            for net in pins.values():
                circuit.constants[net[0]] = base.startswith('TIEHI')
            continue
        if base in functions:
            table = functions[base]
            for pin, text in table.items():
                if pin not in pins:
                    continue
                key = (base, pin)
                if key not in compiled:
                    compiled[key] = compile_function(text)
                inputs_of = {input_pin: nets[0] for input_pin, nets in pins.items() if input_pin not in table}
                circuit.driver[pins[pin][0]] = (compiled[key], inputs_of)
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for index, net in enumerate(nets):
                circuit.leaves.setdefault(net, (f'{name}/{pin}[{index}]', False))
    for net in list(circuit.leaves):
        if net in circuit.driver:
            del circuit.driver[net]
    return circuit, instances


# STIMULUS
def biased_word(generator, depths, name='', count=96):
    # Segments of patterns are biased towards ones or zeros, so that fields of all
    # ones (NaN and infinity exponents) and all zeros occur. In the first third every
    # leaf has the segment's bias, in the second a bias that steps at a bit position
    # of a 16- or 32-bit field (an exponent of ones over a mantissa of zeros, say), and
    # in the last each leaf draws its own.
    word = 0
    width = PATTERNS // count
    shared = random.Random(0)
    match = re.search(r'\[(\d+)\]$', name)
    index_in_word = int(match.group(1)) if match else 0
    for index in range(count):
        depth = shared.choice(depths)
        field = shared.choice((16, 32))
        cut = shared.randrange(field)
        upward = shared.random() < 0.5
        strength = shared.choice((3, 5, 8))
        if count // 3 <= index < 2 * count // 3:
            above = (index_in_word % field) >= cut
            depth = -strength if above == upward else strength
        elif index >= 2 * count // 3:
            depth = generator.choice(depths)
        bits = generator.getrandbits(width)
        for _ in range(abs(depth)):
            extra = generator.getrandbits(width)
            bits = bits & extra if depth > 0 else bits | extra
        word |= bits << (index * width)
    return word


# MAXIMUMNUMBER PATCH
# For each adder the max pick becomes nan_b | (!nan_a & pick), and the NaN flag of a
# max becomes nan_a & nan_b. New gates take the root net of each (the one that no
# inverter of the other drives) and its sinks move to the new net. Only sinks whose
# fan-out ends at the adder's own special value register move.
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}


def fanout_registers(net, sinks, instance_pins, limit=20000):
    seen, registers, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        for cell, name, pin in sinks.get(current, []):
            base = re.sub(r'_ASAP7_75t_\w+$', '', cell)
            if base.startswith('SDFH') or base.startswith('DFF') or base.startswith('ICG') or cell.startswith('fake'):
                registers.add(register_name(name) if base.startswith(('SDFH', 'DFF')) else name)
                continue
            for out_pin, nets in instance_pins[name].items():
                if out_pin in OUTPUTS:
                    for out in nets:
                        if out not in seen:
                            seen.add(out)
                            stack.append(out)
        if len(seen) > limit:
            break
    return registers


def plan_maxnum(matches, instances, adders, lanes, prefix):
    drivers, sinks, instance_pins = {}, {}, {}
    for cell, name, pins in instances:
        instance_pins[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = (cell, name, pin)
                else:
                    sinks.setdefault(net, []).append((cell, name, pin))

    cone_sizes = {}

    def cone_size(net, limit=4000):
        # Cells in the fan-in cone: of nets with equal values, the smallest cone is
        # taken, since a larger one may differ where the simulation did not reach.
        if net not in cone_sizes:
            seen, stack = set(), [net]
            while stack and len(seen) < limit:
                current = stack.pop()
                if current not in drivers:
                    continue
                cell, name, pin = drivers[current]
                if name in seen or cell.startswith(('SDFH', 'DFF', 'ICG', 'fake')):
                    continue
                seen.add(name)
                stack.extend(nets[0] for input_pin, nets in instance_pins[name].items() if input_pin not in OUTPUTS)
            cone_sizes[net] = len(seen)
        return cone_sizes[net]

    def pick_net(signal, polarity):
        entry = matches[signal]
        nets = entry['same'] if polarity else entry['opposite']
        return min(nets, key=lambda net: (cone_size(net), net)) if nets else None

    def root(signal):
        entry = matches[signal]
        candidates = [(net, True) for net in entry['same']] + [(net, False) for net in entry['opposite']]
        names = {net for net, polarity in candidates}
        roots = []
        for net, polarity in candidates:
            cell, name, pin = drivers[net]
            inputs = [nets[0] for input_pin, nets in instance_pins[name].items() if input_pin not in OUTPUTS]
            if any(net_in in names for net_in in inputs):
                continue
            roots.append((net, polarity))
        if len(roots) != 1:
            raise SystemExit(f'FAIL {signal}: {len(roots)} root nets among {sorted(names)}')
        return roots[0]

    cells, rewires, notes = [], [], []
    owned = set()
    for adder in adders:
        tag = adder.replace('u_fp_unit.g_lane[', 'lane').replace('].u_lane.u_', '_')
        lane = adder.split('[')[1].split(']')[0]
        counter = [0]
        location = {}

        def net_of(signal, polarity):
            net = pick_net(signal, polarity)
            if net:
                return net
            other = pick_net(signal, not polarity)
            if not other:
                raise SystemExit(f'FAIL {signal}: no net')
            return gate('INVx1', {'A': other})

        def gate(master, inputs):
            counter[0] += 1
            name = f'{prefix}_{tag}_{counter[0]}'
            output = f'{name}_y'
            cells.append({'name': name, 'master': master, 'inputs': inputs, 'output': output, 'near': location['near']})
            return output

        # A NaN flag is an exponent of all ones (e) and a mantissa that is not zero (m).
        # Both terms are nets of the base, which its NaN and infinity flags share; the
        # mantissa terms come last, so the new gates take them as late as they can.
        location['near'] = drivers[pick_net(f'{adder}.exp_a&', True) or pick_net(f'{adder}.exp_a&', False)][1]
        ones_a = net_of(f'{adder}.exp_a&', True)
        some_a = net_of(f'{adder}.mant_a|', True)
        ones_b = net_of(f'{adder}.exp_b&', True)
        some_b = net_of(f'{adder}.mant_b|', True)
        op_max = f'u_fp_unit.lane_max[{lane}]'
        is_max = net_of(op_max, True)
        pick, pick_polarity = root(f'{adder}.max_pick_a')
        flag, flag_polarity = root(f'{adder}.nan_out')
        own = {f'{adder}.special_value_q[{bit}]' for bit in range(32)} | {f'{adder}.special_value_q'}
        location['near'] = drivers[flag][1]
        both_ones = gate('AND2x2', {'A': ones_a, 'B': ones_b})
        not_both = gate('NAND3x1', {'A': some_a, 'B': some_b, 'C': both_ones})
        for signal, net, polarity in (('max_pick_a', pick, pick_polarity), ('nan_out', flag, flag_polarity)):
            location['near'] = drivers[net][1]

            # An add keeps the old pick: (max & nan_b) | (pick & !(max & nan_a)).
            if signal == 'max_pick_a' and polarity:
                guard = gate('NAND3x1', {'A': is_max, 'B': ones_a, 'C': some_a})
                new = gate('AO32x1', {'A1': is_max, 'A2': ones_b, 'A3': some_b, 'B1': net, 'B2': guard})
            elif signal == 'max_pick_a':
                not_nan_b = gate('NAND2x1', {'A': ones_b, 'B': some_b})
                taken = gate('AND3x1', {'A': is_max, 'B': ones_a, 'C': some_a})
                new = gate('OA22x2', {'A1': net_of(op_max, False), 'A2': not_nan_b, 'B1': net, 'B2': taken})

            # The NaN flag of a max is nan_a & nan_b: flag & (!max | (nan_a & nan_b)).
            elif polarity:
                both_nan = gate('AND3x1', {'A': some_a, 'B': some_b, 'C': both_ones})
                new = gate('OA21x2', {'A1': net_of(op_max, False), 'A2': both_nan, 'B': net})
            else:
                new = gate('AO21x1', {'A1': is_max, 'A2': not_both, 'B': net})
            moved = kept = 0
            for cell, name, pin in sinks.get(net, []):
                if name.startswith(prefix):
                    continue
                reached = set()
                for out_pin, nets in instance_pins[name].items():
                    if out_pin in OUTPUTS:
                        reached |= fanout_registers(nets[0], sinks, instance_pins)
                # The special flag register takes a NaN flag too, and its next state
                # is the same with either flag, since a max always sets it.
                if reached & own and reached <= own | {f'{adder}.special_q'}:
                    rewires.append({'instance': name, 'pin': pin, 'old': net, 'new': new})
                    moved += 1
                elif not reached & own:
                    kept += 1
                    notes.append(f'{adder}.{signal}: sink {name}/{pin} kept, it reaches {sorted(reached)[:3]}')
                else:
                    raise SystemExit(f'FAIL {adder}.{signal}: sink {name}/{pin} reaches {sorted(reached)[:4]}')
            notes.append(f'{adder}.{signal}: root {net} ({"same" if polarity else "opposite"}), {moved} sinks moved, {kept} kept')

        # The sign of a max is sign_a & sign_b, which synthesis takes without the pick.
        # With one NaN it is the other input's sign: (sign_a | nan_a) & (sign_b | nan_b),
        # which equals sign_a & sign_b without a NaN and is taken only in a max of at
        # most one NaN, where the released sign is sign_a & sign_b or 0.
        width = 32 if adder.endswith('u_wide') else 16
        sign_register = f'{adder}.special_value_q[{width - 1}]'
        flops = [(name, pins) for cell, name, pins in instances
                 if register_name(name) == sign_register and 'D' in pins]
        if len(flops) != 1:
            raise SystemExit(f'FAIL {sign_register}: {len(flops)} registers')
        flop, flop_pins = flops[0]
        old_sign = flop_pins['D'][0]
        location['near'] = drivers[old_sign][1]
        kept_a = gate('AO21x1', {'A1': ones_a, 'A2': some_a, 'B': net_of(f'{adder}.sign_a', True)})
        kept_b = gate('AO21x1', {'A1': ones_b, 'A2': some_b, 'B': net_of(f'{adder}.sign_b', True)})
        kept_sign = gate('AND2x2', {'A': kept_a, 'B': kept_b})
        new_sign = gate('AO31x2', {'A1': is_max, 'A2': not_both, 'A3': kept_sign, 'B': old_sign})
        rewires.append({'instance': flop, 'pin': 'D', 'old': old_sign, 'new': new_sign})
        notes.append(f'{adder}.sign: register {flop} D moved from {old_sign}')

        # Cells whose every path ends at the adder's special value and flag registers:
        # the round may size these, and no other, for the setup of the changed paths.
        allowed = own | {f'{adder}.special_q'}
        owned_before = len(owned)
        stack = [pins['D'][0] for cell, name, pins in instances
                 if register_name(name) in own and 'D' in pins]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            cell, name, pin = drivers[current]
            if cell.startswith(('SDFH', 'DFF', 'ICG', 'fake', 'TIE')):
                continue
            outputs = [nets[0] for out_pin, nets in instance_pins[name].items() if out_pin in OUTPUTS]
            if all(fanout_registers(out, sinks, instance_pins) <= allowed for out in outputs):
                owned.add(name)
                stack.extend(nets[0] for input_pin, nets in instance_pins[name].items() if input_pin not in OUTPUTS)
        notes.append(f'{adder}: {len(owned) - owned_before} cells feed its special value alone')
    return cells, rewires, notes, sorted(owned)


def write_plan(path, cells, rewires, owned):
    with open(path, 'w') as out:
        out.write('# Generated by scripts/eco_nets.py from the base netlist and the RTL\n')
        for cell in cells:
            inputs = ' '.join(f'{pin} {net}' for pin, net in cell['inputs'].items())
            out.write(f"maxnum_cell {cell['name']} {cell['master']} {{{inputs}}} {cell['output']} {{{cell['near']}}}\n")
        for rewire in rewires:
            out.write(f"maxnum_rewire {{{rewire['instance']}}} {rewire['pin']} {rewire['old']} {rewire['new']}\n")
        out.write('set maxnum_sizable {\n' + ''.join(f'  {{{name}}}\n' for name in owned) + '}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True, help='flattened gate-level JSON of the RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--signal', action='append', required=True, help='RTL wire to find')
    parser.add_argument('--reduce', action='append', default=[], help='RTL wire whose bits are ANDed (NAME&) or ORed (NAME|)')
    parser.add_argument('--out', required=True, help='matches as JSON')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--adder', action='append', default=[], help='adder instance to patch')
    parser.add_argument('--plan', help='Tcl edit list of the maximumNumber patch')
    parser.add_argument('--prefix', default='maxnum')
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    rtl, named = rtl_circuit(arguments.rtl, arguments.top)
    netlist, instances = netlist_circuit(arguments.netlist, functions)
    mask = (1 << PATTERNS) - 1
    generator = random.Random(arguments.seed)
    segments = [0, 0, 0, 1, 2, 3, 5, -1, -2, -3, -5, 6, -6]

    # Leaf values, shared by both circuits through the RTL's names of each leaf bit
    rtl_values = {bit: biased_word(generator, segments, name) for bit, (name, inverted) in rtl.leaves.items()}
    net_values = {}
    unmatched = []
    for net, (name, inverted) in netlist.leaves.items():
        bit = rtl.labels.get(name)
        if bit is None and '/' in name:
            bit = rtl_pin_bit(rtl, name)
        if bit is None or bit not in rtl_values:
            unmatched.append(name)
            value = biased_word(generator, segments, name)
        else:
            value = rtl_values[bit]
        net_values[net] = (~value & mask) if inverted else value

    # Targets
    targets = {}
    label_bits = rtl.labels
    cares = {}
    for entry in arguments.signal:
        signal, _, care_signal = entry.partition('@')
        for name in (signal, care_signal):
            if name and name not in label_bits:
                print(f'FAIL signal not found in the RTL: {name}')
                sys.exit(1)
        targets[signal] = rtl.value(label_bits[signal], rtl_values, mask)
        cares[signal] = rtl.value(label_bits[care_signal], rtl_values, mask) if care_signal else mask
    # NAME& and NAME| stand for the AND and the OR of every bit of the wire NAME
    for entry in arguments.reduce:
        wire, operator = entry[:-1], entry[-1]
        bits = [bit for label, bit in label_bits.items() if re.fullmatch(re.escape(wire) + r'\[\d+\]', label)]
        if not bits or operator not in '&|':
            print(f'FAIL no bits of {wire} in the RTL')
            sys.exit(1)
        value = mask if operator == '&' else 0
        for bit in bits:
            bit_value = rtl.value(bit, rtl_values, mask)
            value = value & bit_value if operator == '&' else value | bit_value
        targets[entry] = value
        cares[entry] = mask

    # Signatures of every net in the netlist. A signal given as NAME@CARE is matched
    # only where the RTL wire CARE is 1: the patch uses it only there.
    values = {}
    for net in list(netlist.driver) + list(netlist.leaves):
        values[net] = netlist.value(net, net_values, mask)
    by_care = {}
    result = {'unmatched_leaves': sorted(set(unmatched))[:50], 'unmatched_count': len(set(unmatched)), 'signals': {}}
    for signal, value in targets.items():
        care = cares[signal]
        if care not in by_care:
            table = {}
            for net, net_value in values.items():
                table.setdefault(net_value & care, []).append(net)
            by_care[care] = table
        same = by_care[care].get(value & care, [])
        opposite = by_care[care].get(~value & care, [])
        ones = bin(value & care).count('1')
        result['signals'][signal] = {'same': same, 'opposite': opposite, 'ones': ones}
        print(f'{signal}: ones {ones} of {bin(care).count("1")}, same {same[:6]}, opposite {opposite[:6]}')
    print(f'leaves of the netlist without an RTL register of the same name: {len(set(unmatched))}')
    json.dump(result, open(arguments.out, 'w'), indent=1)
    if result['unmatched_count']:
        print('FAIL leaves without an RTL register of the same name')
        sys.exit(1)
    for signal, entry in result['signals'].items():
        if not entry['same'] and not entry['opposite']:
            print(f'FAIL no net carries {signal}')
            sys.exit(1)
    if arguments.plan:
        cells, rewires, notes, owned = plan_maxnum(result['signals'], instances, arguments.adder, None, arguments.prefix)
        for note in notes:
            print(note)
        write_plan(arguments.plan, cells, rewires, owned)
        print(f'plan: {len(cells)} cells, {len(rewires)} pins moved')


def rtl_pin_bit(circuit, name):
    if not hasattr(circuit, 'pin_bits'):
        circuit.pin_bits = {label: bit for bit, (label, inverted) in circuit.leaves.items() if '/' in label}
    return circuit.pin_bits.get(name)


if __name__ == '__main__':
    main()
