# ----------------------------------------------------------------------------
# 13_metal.tcl    Checkpoint and checks of the spliced 1.3 layout
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir routing.tcl]

set_thread_count $thread_count
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/13_metal.def
set report_dir $build_dir/reports

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_antennas -report_file $report_dir/13_metal_antennas.rpt
drt::check_drc -output_file $report_dir/13_metal_check_drc.rpt
set violations [violation_count $report_dir/13_metal_check_drc.rpt]
puts "Routing violations: $violations"

# ============================================================================
# Checkpoint
# ============================================================================

write_db      $build_dir/13_metal.odb
write_verilog -remove_cells $fill_cells $build_dir/13_metal.v

if {$violations} {
  error "$violations routing violations are left, see $report_dir/13_metal_check_drc.rpt"
}
