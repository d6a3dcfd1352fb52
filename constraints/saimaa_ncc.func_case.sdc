# Sign-off's functional mode holds the scan enable and the test mode at 0, which keeps
# the reset bypass muxes on their synchronizers. The flow reads the functional SDC
# without these lines, so that its repair also covers the scan and test paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
