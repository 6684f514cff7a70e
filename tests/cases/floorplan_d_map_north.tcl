# ----------------------------------------------------------------------------
# floorplan_d_map_north.tcl    D: member map 30 um north of its band
# ----------------------------------------------------------------------------

# expect: arrangement

set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 30 * $micron}]
  }
}
