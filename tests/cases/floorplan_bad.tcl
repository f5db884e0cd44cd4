# A placed fbc with an unmirrored west SRAM and chain 0 cut from scan_out[0]

read_db $::env(BUILD)/place/fbc.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    break
  }
}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\\?\[0\\?\]$} [$bterm getName]]} {
    $bterm disconnect
  }
}

write_db $::env(BUILD)/check-floorplan-fails/place.odb
