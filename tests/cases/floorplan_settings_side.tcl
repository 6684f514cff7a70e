# ----------------------------------------------------------------------------
# floorplan_settings_side.tcl    Settings that put the results on the south
# ----------------------------------------------------------------------------

# expect: settings

set pin_groups [lreplace $pin_groups 4 4 south]
