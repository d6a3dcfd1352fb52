read_db $::env(CASE_DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# PICK A SCAN FLOP
# It must drive the next SI pin straight, so that the chain can close around it.
set victim ""
foreach inst [$block getInsts] {
  if {![regexp {^SDFH(x[0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_net [[$inst findITerm SI] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$scan_net eq "NULL" || $output_net eq "NULL"} continue
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      set victim $inst
      set next_scan_input $iterm
      break
    }
  }
  if {$victim ne ""} break
}
if {$victim eq ""} {
  error "no scan flop drives another flop's SI pin in $::env(CASE_DATABASE)"
}

# CLOSE THE CHAIN
$next_scan_input disconnect
$next_scan_input connect $scan_net

# PLAIN FLOP UNDER THE SAME NAME
set name [$victim getName]
set location [$victim getLocation]
set orientation [$victim getOrient]
set nets {}
foreach pin {CLK D QN} {
  lappend nets $pin [[$victim findITerm $pin] getNet]
}
odb::dbInst_destroy $victim
set flop [odb::dbInst_create $block [$db findMaster DFFHQN${drive}_ASAP7_75t_$flavour] $name]
foreach {pin net} $nets {
  if {$net ne "NULL"} {
    [$flop findITerm $pin] connect $net
  }
}
$flop setOrient $orientation
$flop setLocation {*}$location
$flop setPlacementStatus PLACED

write_db $::env(CASE_OUT)
puts "case: $name is a plain DFFHQN${drive}_ASAP7_75t_$flavour"
