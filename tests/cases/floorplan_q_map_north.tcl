# ----------------------------------------------------------------------------
# floorplan_q_map_north.tcl    Q: member map 40 um off the south edge
# ----------------------------------------------------------------------------

# expect: arrangement

set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 40 * $micron}]
  }
}
