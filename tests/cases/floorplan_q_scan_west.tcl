# ----------------------------------------------------------------------------
# floorplan_q_scan_west.tcl    Q: scan pin west of the descriptor pins
# ----------------------------------------------------------------------------

# expect: pins

# Still on the south edge and clear of the clock pins, between rst_n and
# desc_valid
place_pin -pin_name scan_en -layer M5 -location {9.0 0.0} -force_to_die_boundary
