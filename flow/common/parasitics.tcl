# WIRE VALUES
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The trees are routed on M4 and
# above, and M5 has 19 ohm/um, so estimates take M5.
set_wire_rc -clock -layer M5
