include = "signoff/ncc_lane.limits.toml"
design = "designs/ncc_lane.json"

[files]
synth = "build/ncc_lane/synth.v"
def = "build/ncc_lane/final.def"
gds = "build/ncc_lane/final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
