# ----------------------------------------------------------------------------
# floorplan_d_channel_blockage.tcl    D: soft blockage in a tile channel
# ----------------------------------------------------------------------------

# expect: blockages

# Across the channel of the northmost tile of the west column, where the
# tile's compare and read select stand
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set banks [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $banks]]
lassign [lindex $banks 0] west_x0 west_y0 west_x1
set east_x0 ""
foreach bank $banks {
  lassign $bank x0 y0
  if {$y0 == $west_y0 && $x0 > $west_x0 && $east_x0 eq ""} {
    set east_x0 $x0
  }
}
set blockage [odb::dbBlockage_create [ord::get_db_block] $west_x1 $west_y0 $east_x0 [expr {$west_y0 + 10000}]]
$blockage setSoft
