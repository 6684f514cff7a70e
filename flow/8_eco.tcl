# ----------------------------------------------------------------------------
# 8_eco.tcl    Repair of the last violations on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir routing.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/7_finish.odb

# Parasitics from the open extractor with the kit's via resistance, as
# sign-off extracts them; the layout tool's own read up to 5.7 ps more hold
# slack on the macros' inputs (run record 011). They are read before the
# constraints, so that the port budgets count from the register that
# sign-off picks as the mean.
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/7_finish.spef
}

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]

# Read again, since the output loads were set after the first reading
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/7_finish.spef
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
# Violations on the routed design
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable_port]
set before [report_corner_timing $report_dir/8_eco_timing_before.rpt \
              "Setup and hold on the finished design, before the ECO"]
set setup_misses [expr {min([lindex [dict get $before slow] 0], [lindex [dict get $before fast] 0]) < $setup_margin}]
unset_case_analysis [get_ports $scan_enable_port]
set hold_misses [expr {[worst_slack -min] < $hold_margin}]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
drt::check_drc -output_file $report_dir/8_eco_drc_before.rpt
set route_misses [violation_count $report_dir/8_eco_drc_before.rpt]
puts "ECO: setup [expr {$setup_misses ? "misses" : "met"}], hold [expr {$hold_misses ? "misses" : "met"}],\
  limits [expr {$limit_misses ? "missed" : "met"}], $route_misses routing violations"

# ============================================================================
# Repair and incremental route
# ============================================================================

if {$setup_misses || $hold_misses || $limit_misses || $route_misses} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  set pin_edge_blockages [block_west_pin_edges]
  global_route -start_incremental
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports $scan_enable_port]
  repair_hold

  # Only new and resized cells move; the rest are locked while legalizing
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route \
    -output_drc $report_dir/8_eco_drc.rpt \
    -droute_end_iter $droute_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1
  clear_blockages $pin_edge_blockages
  filler_placement $fill_cells
  global_connect
}

check_placement -verbose
check_antennas -report_file $report_dir/8_eco_antennas.rpt
drt::check_drc -output_file $report_dir/8_eco_check_drc.rpt
set violations [violation_count $report_dir/8_eco_check_drc.rpt]
puts "Routing violations: $violations"

# ============================================================================
# Checkpoint
# ============================================================================

write_db      $build_dir/8_eco.odb
write_def     $build_dir/8_eco.def
write_verilog -remove_cells $fill_cells $build_dir/8_eco.v

if {$violations} {
  error "$violations routing violations are left, see $report_dir/8_eco_check_drc.rpt"
}
