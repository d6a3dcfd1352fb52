# A round that moved 3.4% of the base cells and left 26% SLVT.
source flow/common/eco_limits.tcl
check_eco_limits 3.4 3 26.0 25
