import argparse
import os
import re
import subprocess
import sys

CHECKS = {"ss": ["setup", "hold", "reset_ports"], "ff": ["hold"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CHECKS))
    parser.add_argument("--top", default="saimaa_ncc")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the partition's first")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--instance", action="append", default=[], help="copies of the partition")
    parser.add_argument("--spef-top", default="")
    parser.add_argument("--spef-partition", default="")
    parser.add_argument("--no-parasitics", action="store_true", help="time placed netlists with ideal wires")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    checks = CHECKS[options.corner]
    item = f"flat {'/'.join(checks)} {options.corner}"

    # INPUTS
    # Parasitics are required unless they are declined, so that a missing SPEF never
    # passes as a placed run.
    spefs = [options.spef_top, options.spef_partition]
    if options.no_parasitics:
        spefs = []
        print(f"parasitics {options.corner}: none read, placed netlists with ideal wires and clocks PASS")
    elif not all(spefs) or not options.instance:
        print(f"parasitics {options.corner}: SPEF of the top and the partition and the instances needed FAIL")
        return 1
    missing = [path for path in options.netlist + options.lib + [options.sdc] + spefs if not os.path.isfile(path)]
    if missing:
        print(f"{item}: missing {' '.join(missing)} FAIL")
        return 1

    # TIMING
    environment = dict(os.environ, CORNER=options.corner, TOP=options.top,
                       LIBS=" ".join(options.lib), NETLISTS=" ".join(options.netlist), SDC=options.sdc,
                       SPEF_TOP=spefs[0] if spefs else "", SPEF_PARTITION=spefs[1] if spefs else "",
                       INSTANCES=" ".join(options.instance))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    log_path = os.path.join(options.work, f"flat_{options.corner}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        print(f"{item}: no end after {options.timeout} s, see {log_path} FAIL")
        return 1
    with open(log_path) as handle:
        text = handle.read()
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    found = {check: re.search(rf"^FLAT {options.corner} {check} (\S+) (\S+)$", text, re.M) for check in checks}
    if result.returncode != 0 or errors or not all(found.values()) or "FLAT END" not in text:
        reason = errors[0] if errors else f"exit {result.returncode}, no figures"
        print(f"{item}: {reason}, see {log_path} FAIL")
        return 1
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if spefs and unannotated and int(unannotated.group(1)):
        print(f"parasitics {options.corner}: {unannotated.group(1)} drivers without parasitics, see {log_path} FAIL")
        return 1
    failed = 0
    for check in checks:
        worst, total = (float(value) for value in found[check].groups())
        passed = worst >= 0
        failed += not passed
        print(f"flat {check} {options.corner}: WNS {worst:.1f} ps TNS {total:.1f} ps {'PASS' if passed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"flat timing: {error} FAIL")
        sys.exit(1)
