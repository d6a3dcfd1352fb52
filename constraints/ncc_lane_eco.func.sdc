# 1.125 GHZ REVISION
# The base constraints with the shorter period and 3% of it as setup uncertainty.
# The port budgets come from the routed top's wires (specification, Port budgets),
# not from the base's shares of the period.
set period 888
set setup_uncertainty 26.7
set input_budget 440
set output_budget 580

source constraints/ncc_lane.func.sdc
