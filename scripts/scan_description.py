import argparse
import os
import re
import sys

import netlist
from scan_shift import BUFFER, INVERTER, ChainError, chain_pairs, stitched_lengths

CLOCK_OUTPUTS = ("Y", "GCLK")            # buffers and inverters, clock gates


# NETS
class Level:
    def __init__(self, module, partitions, blocks):
        self.module = module
        self.partitions = partitions     # module name: (module, {chain index: Chain})
        self.blocks = blocks             # every module with scan ports
        self.loads = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, position, pins))
                    if pin in CLOCK_OUTPUTS:
                        self.drivers[bit] = (cell, name, pins)
        for left, right in module.assigns:
            for source, target in zip(right, left):
                self.loads.setdefault(source, []).append(("assign", target, "A", 0, {"Y": [target]}))
                self.drivers[target] = ("assign", target, {"A": [source]})
        self.inputs = {bit for port, direction, bits in module.port_bits() if direction == "input" for bit in bits}

    def stops(self, net, target):
        """Scan inputs and the scan output that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            bit, inversions, depth = pending.pop()
            if bit == target:
                found.append(("port", bit, inversions, None))
            if depth > 64:
                raise ChainError(f"more than 64 buffers behind {bit}")
            for cell, name, pin, position, pins in self.loads.get(bit, []):
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", name, inversions, pins))
                elif pin == "scan_in" and cell in self.partitions:
                    found.append(("partition", name, inversions, (cell, pins, position)))
                elif pin == "scan_in" and cell in self.blocks:
                    raise ChainError(f"{bit} enters {name} ({cell}), whose chains were not traced first")
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign"):
                    for output in pins.get("Y", []):
                        pending.append((output, inversions + bool(INVERTER.match(cell)), depth + 1))
        return found

    def clock_port(self, bit, owner):
        """The input port that a clock pin hangs from, back through the tree and its gates."""
        for depth in range(64):
            if bit in self.inputs:
                return bit
            if bit not in self.drivers:
                raise ChainError(f"the clock of {owner} stops at {bit}, which no buffer, gate or port drives")
            cell, name, pins = self.drivers[bit]
            if cell.startswith("ICG"):
                bit = single(pins, "CLK", name)
            elif BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
                bit = single(pins, "A", name)
            else:
                raise ChainError(f"the clock of {owner} passes {name} ({cell}), which is no buffer or clock gate")
        raise ChainError(f"the clock of {owner} is more than 64 cells deep")

    def trace(self, index, scan_in, scan_out):
        """The chain from a scan input bit to a scan output bit, flop by flop."""
        chain = Chain(index, scan_in, scan_out)
        net = scan_in
        seen = set()
        while True:
            stops = self.stops(net, scan_out)
            if not stops:
                raise ChainError(f"breaks after {chain.length} flops: {net} reaches no scan input and not {scan_out}")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise ChainError(f"forks after {chain.length} flops: {net} reaches {names}")
            kind, name, inversions, pins = stops[0]
            chain.inversions += inversions
            if kind == "port":
                return chain
            if name in seen:
                raise ChainError(f"loops back to {name}")
            seen.add(name)
            if kind == "flop":
                chain.add(plain(name), 1, [self.clock_port(single(pins, "CLK", name), name)])
                chain.inversions += 1
                net = single(pins, "QN", name)
                continue
            cell, pins, position = pins
            block, inner_chains = self.partitions[cell]
            inner_index = bit_number(block.bits("scan_in")[position])
            inner = inner_chains.get(inner_index)
            if inner is None:
                raise ChainError(f"{name} chain {inner_index} was not traced in {cell}")
            clocks = [self.clock_port(single(pins, pin, name), name) for pin in inner.clocks]
            chain.add(f"{plain(name)} chain {inner_index} ({inner.length} flops)", inner.length, clocks)
            chain.inversions += inner.inversions
            net = pins["scan_out"][block.bits("scan_out").index(inner.scan_out)]


class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.entries = []
        self.length = 0
        self.inversions = 0
        self.clocks = []

    def add(self, entry, length, clocks):
        self.entries.append(entry)
        self.length += length
        self.clocks += [clock for clock in clocks if clock not in self.clocks]


def single(pins, pin, owner):
    bits = pins.get(pin)
    if not bits:
        raise ChainError(f"{owner} has no {pin} connection")
    return bits[0]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_number(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


# DESCRIPTION
def describe(name, chains, sources):
    lines = [f"# Scan chains of {name}, traced in the routed netlist of {' and '.join(sources)}.",
             "# Generated by scripts/scan_description.py (make handoff); not edited by hand.",
             f"# {len(chains)} chains, {sum(chain.length for chain in chains)} flops.", ""]
    for chain in chains:
        polarity = "inverted" if chain.inversions % 2 else "true"
        lines += [f"chain {chain.index}",
                  f"  scan_in {chain.scan_in}",
                  f"  scan_out {chain.scan_out}",
                  f"  clock {' '.join(chain.clocks)}",
                  f"  length {chain.length}",
                  f"  output {polarity}",
                  "  order"]
        lines += [f"    {entry}" for entry in chain.entries]
        lines += ["end", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitching", action="append", required=True, help="MODULE=LOG of the layout flow")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if os.path.exists(options.out):
        os.remove(options.out)

    modules = {}
    for path in options.netlist:
        modules.update(netlist.read(path))
    if options.top not in modules:
        raise ChainError(f"no module {options.top} in {' '.join(options.netlist)}")
    stitched = {}
    for entry in options.stitching:
        if "=" not in entry:
            raise ChainError(f"--stitching {entry}: expected MODULE=LOG")
        module_name, log = entry.split("=", 1)
        stitched[module_name] = stitched_lengths(log)

    # Partitions first, so that the top's chains can step over them.
    partitions = {}
    failures = 0
    blocks = [name for name in modules if "scan_in" in modules[name].directions]
    order = [name for name in blocks if name != options.top] + [options.top]
    for name in order:
        module = modules[name]
        if name not in stitched:
            raise ChainError(f"no stitching log given for {name}")
        level = Level(module, partitions, set(blocks))
        chains = {}
        for index, scan_in, scan_out in chain_pairs(module):
            item = f"scan description {name} {scan_in} to {scan_out}"
            try:
                chain = level.trace(index, scan_in, scan_out)
            except ChainError as error:
                print(f"{item}: {error} FAIL")
                failures += 1
                continue
            expected = stitched[name].get(index)
            if expected is None:
                print(f"{item}: {chain.length} flops, the stitching log has no such chain FAIL")
                failures += 1
            elif expected != chain.length:
                print(f"{item}: {chain.length} flops, the stitching log gives {expected} FAIL")
                failures += 1
            else:
                print(f"{item}: {chain.length} flops on {' '.join(chain.clocks)} PASS")
            chains[index] = chain
        missing = sorted(set(stitched[name]) - set(index for index, _, _ in chain_pairs(module)))
        if missing:
            print(f"scan description {name}: the stitching log has chains {missing} that the netlist lacks FAIL")
            failures += 1
        if failures:
            raise ChainError(f"{name}: {failures} chains broken or unlike the stitching log, no description written")
        partitions[name] = (module, chains)

    top_chains = partitions[options.top][1]
    chains = [top_chains[index] for index in sorted(top_chains)]
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    sources = order
    with open(options.out, "w") as handle:
        handle.write(describe(options.top, chains, sources))
    print(f"scan description {options.top}: {len(chains)} chains written to {options.out} PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan description: {error} FAIL")
        sys.exit(1)
