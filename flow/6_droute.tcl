# ----------------------------------------------------------------------------
# 6_droute.tcl    Detailed routing, extraction and routed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir routing.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/5_groute.odb

set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
source $rc_file
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Routing
# ============================================================================

# The guides are made again from the placement of the checkpoint
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set pin_edge_blockages [block_west_pin_edges]
global_route -congestion_report_file $report_dir/6_droute_congestion.rpt

detailed_route \
  -output_drc $report_dir/6_droute_drc.rpt \
  -droute_end_iter $droute_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
clear_blockages $pin_edge_blockages

check_antennas -report_file $report_dir/6_droute_antennas.rpt
drt::check_drc -output_file $report_dir/6_droute_check_drc.rpt

set violations [violation_count $report_dir/6_droute_check_drc.rpt]
puts "Routing violations: $violations"

# ============================================================================
# Checkpoint
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_db  $build_dir/6_droute.odb
write_def $build_dir/6_droute.def

if {$violations} {
  error "$violations routing violations are left, see $report_dir/6_droute_check_drc.rpt"
}

# ============================================================================
# Extraction and routed timing
# ============================================================================

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_droute.spef

foreach corner $corner_names {
  read_spef -corner $corner $build_dir/6_droute.spef
}
set_case_analysis 0 [get_ports $scan_enable_port]
report_corner_timing $report_dir/6_droute_timing.rpt \
  "Setup and hold on the routed design, extracted parasitics"
