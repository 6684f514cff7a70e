# ----------------------------------------------------------------------------
# 9_handoff.tcl    Abstract, timing view and netlist for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]

set_thread_count $thread_count

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the level above
set corner [require_env HANDOFF_CORNER]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corner_process $corner]] {
  read_liberty $lib
}
read_db $build_dir/8_eco.odb

# The views are written without the port drivers, which the level above
# supplies itself
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
read_spef $build_dir/8_eco.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name lif_$corner $handoff_dir/lif_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/lif.lef
  write_verilog $handoff_dir/lif.v
  write_sdc $handoff_dir/lif.sdc
}
