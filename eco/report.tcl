# ----------------------------------------------------------------------------
# report.tcl    Timing of an ECO database on extracted parasitics
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir corners.tcl]

set stage [require_env STAGE]
set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/$stage.odb

# Parasitics before the constraints and again after, as the 1.1 report
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/$stage.spef
}

set report_dir $build_dir/reports
file mkdir $report_dir
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $report_dir/${stage}_timing.rpt \
  "Setup and hold of $stage, extracted parasitics"
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/${stage}_setup_ends.rpt
report_checks -path_delay max -through [get_nets -quiet {table_miss port_miss}] > $report_dir/${stage}_miss_paths.rpt
unset_case_analysis [get_ports $scan_enable_port]
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${stage}_hold_ends.rpt
