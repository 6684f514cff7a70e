# ----------------------------------------------------------------------------
# floorplan_q_settings_rows.tcl    Q: settings for a core twice as tall
# ----------------------------------------------------------------------------

# expect: settings

# 1,290 rows would make the die 178.47 x 352.62 um, not square
set core_rows 1290
