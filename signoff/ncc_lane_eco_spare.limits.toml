# The 1.125 GHz revision with spare cells, on release 1.0's logic.
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# The outline that 54% utilization gives: routed standard cells (4,021 um2)
# and the four 128x64 macros (1,124 um2) over 0.54, plus the ring between
# core and die.
[[goal]]
figure = "die_area_um2"
max = 10000
