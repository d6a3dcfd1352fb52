import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

LANES_LINE = re.compile(r"^([ \t]*localparam[ \t]+int[ \t]+FP_LANES[ \t]*=[ \t]*)\d+([ \t]*;)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--package", default="rtl/ncc_pkg.sv", help="package to copy with the new lane count")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--models", action="append", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--simulator-options", default="", help="added after the plusargs of each run")
    parser.add_argument("--kit-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    failures = 0

    def report(item, figure, passed):
        nonlocal failures
        failures += not passed
        print(f"{item}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)

    # PACKAGE COPY
    # Exactly one FP_LANES line is rewritten. A package in which the line is not found fails here, since a
    # silent miss would run every bench run at the released lane count and pass.
    with open(options.package) as handle:
        package = handle.read()
    matches = list(LANES_LINE.finditer(package))
    if len(matches) != 1:
        report("package", f"{len(matches)} lines 'localparam int FP_LANES = N;' in {options.package}, expected 1",
               False)
        return 1
    match = matches[0]
    copy = package[:match.start()] + match.group(1) + str(options.lanes) + match.group(2) + package[match.end():]
    package_copy = os.path.join(options.work, os.path.basename(options.package))
    with open(package_copy, "w") as handle:
        handle.write(copy)
    line = package.count("\n", 0, match.start()) + 1
    report("package", f"FP_LANES = {options.lanes} on line {line} of {options.package}, copied to {package_copy}",
           True)

    # FILES
    # The RTL instantiates the kit's clock gate, which comes from the kit's own model.
    with open(options.design) as handle:
        design = json.load(handle)
    rtl = [os.path.abspath(path) for path in design["files"]]
    released = [path for path in rtl if os.path.basename(path) == os.path.basename(options.package)]
    if len(released) != 1:
        report("files", f"{len(released)} files named {os.path.basename(options.package)} in {options.design}", False)
        return 1
    rtl[rtl.index(released[0])] = package_copy
    bench = [os.path.abspath(path) for path in design["bench"]["files"]]
    gate = os.path.join(options.kit_models, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    files = [gate] + [os.path.abspath(path) for path in options.models] + rtl + bench
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        report("files", f"missing {' '.join(missing)}", False)
        return 1
    with open(os.path.join(options.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # RUNS
    # Every run of the bench, one simulator process at a time.
    runs = design["bench"]["plusargs"]
    passed_runs = 0
    figures = {}
    for plusargs in runs:
        name = "_".join(word.split("=")[1] for word in plusargs.split())
        log_path = os.path.join(options.work, f"{name}.log")
        command = (shlex.split(options.simulator) + ["files.f", design["bench"]["top"]]
                   + shlex.split(plusargs) + shlex.split(options.simulator_options))
        start = time.monotonic()
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, cwd=options.work, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=options.timeout)
            status = f"exit {result.returncode}"
            code = result.returncode
        except subprocess.TimeoutExpired:
            status, code = f"no end after {options.timeout} s", None
        except OSError as error:
            status, code = f"not started ({error})", None
        seconds = time.monotonic() - start
        verdict = "no BENCH line"
        summary = ""
        with open(log_path) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("BENCH "):
                    verdict = line.strip()
                elif words[:1] == ["SUMMARY"] and len(words) > 4 and words[1].startswith("test="):
                    summary = ", " + ", ".join(word.replace("=", " ") for word in words[3:5])
                elif words[:1] == ["FIGURE"] and len(words) == 3:
                    figures[words[1]] = words[2]
        passed = code == 0 and verdict == "BENCH PASS"
        passed_runs += passed
        report(f"bench {plusargs} at FP_LANES {options.lanes}",
               f"{status}, {verdict}{summary}, {seconds:.1f} s, see {log_path}", passed)

    # LANE COUNT IN FORCE
    # The workload run prints the package's FP_CYCLES_PER_LINE as the design and bench were built.
    expected = 4 // options.lanes
    shown = figures.get("fp_cycles_per_line")
    report("lanes in force", f"fp_cycles_per_line {shown if shown else 'not printed'}, expected {expected}, "
           f"fp_lines_per_kcycle {figures.get('fp_lines_per_kcycle', 'not printed')}", shown == str(expected))

    report(f"bench at FP_LANES {options.lanes}", f"{passed_runs} of {len(runs)} runs pass",
           passed_runs == len(runs) and failures == 0)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"bench at FP lanes: {error} FAIL")
        sys.exit(1)
