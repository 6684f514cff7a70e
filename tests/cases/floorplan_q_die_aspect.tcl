# ----------------------------------------------------------------------------
# floorplan_q_die_aspect.tcl    Q: die 10 um wider than tall
# ----------------------------------------------------------------------------

# expect: aspect

# Widened to the east, where Q has no ports
set die [[ord::get_db_block] getDieArea]
[ord::get_db_block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] [$die yMax]]
