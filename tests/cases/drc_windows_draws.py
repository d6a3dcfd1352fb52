import argparse
import hashlib
import json
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out", help="run folder, whose drc/ gets one window*.gds a centre")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--centre", nargs=2, type=float, action="append", required=True, metavar=("X", "Y"))
parser.add_argument("--layout", required=True, help="a label whose hash stands for the run's GDS")
parser.add_argument("--input", action="append", default=[], help="a DEF that the run's record lists")
arguments = parser.parse_args()

# WINDOWS
os.makedirs(f"{arguments.out}/drc", exist_ok=True)
for index, (x, y) in enumerate(arguments.centre):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drc_windows_case")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, *arguments.die))
    metal = top.shapes(layout.layer(19, 0))
    for offset in (-2.0, 0.0, 2.0):
        metal.insert(db.DBox(x - 3.0, y + offset - 0.009, x + 3.0, y + offset + 0.009))
    layout.write(f"{arguments.out}/drc/window{index}.gds")

# RUN RECORD
inputs = {"case/final.gds": hashlib.sha256(arguments.layout.encode()).hexdigest()}
for path in arguments.input:
    with open(path, "rb") as handle:
        inputs[path] = hashlib.sha256(handle.read()).hexdigest()
with open(f"{arguments.out}/report.json", "w") as handle:
    json.dump({"inputs": inputs}, handle, indent=1)
