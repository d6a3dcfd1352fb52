import argparse
import json
import os
import shlex
import subprocess
import sys

SIGNALS = ["cmd_ready", "rsp_valid", "rsp_fault", "da_req_valid", "da_req_write", "da_rsp_ready", "llc_gnt",
           "u_lane0.part_valid", "u_lane1.part_valid", "u_lane2.part_valid", "u_lane3.part_valid"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="where the design's RTL paths start")
    parser.add_argument("--models", action="append", default=[], help="macro models")
    parser.add_argument("--bench", default="tests/reset_x_tb.sv")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--kit-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    failures = 0

    def report(item, figure, passed):
        nonlocal failures
        failures += not passed
        print(f"{item}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)

    # FILES
    # The RTL instantiates the kit's clock gate, which comes from the kit's own model.
    with open(options.design) as handle:
        design = json.load(handle)
    rtl = [os.path.abspath(os.path.join(options.root, path)) for path in design["files"]]
    gate = os.path.join(options.kit_models, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    files = [gate] + [os.path.abspath(path) for path in options.models] + rtl + [os.path.abspath(options.bench)]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        report("files", f"missing {' '.join(missing)}", False)
        return 1
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # SIMULATION
    command = shlex.split(options.simulator) + ["files.f", "reset_x_tb"]
    log_path = os.path.join(options.work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout)
    except subprocess.TimeoutExpired:
        report("simulation", f"no end after {options.timeout} s, see {log_path}", False)
        return 1
    rows = {}
    with open(log_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["XCHECK"] and len(words) > 1:
                rows[words[1]] = words[2:]
    if result.returncode != 0 or "END" not in rows:
        report("simulation", f"exit {result.returncode}, no report, see {log_path}", False)
        return 1

    # RESULTS
    try:
        done, expected, reads, writes = (int(word) for word in rows["responses"])
        report("responses", f"{done} of {expected}, after {reads} reads and {writes} writes",
               done == expected and reads > 0 and writes > 0)
        for name in SIGNALS:
            samples, unknown, first = rows[name]
            samples, unknown = int(samples), int(unknown)
            figure = f"{unknown} of {samples} samples X or Z"
            if unknown:
                figure += f", first at {float(first):.3f} ns"
            report(f"x after reset {name}", figure, samples > 0 and unknown == 0)
    except (KeyError, ValueError) as error:
        report("simulation", f"report unreadable ({error}), see {log_path}", False)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"reset x check: {error} FAIL")
        sys.exit(1)
