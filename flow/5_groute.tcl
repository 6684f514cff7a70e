# ----------------------------------------------------------------------------
# 5_groute.tcl    Global routing and repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir routing.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/4_cts.odb

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $post_cts_dont_use

set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
set pin_edge_blockages [block_west_pin_edges]
global_route -congestion_report_file $report_dir/5_groute_congestion.rpt -verbose

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -global_routing
report_corner_timing $report_dir/5_groute_timing_before.rpt \
  "Setup and hold on global routes, before repair"

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Power recovery: cells that repair sized up while the wires were
# estimated are sized down where the global routes leave slack
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_groute_congestion.rpt
check_placement -verbose
global_connect
clear_blockages $pin_edge_blockages

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/5_groute.odb
write_def $build_dir/5_groute.def

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -global_routing
set figures [report_corner_timing $report_dir/5_groute_timing.rpt \
               "Setup and hold on global routes, after repair"]

# Detailed routing takes long; a design that is far from meeting setup
# goes back to repair first
set slow_wns [lindex [dict get $figures slow] 0]
if {$slow_wns < $route_setup_floor} {
  error [format "setup WNS %.1f ps at the slow corner is under %.1f ps: not ready for detailed routing" \
           $slow_wns $route_setup_floor]
}
