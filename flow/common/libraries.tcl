# TIMING LIBRARIES
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_SS_LIBS)] {
  read_liberty $lib
}

# Repair keeps the flops and clock gates of the first flavour.
set_dont_use $::env(PNR_DONT_USE_CELLS)
