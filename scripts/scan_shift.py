import argparse
import os
import random
import re
import shlex
import subprocess
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
MARGIN = 96                              # cycles of pattern seen at every output


class ChainError(Exception):
    pass


# CHAIN TRACING
class Level:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions     # module name: {scan_in bit: chain}
        self.loads = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, position, pins))
        for left, right in module.assigns:
            for source, target in zip(right, left):
                self.loads.setdefault(source, []).append(("assign", target, "A", 0, {"Y": [target]}))

    def stops(self, net, target):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            bit, inversions, depth = pending.pop()
            if bit == target:
                found.append(("port", bit, inversions))
            if depth > 64:
                raise ChainError(f"more than 64 buffers behind {bit}")
            for cell, name, pin, position, pins in self.loads.get(bit, []):
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", name, inversions, pins))
                elif pin == "scan_in" and cell in self.partitions:
                    width = len(pins["scan_in"])
                    found.append(("partition", name, inversions, pins, cell, width - 1 - position))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign"):
                    for output in pins.get("Y", []):
                        pending.append((output, inversions + bool(INVERTER.match(cell)), depth + 1))
        return found

    def trace(self, scan_in, scan_out):
        """Flop count and inversions of the chain from a scan input bit to a scan output bit."""
        net = scan_in
        flops = 0
        inversions = 0
        seen = set()
        while True:
            stops = self.stops(net, scan_out)
            if not stops:
                raise ChainError(f"breaks after {flops} flops: {net} reaches no scan input and not {scan_out}")
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                raise ChainError(f"forks after {flops} flops: {net} reaches {names}")
            stop = stops[0]
            inversions += stop[2]
            if stop[0] == "port":
                return flops, inversions
            if stop[1] in seen:
                raise ChainError(f"loops back to {stop[1]}")
            seen.add(stop[1])
            if stop[0] == "flop":
                flops += 1
                inversions += 1
                net = output_bit(stop[3], "QN", stop[1])
            else:
                _, name, _, pins, cell, index = stop
                length, inverted = self.partitions[cell][index]
                flops += length
                inversions += inverted
                width = len(pins["scan_out"])
                net = pins["scan_out"][width - 1 - index]


def output_bit(pins, pin, name):
    bits = pins.get(pin)
    if not bits:
        raise ChainError(f"{name} has no {pin}")
    return bits[0]


def chain_pairs(module):
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise ChainError(f"{module.name} has no scan_in and scan_out ports")
    inputs = {int(re.search(r"\[(\d+)\]$", bit).group(1)): bit for bit in module.bits("scan_in")}
    outputs = {int(re.search(r"\[(\d+)\]$", bit).group(1)): bit for bit in module.bits("scan_out")}
    if set(inputs) != set(outputs):
        raise ChainError(f"{module.name}: scan_in and scan_out differ in width")
    return [(index, inputs[index], outputs[index]) for index in sorted(inputs)]


def stitched_lengths(path):
    """Chain lengths that the layout flow reported when it stitched them."""
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops", line)
            if match:
                if match.group(1) != match.group(2):
                    raise ChainError(f"{path}: a chain from scan_in[{match.group(1)}] to scan_out[{match.group(2)}]")
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise ChainError(f"{path} reports no stitched chain")
    return lengths


