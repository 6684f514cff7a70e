# ----------------------------------------------------------------------------
# floorplan_q_table_orient.tcl    Q: east table turned away from the channel
# ----------------------------------------------------------------------------

# expect: orientation

# R180 is the west table's orientation in the MX trial and wrong for the
# east table in both trials: its pins face the east edge. The macro keeps
# its footprint.
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend tables [list [[$inst getBBox] xMin] $inst]
  }
}
set east [lindex [lsort -integer -index 0 $tables] end 1]
set box  [$east getBBox]
lassign [list [$box xMin] [$box yMin]] x0 y0
$east setPlacementStatus PLACED
$east setOrient R180
lassign [$east getLocation] x y
set box  [$east getBBox]
$east setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
