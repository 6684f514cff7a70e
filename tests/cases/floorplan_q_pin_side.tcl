# ----------------------------------------------------------------------------
# floorplan_q_pin_side.tcl    Q: descriptor pin moved to the north edge
# ----------------------------------------------------------------------------

# expect: pins

set die [[ord::get_db_block] getDieArea]
set top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name desc_valid -layer M5 -location [list 20.0 $top] -force_to_die_boundary
