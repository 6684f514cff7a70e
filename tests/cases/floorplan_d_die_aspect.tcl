# ----------------------------------------------------------------------------
# floorplan_d_die_aspect.tcl    D: die 10 um wider than 2 to 1
# ----------------------------------------------------------------------------

# expect: aspect

set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] [$die yMax]]
