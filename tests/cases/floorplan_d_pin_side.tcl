# ----------------------------------------------------------------------------
# floorplan_d_pin_side.tcl    D: result pin moved to the west edge
# ----------------------------------------------------------------------------

# expect: pins

place_pin -pin_name res_valid -layer M4 -location {0.0 20.0} -force_to_die_boundary
