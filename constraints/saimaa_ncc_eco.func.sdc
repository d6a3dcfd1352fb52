# 1.125 GHZ REVISION
# The base constraints with the shorter core period, 3% of it as setup uncertainty,
# and 355 ps outside on the data-array and LLC ports.
set core_period 888
set core_setup_uncertainty 26.7
set array_budget 355

source constraints/saimaa_ncc.func.sdc
