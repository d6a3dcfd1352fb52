include = "signoff/saimaa_ncc_spare.limits.toml"
design = "designs/saimaa_ncc_spare.json"

[files]
synth = "build/saimaa_ncc_spare/synth.v"
def = "build/saimaa_ncc_spare/final.def"
gds = "build/saimaa_ncc_spare/final.gds"

[[macro]]
name = "ncc_lane"
lef = "build/ncc_lane_spare/ncc_lane.lef"
gds = "build/ncc_lane_spare/final.gds"
lib = { slow = "build/ncc_lane_spare/ncc_lane_ss.lib", typical = "build/ncc_lane_spare/ncc_lane_tt.lib", fast = "build/ncc_lane_spare/ncc_lane_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/saimaa_ncc.func.sdc", "constraints/saimaa_ncc.func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saimaa_ncc.shift.sdc"]

# SPARE CELLS
# The spare stage starts from the revision's routed top, which make copies to
# base.def beside the layout. It adds the spare groups and their tie and clock nets
# and moves or resizes no cell of the revision.
[frozen]
start = "build/saimaa_ncc_spare/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "the spare groups (logic spares, a scan flop and tie cells each) and the clock buffer that feeds each spare flop from its leaf, all named spare_*; the spare flops are the clock tree's only new sinks"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_front_end.u_reset_ctrl.u_core_pin_sync.*"]
modes = ["func"]
reason = "the mesh side sees the core reset pin as a level, so that cmd_ready and rsp_valid fall from mesh registers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mesh_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, each released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.u_cmd_write.write_pointer*", "u_front_end.u_cmd_read.read_pointer*", "u_front_end.u_rsp_write.write_pointer*", "u_front_end.u_rsp_read.read_pointer*"]
modes = ["func"]
reason = "Gray-coded queue pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_end.u_reset_ctrl.clear_request", "u_front_end.u_reset_ctrl.core_clear"]
modes = ["func"]
reason = "the clear request and acknowledgement of the queues' reset handshake"

[[crossing]]
scheme = "qualified"
from = ["u_front_end.u_rsp_write.g_entry*"]
modes = ["func"]
reason = "response queue entries, read only behind the synchronized write pointer"

# TEST PORTS IN FUNCTIONAL MODE
# scan_en and test_mode are held at 0 by case analysis in func, so the scan ports
# carry no functional data; the SDC gives them 10% of the core period outside.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0925]
output_ns = [0.0, 0.0925]

# COMMITTED VIEWS
# views/ is copied from the hand-off by make views-commit. The hand-off also holds the
# GDS, netlist and SPEF, which are not committed, so each kind of view is named alone.
# The top's Liberty views are not committed yet (about 3.6 MB each).
[[rebuilt]]
committed = "views/saimaa_ncc_spare/*.lef"
built = "build/handoff/saimaa_ncc_spare/*.lef"

[[rebuilt]]
committed = "views/saimaa_ncc_spare/*.sdc"
built = "build/handoff/saimaa_ncc_spare/*.sdc"

[[rebuilt]]
committed = "views/saimaa_ncc_spare/*.scan"
built = "build/handoff/saimaa_ncc_spare/*.scan"

[[rebuilt]]
committed = "views/saimaa_ncc_spare/*.lib"
built = "build/handoff/saimaa_ncc_spare/*.lib"
