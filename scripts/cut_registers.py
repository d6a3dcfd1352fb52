"""Copy of a mapped netlist whose named registers take their next state from new inputs.

Both netlists of a comparison are cut at the same registers, so that a proof of the
copies shows every other register, output and macro pin equal, whatever the cut
registers hold. Scan outputs are taken off, as in the other proofs.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--register', action='append', required=True,
                        help='regular expression over register instance names')
    parser.add_argument('--rewire', nargs=3, metavar=('INSTANCE', 'PIN', 'NET'),
                        help='move one pin to another net, for the failing case')
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    patterns = [re.compile(pattern) for pattern in arguments.register]
    cuts = []

    def cut(match):
        name = match.group(2)
        plain = name[1:].strip() if name.startswith('\\') else name
        body = match.group(3)
        if not any(pattern.fullmatch(plain) for pattern in patterns):
            return match.group(0)
        port = 'cut_' + re.sub(r'\W+', '_', plain).strip('_')
        new_body, count = re.subn(r'\.D\(([^()]*)\)', f'.D({port})', body)
        if count != 1:
            sys.exit(f'FAIL {plain}: {count} D pins')
        cuts.append(port)
        return match.group(1) + match.group(2) + ' (' + new_body + ');'

    text = re.sub(r'(\n\s*\w+\s+)(\\\S+\s|\w+\s)\s*\((.*?)\);', cut, text, flags=re.S)
    if not cuts:
        sys.exit('FAIL no register matched')

    if arguments.rewire:
        instance, pin, net = arguments.rewire
        pattern = re.compile(r'(\n\s*\w+\s+' + re.escape(instance) + r'\s*\()(.*?)(\);)', re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f'FAIL no instance {instance}')
        body, count = re.subn(r'\.' + pin + r'\(([^()]*)\)', f'.{pin}({net})', match.group(2))
        if count != 1:
            sys.exit(f'FAIL {instance} has no pin {pin}')
        text = text[:match.start(2)] + body + text[match.end(2):]

    # Ports: the cut inputs in, the scan outputs out
    header_end = text.index(');')
    header = text[:header_end]
    header = re.sub(r',\s*scan_out\b', '', header)
    declarations = ''.join(f'\n  input {port};' for port in cuts)
    text = header + ', ' + ', '.join(cuts) + ');' + declarations + text[header_end + 2:]
    text = re.sub(r'\n\s*output\s+\[3:0\]\s+scan_out;', '', text)
    text, count = re.subn(r'\.(\w+)\(scan_out\[(\d+)\]\)', r'.\1(scan_out_\2)', text)
    if count:
        header_end = text.index(');') + 2
        text = text[:header_end] + '\n  wire ' + ', '.join(f'scan_out_{index}' for index in range(count)) + ';' + text[header_end:]
    open(arguments.out, 'w').write(text)
    print(f'cut {len(cuts)} registers')


if __name__ == '__main__':
    main()
