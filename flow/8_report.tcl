# ----------------------------------------------------------------------------
# 8_report.tcl    Timing of the ECO's database on its extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/8_eco.odb

# Parasitics before the constraints, as in the ECO
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/8_eco.spef
}

set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]

# Read again, since the output loads were set after the first reading
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/8_eco.spef
}

set report_dir $build_dir/reports
file mkdir $report_dir
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $report_dir/8_eco_timing.rpt \
  "Setup and hold after the ECO, extracted parasitics"
