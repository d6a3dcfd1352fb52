include = "signoff/ncc_lane_eco_spare_maxnum.limits.toml"
design = "designs/ncc_lane_eco_spare_maxnum.json"

[files]
synth = "build/ncc_lane_eco_spare_maxnum/synth.v"
def = "build/ncc_lane_eco_spare_maxnum/final.def"
gds = "build/ncc_lane_eco_spare_maxnum/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Macros of the top level, which the top's bench also simulates
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The shift mode is the base revision's.
[[mode]]
name = "func"
sdc = ["constraints/ncc_lane_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncc_lane.shift.sdc"]

# METAL-ONLY CHANGE
# Release 1.1's change made on the spare level's routed layout, which make copies to
# base.def beside this one, with free spares and the wires of M1 to M3 alone. No cell
# is added, removed, resized or moved, so nothing is excepted: sign-off refuses names
# that match no change, and the spares that the change uses and the cells whose pins
# moved change only in their wires.
[frozen]
start = "build/ncc_lane_eco_spare_maxnum/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes synchronous from the top, so it has no reset synchronizer or test mux of its own; the pin stays on the planned pin list for the test controls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# PARTITION PORT BUDGETS
# The project's own, derived at 0.888 ns from the routed top's wires in the
# specification (Port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# COMMITTED VIEWS
# views/ is copied from the hand-off by make views-commit. The hand-off also holds the
# GDS, netlist and SPEF, which are not committed, so each kind of view is named alone.
[[rebuilt]]
committed = "views/ncc_lane_eco_spare_maxnum/*.lef"
built = "build/handoff/ncc_lane_eco_spare_maxnum/*.lef"

[[rebuilt]]
committed = "views/ncc_lane_eco_spare_maxnum/*.lib"
built = "build/handoff/ncc_lane_eco_spare_maxnum/*.lib"

[[rebuilt]]
committed = "views/ncc_lane_eco_spare_maxnum/*.sdc"
built = "build/handoff/ncc_lane_eco_spare_maxnum/*.sdc"

[[rebuilt]]
committed = "views/ncc_lane_eco_spare_maxnum/*.scan"
built = "build/handoff/ncc_lane_eco_spare_maxnum/*.scan"
