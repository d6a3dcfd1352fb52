# The 1.125 GHz revision with spare cells, on release 1.0's logic.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_32x46 = 1.0, fakeram7_64x256 = 5.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "mesh_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["da_*", "llc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_int_lines_per_kcycle"
min = 990

[[goal]]
figure = "fp_line_rate_per_kcycle"
value = "bench_fp_lines_per_kcycle * bench_fp_cycles_per_line"
min = 990

# The outline that the partitions' 54% gives: three partitions of at most
# 10,000 um2 on the 130 um column, 12 um channels, the hub strip and the
# margins, in the bounding box of the L.
[[goal]]
figure = "die_area_um2"
max = 96000
