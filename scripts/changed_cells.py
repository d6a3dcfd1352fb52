"""Cells of a metal-only change: those whose pins moved and those on a changed net,
read from the change file and the level's routed DEF, one name a line."""
import json
import re
import sys

change_path, def_path = sys.argv[1], sys.argv[2]
with open(change_path) as handle:
    change = json.load(handle)
nets = {connection["to"] for connection in change["connections"]}
nets |= {connection["from"] for connection in change["connections"] if connection["from"]}
cells = {connection["inst"] for connection in change["connections"]}
with open(def_path) as handle:
    text = handle.read()
if "\nNETS" not in text or "END NETS" not in text:
    sys.exit(f"changed cells: {def_path} has no NETS section")
found = set()
for entry in text[text.index("\nNETS"):text.index("END NETS")].split(";"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match:
        continue
    name = match.group(1).replace("\\", "")
    if name not in nets:
        continue
    found.add(name)
    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
        if instance != "PIN":
            cells.add(instance.replace("\\", ""))
missing = nets - found
if missing:
    sys.exit(f"changed cells: nets of the change not in {def_path}: {sorted(missing)[:5]}")
print("\n".join(sorted(cells)))
