# ----------------------------------------------------------------------------
# floorplan_d_settings_utilization.tcl    D: settings at 60% utilization
# ----------------------------------------------------------------------------

# expect: settings

set utilization 0.60
