# ----------------------------------------------------------------------------
# 11_repair.tcl    Last repair of the ECO layout on extracted parasitics
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir routing.tcl]
source [file join $eco_dir repair.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/10_change.odb
set start_names [read_start_cell_names $build_dir/10_start_cells.txt]

# Parasitics extracted from the changed layout, read around the constraints
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/10_change.spef
}
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/10_change.spef
}
source $rc_file
foreach {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $post_cts_dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Violations
# ============================================================================

# Setup is held to 60 ps at the slow corner, 10 above sign-off's margin
set eco_setup_margin 60

set_case_analysis 0 [get_ports $scan_enable_port]
set before [report_corner_timing $report_dir/11_repair_timing_before.rpt \
              "Setup and hold of the changed layout, before the last repair"]
set setup_misses [expr {min([lindex [dict get $before slow] 0], [lindex [dict get $before fast] 0]) < $eco_setup_margin}]
unset_case_analysis [get_ports $scan_enable_port]
set hold_misses [expr {[worst_slack -min] < $hold_margin}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
puts "Repair: setup [expr {$setup_misses ? "misses" : "met"}], hold [expr {$hold_misses ? "misses" : "met"}],\
  limits [expr {$limit_misses ? "missed" : "met"}]"

# ============================================================================
# Repair and incremental route
# ============================================================================

# New buffers and sizes of new cells only, as in the change stage
if {$setup_misses || $hold_misses || $limit_misses} {
  set before_nets [net_signatures]
  set saved_fill [save_fill]
  remove_fillers
  set pin_edge_blockages [block_west_pin_edges]
  global_route -start_incremental

  set held [hold_start_cells]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_case_analysis [get_ports $scan_enable_port]
  repair_hold
  detailed_placement
  release_start_cells $held

  global_route -end_incremental
  set touched [unroute_touched $before_nets]
  puts "Routing the new nets and $touched nets whose pins changed"
  detailed_route \
    -output_drc $report_dir/11_repair_drc.rpt \
    -droute_end_iter $droute_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1
  clear_blockages $pin_edge_blockages

  set restored [restore_fill $saved_fill]
  filler_placement $fill_cells
  global_connect
  puts "Fill: $restored of [llength $saved_fill] fill cells put back"
}

check_placement -verbose
check_antennas -report_file $report_dir/11_repair_antennas.rpt
drt::check_drc -output_file $report_dir/11_repair_check_drc.rpt
set violations [violation_count $report_dir/11_repair_check_drc.rpt]
puts "Routing violations: $violations"

# ============================================================================
# Checkpoint
# ============================================================================

write_db      $build_dir/11_repair.odb
write_def     $build_dir/11_repair.def
write_verilog -remove_cells $fill_cells $build_dir/11_repair.v

if {$violations} {
  error "$violations routing violations are left, see $report_dir/11_repair_check_drc.rpt"
}
