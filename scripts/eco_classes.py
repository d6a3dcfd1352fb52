import argparse
import re
import sys

PARTITION = re.compile(r"^(u_lane\d)/(.*)$")


def partition_class(start, start_cell, end, end_cell):
    if start_cell == "port" or end_cell == "port":
        return "partition: port registers"
    if start_cell.startswith("fakeregfile"):
        return "partition: buffer macro outputs"
    if end_cell.startswith("fakeregfile"):
        return "partition: buffer macro inputs"
    for prefix, name in (("u_fold", "fold adders"), ("u_fp_unit", "FP adders"),
                         ("u_int_reduce", "integer reduction")):
        if end.startswith(prefix):
            return f"partition: {name}"
    return "partition: other registers"


def top_class(start, start_cell, end, end_cell):
    ports = [name for name, cell in ((start, start_cell), (end, end_cell)) if cell == "port"]
    if any(re.match(r"(da|llc)_", name) for name in ports):
        return "top: data-array and LLC ports"
    if ports:
        return "top: command, response and test ports"
    if "ncc_lane" in (start_cell, end_cell):
        return "top: partition interface"
    if start_cell.startswith("fake") or end_cell.startswith("fake"):
        return "top: queue and TLB macros"
    return "top: hub internal"


def flat_class(start, start_cell, end, end_cell):
    start_match, end_match = PARTITION.match(start), PARTITION.match(end)
    if start_match and end_match:
        return partition_class(start_match.group(2), start_cell, end_match.group(2), end_cell)
    if start_match or end_match:
        return "top: partition interface"
    return top_class(start, start_cell, end, end_cell)


CLASSIFY = {"ncc_lane": partition_class, "saimaa_ncc": top_class, "flat": flat_class}


def read_endpoints(path, classify):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            slack = float(fields[0])
            rows.append((slack, fields[1], fields[3], classify(*fields[1:])))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL:CHECK=FILE",
                        help="endpoints of one level and check, as eco_analysis.tcl writes them")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    for run in options.run:
        label, path = run.split("=", 1)
        level = label.split(":")[0]
        rows = read_endpoints(path, CLASSIFY[level])
        failing = [row for row in rows if row[0] < 0]
        lines.append(f"{label}: {len(failing)} failing endpoints, {len(rows)} under the margin")
        classes = {}
        for slack, start, end, name in rows:
            entry = classes.setdefault(name, [0, 0, slack])
            entry[0] += slack < 0
            entry[1] += 1
            entry[2] = min(entry[2], slack)
        for name, (fail, near, worst) in sorted(classes.items(), key=lambda item: item[1][2]):
            lines.append(f"  {name:40s} failing {fail:5d}  under margin {near:5d}  worst {worst:8.1f} ps")
        for slack, start, end, name in sorted(rows)[:options.worst]:
            lines.append(f"  worst {slack:8.1f} ps  {start} -> {end}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco classes: {error} FAIL")
        sys.exit(1)
