# ----------------------------------------------------------------------------
# 9_handoff.tcl    Abstract, timing views, netlists and SDC for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]

set_thread_count [require_env HANDOFF_THREADS]

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the level above
set corner [require_env HANDOFF_CORNER]
set mode   [require_env SIGNOFF_MODE]
set grade  [require_env HANDOFF_GRADE]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corner_process $corner]] {
  read_liberty $lib
}
# The 1.1 layout's last stage, or the ECO's last stage with HANDOFF_STAGE
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "8_eco"}]
read_db $build_dir/$stage.odb

# The views are written without the port drivers, which the level above
# supplies itself. A driver left in would be counted into every arc of the
# clock port as well. The parasitics are read before the constraints, so
# that the port budgets count from the register that sign-off picks, and
# again after them for the output loads.
set ::clock_tree_built 1
set ::port_drivers 0
read_spef $build_dir/$stage.spef
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef

# ============================================================================
# Timing view and constraints
# ============================================================================

# The views and netlists are the same at every grade and come from the
# sessions of the grade at whose period the layout was closed
if {$mode eq "func" && $grade eq $view_grade} {
  write_timing_model -library_name lif_$corner $handoff_dir/lif_$corner.lib
}

# The port budgets count from a register at the mean clock arrival, and the
# slow corner picks that register
if {$corner eq "slow"} {
  write_sdc $handoff_dir/lif_${grade}_$mode.sdc
}

# ============================================================================
# Abstract and netlists
# ============================================================================

if {$mode eq "func" && $corner eq "slow" && $grade eq $view_grade} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lif.lef

  # Timing netlist without the cells that have no timing view
  write_verilog -remove_cells [concat $fill_cells $tap_master] $handoff_dir/lif.v

  # Layout netlist with supplies, taps and fill
  write_verilog -include_pwr_gnd $handoff_dir/lif_lvs.v
}