# CELL MODELS
# The kit gives behavioural models for the RVT flavour only. The other flavours are
# the same logic, so run-time copies are made with the flavour suffix and the
# primitive names changed, which keeps the primitives apart.
def cell_models(kit, scratch):
    paths = []
    sources = sorted(name for name in os.listdir(kit) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    if len(sources) < 5:
        raise ChainError(f"{kit} holds {len(sources)} RVT model files, not the five groups")
    for name in sources:
        paths.append(os.path.join(kit, name))
        with open(paths[-1]) as handle:
            text = handle.read()
        for flavour, suffix in (("LVT", "L"), ("SLVT", "SL")):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            renamed = renamed.replace("altos_", f"altos_{flavour}_")
            paths.append(os.path.join(scratch, name.replace("RVT", flavour)))
            with open(paths[-1], "w") as handle:
                handle.write(renamed)
    return paths


# BENCH
def write_bench(path, top, cycles, clocks, high):
    width = len(top.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             "  logic clock = 1'b0;",
             f"  logic [{width - 1}:0] pattern [{cycles}];",
             f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire [{width - 1}:0] scan_out;", ""]
    connections = []
    for port, direction, bits in top.port_bits():
        if port == "scan_in" or port == "scan_out":
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in high:
            connections.append(f".{port}({len(bits)}'b{'1' * len(bits)})")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {top.name} dut (\n    " + ",\n    ".join(connections) + ");")
    lines += ["",
              "  always #2.5 clock = ~clock;",
              "",
              "  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);",
              '      $display("SHIFT %0d %b", cycle, scan_out);',
              "      scan_in = pattern[cycle];",
              "    end",
              '    $display("SHIFT END");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def measured_delay(sent, seen):
    """The one delay and polarity at which the output repeats the input, or a reason."""
    known = [index for index, bit in enumerate(seen) if bit not in "01"]
    first = known[-1] + 1 if known else 0
    if len(seen) - first < MARGIN // 2:
        return None, f"X or Z at scan_out until cycle {first}"
    matches = []
    for delay in range(0, len(seen) - MARGIN // 2):
        window = range(max(first, delay), len(seen))
        for polarity in (0, 1):
            if all(int(seen[index]) == sent[index - delay] ^ polarity for index in window):
                matches.append((delay, polarity))
    if len(matches) != 1:
        return None, f"{len(matches)} delays repeat the pattern"
    return matches[0], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's last")
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitching", action="append", default=[], help="MODULE=LOG of the layout flow")
    parser.add_argument("--models", action="append", default=[], help="macro models")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=[], help="inputs held at 1")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--kit-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    failures = 0

    def report(item, figure, passed):
        nonlocal failures
        failures += not passed
        print(f"{item}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)

    # NETLISTS AND CHAINS
    modules = {}
    for path in options.netlist:
        modules.update(netlist.read(path))
    if options.top not in modules:
        raise ChainError(f"no module {options.top} in {' '.join(options.netlist)}")
    stitched = {}
    for entry in options.stitching:
        module_name, log = entry.split("=", 1)
        stitched[module_name] = stitched_lengths(log)

    traced = {}
    partitions = {}
    order = [name for name in modules if name != options.top] + [options.top]
    for name in order:
        module = modules[name]
        if "scan_in" not in module.directions:
            continue
        level = Level(module, partitions)
        chains = {}
        for index, scan_in, scan_out in chain_pairs(module):
            item = f"trace {name} {scan_in} to {scan_out}"
            try:
                length, inversions = level.trace(scan_in, scan_out)
            except ChainError as error:
                report(item, str(error), False)
                chains[index] = None
                continue
            expected = stitched.get(name, {}).get(index)
            if name in stitched and expected is None:
                report(item, f"{length} flops, the flow reported no stitching of it", False)
            elif expected is not None and expected != length:
                report(item, f"{length} flops, the flow stitched {expected}", False)
            else:
                report(item, f"{length} flops, {inversions} inversions", True)
            chains[index] = (length, inversions)
        partitions[name] = chains
        if name != options.top and any(chain is None for chain in chains.values()):
            raise ChainError(f"{name} has a broken chain, so the chains through it cannot be traced")
        traced[name] = chains
    if options.top not in traced:
        raise ChainError(f"{options.top} has no scan ports")

    # The simulation still runs where a trace failed, against the stitched length, so
    # that a broken chain is seen in both.
    top = modules[options.top]
    expected = {}
    for index, chain in traced[options.top].items():
        if chain is not None:
            expected[index] = (chain[0], chain[1] % 2)
        elif index in stitched.get(options.top, {}):
            expected[index] = (stitched[options.top][index], None)
        else:
            expected[index] = (None, None)
    longest = max((length for length, _ in expected.values() if length), default=0)
    cycles = longest + MARGIN * 2
    print(f"longest chain {options.top}: {longest} flops", flush=True)

    # SIMULATION
    width = len(top.bits("scan_in"))
    generator = random.Random(2026)
    patterns = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(options.work, "pattern.mem"), "w") as handle:
        for bits in patterns:
            handle.write("".join(str(bit) for bit in bits) + "\n")
    write_bench(os.path.join(options.work, "scan_shift_tb.sv"), top, cycles, options.clock, options.high)
    models = cell_models(options.kit_models, options.work)
    files = models + [os.path.abspath(path) for path in options.models + options.netlist]
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        handle.write("\n".join(files + ["scan_shift_tb.sv"]) + "\n")
    command = shlex.split(options.simulator) + ["files.f", "scan_shift_tb"]
    log_path = os.path.join(options.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        report("simulation", f"no end after {options.timeout} s, see {log_path}", False)
        return 1
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    rows = [line.split() for line in lines if line.startswith("SHIFT ")]
    ended = ["SHIFT", "END"] in rows
    rows = [row for row in rows if row != ["SHIFT", "END"]]
    if result.returncode != 0 or not ended or len(rows) != cycles:
        report("simulation", f"exit {result.returncode}, {len(rows)} of {cycles} cycles, see {log_path}", False)
        return 1

    # COMPARISON
    for index, (length, parity) in sorted(expected.items()):
        column = width - 1 - index
        sent = [bits[column] for bits in patterns]
        seen = "".join(row[2][column] for row in rows).lower()
        item = f"shift {options.top} scan_in[{index}] to scan_out[{index}]"
        found, reason = measured_delay(sent, seen)
        if found is None:
            report(item, f"{reason}, expected {length} cycles", False)
            continue
        delay, polarity = found
        figure = f"{delay} cycles, {'inverted' if polarity else 'true'}"
        if length is None or parity is None:
            report(item, f"{figure}, the chain could not be traced", False)
        elif delay != length or polarity != parity:
            report(item, f"{figure}, expected {length} cycles, {'inverted' if parity else 'true'}", False)
        else:
            report(item, figure, True)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan shift: {error} FAIL")
        sys.exit(1)
