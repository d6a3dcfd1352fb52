include = "signoff/ncc_lane_maxnum.limits.toml"
design = "designs/ncc_lane_maxnum.json"

[files]
synth = "build/ncc_lane_maxnum/synth.v"
def = "build/ncc_lane_maxnum/final.def"
gds = "build/ncc_lane_maxnum/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/ncc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ncc_lane.shift.sdc"]

# FUNCTIONAL ECO
# The round starts from the routed partition of its revision, which make copies to
# base.def beside the layout. The netlist is kept but for the new gates (maxnum_*), the
# cells whose pins move to them, which the plan of scripts/eco_nets.py names alike on both
# revisions, and the cells that the round sized on the changed paths.
[frozen]
start = "build/ncc_lane_maxnum/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "netlist"]
except = [
  "_39277_",
  "_39517_",
  "_40049_",
  "_40067_",
  "_40414_",
  "_40498_",
  "remap6047",
  "maxnum_*",
  "_39254_",
  "_39293_",
  "_39296_",
  "_39307_",
  "_39308_",
  "_39319_",
  "_39544_",
  "_39551_",
  "_39553_",
  "_39562_",
  "_39565_",
  "_39568_",
  "_39576_",
  "_40107_",
  "_40136_",
  "_40139_",
  "_40142_",
  "_40144_",
  "_40147_",
  "_40149_",
  "_40150_",
  "_40590_",
  "_40591_",
  "_40616_",
  "rebuffer8632",
  "remap4510",
  "remap4600",
  "remap4602",
  "u_fp_unit.g_lane[0].u_lane.u_low.special_value_q[15]$_DFF_P_",
  "u_fp_unit.g_lane[0].u_lane.u_wide.special_value_q[31]$_DFF_P_",
  "u_fp_unit.g_lane[1].u_lane.u_low.special_value_q[15]$_DFF_P_",
  "u_fp_unit.g_lane[1].u_lane.u_wide.special_value_q[31]$_DFF_P_",
]
reason = "the maximumNumber gates of the four FP adders of the partition's FP unit, on each adder's max pick, the NaN flag of a max and the sign of a max, and the cells sized on those paths, all of which feed the adders' special value registers alone"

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
# The project's own, derived in the specification (Partition port budgets): inputs
# arrive by 55% of the period and outputs leave within 35%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5088]
output_ns = [0.0, 0.6012]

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
committed = "views/ncc_lane_maxnum/*.lef"
built = "build/handoff/ncc_lane_maxnum/*.lef"

[[rebuilt]]
committed = "views/ncc_lane_maxnum/*.lib"
built = "build/handoff/ncc_lane_maxnum/*.lib"

[[rebuilt]]
committed = "views/ncc_lane_maxnum/*.sdc"
built = "build/handoff/ncc_lane_maxnum/*.sdc"

[[rebuilt]]
committed = "views/ncc_lane_maxnum/*.scan"
built = "build/handoff/ncc_lane_maxnum/*.scan"
