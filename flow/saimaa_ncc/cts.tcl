source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/reports.tcl
source flow/saimaa_ncc/setup.tcl

read_db $::env(BUILD_DIR)/place.odb
read_constraints $::env(SDC)
source flow/common/parasitics.tcl

# PARTITION TRUNK
# The partitions' clock pins hang on a trunk of their own, built first on M6 and M7
# with large SLVT buffers. The register tree is then built from the port and balances
# the hub against the trunk and the insertion delay of the partition's timing view.
# Left to the register tree, the pins were reached through four small buffers on M4
# and M5 at about 150 ps, and the hub was clocked up to 360 ps after the pin.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]
set trunk_net [odb::dbNet_create $block clknet_partition_trunk]
$trunk_net setSigType CLOCK
set trunk_root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_root_buffer] clkbuf_partition_trunk]
set port_box [[$block findBTerm core_clk] getBBox]
$trunk_root setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]
$trunk_root setPlacementStatus PLACED
[$trunk_root findITerm A] connect $port_net
[$trunk_root findITerm Y] connect $trunk_net
foreach partition [lsort [lmap inst [get_cells -filter "ref_name == ncc_lane"] { get_full_name $inst }]] {
  set pin [[$block findInst $partition] findITerm core_clk]
  $pin disconnect
  $pin connect $trunk_net
}
global_connect
detailed_placement
build_clock_trunk clknet_partition_trunk $trunk_root_buffer $trunk_buffers $clock_max_skew $trunk_layers
set_dont_touch [get_nets clknet_partition_trunk*]

source flow/common/cts.tcl

report_stage cts
write_db $::env(BUILD_DIR)/cts.odb
