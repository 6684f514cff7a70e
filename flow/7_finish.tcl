# ----------------------------------------------------------------------------
# 7_finish.tcl    Fill, final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set_thread_count $thread_count
read_libraries
read_db $build_dir/6_droute.odb

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Fill
# ============================================================================

# Every gap in every row is filled, so that each well reaches a tap; the
# taps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose

set fillers 0
set taps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -glob $fill_cells $master] >= 0} {
    incr fillers
  } elseif {$master eq $tap_master} {
    incr taps
  }
}
puts "Placed $fillers fill cells beside $taps taps"
if {$taps == 0} {
  error "the design has no tap"
}

# ============================================================================
# Final views
# ============================================================================

write_db      $build_dir/7_finish.odb
write_def     $build_dir/7_finish.def
write_verilog -remove_cells $fill_cells $build_dir/7_finish.v
