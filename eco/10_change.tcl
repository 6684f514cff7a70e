# ----------------------------------------------------------------------------
# 10_change.tcl    Functional ECO and spare cells on the 1.1 layout
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir routing.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $eco_dir repair.tcl]
source [file join $eco_dir scan.tcl]
source [file join $eco_dir spares.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db [require_env START_DB]

# Parasitics of the start, read around the constraints as the 1.1 ECO did
set start_spef [require_env START_SPEF]
foreach corner $corner_names {
  read_spef -corner $corner $start_spef
}
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner $start_spef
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
# Start
# ============================================================================

set start_names [start_cell_names]
write_start_cell_names $start_names $build_dir/10_start_cells.txt
set before_nets [net_signatures]
set saved_fill  [save_fill]
puts "Start: [dict size $start_names] cells, [llength $saved_fill] fill cells"

remove_fillers
set pin_edge_blockages [block_west_pin_edges]
global_route -start_incremental

# ============================================================================
# Netlist change
# ============================================================================

source [file join $eco_dir netlist.tcl]

# ============================================================================
# Placement of the new cells
# ============================================================================

# A register starts on the register whose clock branch it joins; a gate at
# the centre of its placed neighbours, over nets of up to 16 pins, so that
# clock, reset and scan enable nets do not pull it
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [inst_center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

foreach {register seed} $eco_register_seeds {
  lassign [inst_center [start_inst $seed]] x y
  place_at $register $x $y
}
for {set pass 0} {$pass < 8} {incr pass} {
  set waiting 0
  foreach inst $eco_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {[llength $centre]} {
      place_at $inst {*}$centre
    } else {
      incr waiting
    }
  }
  if {!$waiting} {
    break
  }
}
if {$waiting} {
  error "$waiting new cells have no placed neighbour"
}

# ============================================================================
# Spare cells
# ============================================================================

set spare_cells [sow_spares]

# ============================================================================
# Legalization
# ============================================================================

set held [hold_start_cells]
detailed_placement
release_start_cells $held
check_placement -verbose
report_spares $report_dir/10_spares.rpt

# ============================================================================
# Scan
# ============================================================================

stitch_registers $eco_registers
write_chain_report $report_dir/10_scan_chains.rpt

# ============================================================================
# Repair of the changed paths
# ============================================================================

# New buffers and sizes of new cells only: every start cell is held. The
# new paths are repaired to 60 ps, above the 50 ps kept at sign-off, since
# their wires are still estimates here.
set eco_setup_margin 60
set held [hold_start_cells]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_hold
detailed_placement
release_start_cells $held
check_placement -verbose

# ============================================================================
# Incremental routing
# ============================================================================

global_route -end_incremental
set touched [unroute_touched $before_nets]
puts "Routing the new nets and $touched start nets whose pins changed"

detailed_route \
  -output_drc $report_dir/10_change_drc.rpt \
  -droute_end_iter $droute_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1
clear_blockages $pin_edge_blockages

# ============================================================================
# Fill
# ============================================================================

set restored [restore_fill $saved_fill]
filler_placement $fill_cells
global_connect
puts "Fill: $restored of [llength $saved_fill] start fill cells put back"

check_placement -verbose
check_antennas -report_file $report_dir/10_change_antennas.rpt
drt::check_drc -output_file $report_dir/10_change_check_drc.rpt
set violations [violation_count $report_dir/10_change_check_drc.rpt]
puts "Routing violations: $violations"

# ============================================================================
# Checkpoint
# ============================================================================

write_db      $build_dir/10_change.odb
write_def     $build_dir/10_change.def
write_verilog -remove_cells $fill_cells $build_dir/10_change.v

if {$violations} {
  error "$violations routing violations are left, see $report_dir/10_change_check_drc.rpt"
}
