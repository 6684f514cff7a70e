# ----------------------------------------------------------------------------
# floorplan_channel_blockage.tcl    Soft blockage over the table channel
# ----------------------------------------------------------------------------

# expect: blockages

set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend tables [$inst getBBox]
  }
}
set tables [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tables]
lassign $tables west east
set blockage [odb::dbBlockage_create [ord::get_db_block] \
  [$west xMax] [$west yMin] [$east xMin] [expr {[$west yMin] + 20000}]]
$blockage setSoft
