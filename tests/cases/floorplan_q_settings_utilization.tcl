# ----------------------------------------------------------------------------
# floorplan_q_settings_utilization.tcl    Q: settings at 60% utilization
# ----------------------------------------------------------------------------

# expect: settings

set utilization 0.60
