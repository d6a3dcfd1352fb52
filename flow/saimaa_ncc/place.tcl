source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/saimaa_ncc/setup.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

# One chain for the hub's core_clk flops and one for its mesh_clk flops. The
# partitions' own chains are joined to their scan pins by the RTL.
set by_clock [scan_flops_by_clock]
if {[lsort [dict keys $by_clock]] ne {core_clk mesh_clk}} {
  error "scan flops hang from clocks [dict keys $by_clock], not core_clk and mesh_clk alone"
}
set scan_groups [list \
  [dict get $by_clock core_clk] [list $core_chain] \
  [dict get $by_clock mesh_clk] [list $mesh_chain]]

source flow/common/place.tcl

report_stage place
write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/place.v

