# A DEF lists the supply pins first, so a database read from one has them first too,
# and the partition abstract then puts VDD and VSS ahead of the signal pins. Each
# supply pin is made again, which puts it back after the signal pins, where the
# revision's own database has it.
proc move_supply_pins_last {} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
    set io [$bterm getIoType]
    set sig [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} {
      $bterm setSpecial
    }
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      }
      $bpin setPlacementStatus $status
    }
  }
}
