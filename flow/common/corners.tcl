# TIMING CORNERS
# From the clock tree on, setup is repaired at SS and hold at SS and FF in one
# session. The macros have a typical view only, which stands in at both corners.
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_FF_LIBS)] {
  read_liberty -corner ff $lib
}

set_dont_use $::env(PNR_DONT_USE_CELLS)
