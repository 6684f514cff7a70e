# ----------------------------------------------------------------------------
# 3_place.tcl    Placement, scan stitching and timing at placement
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir scan_chains.tcl]

set_thread_count $thread_count
read_libraries
read_db $build_dir/2_scan.odb

# scan_en stays free until the report, so that repair buffers its net
set ::scan_en_free 1
read_sdc [require_env SDC]
source $rc_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set_dont_use $repair_dont_use

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

set flops_by_domain {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set domain [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
  }
  dict lappend flops_by_domain $domain $inst
}

# Ports in chain order: clk chains west to east, then cfg_clk
# The scan ports stay where the pin plan puts them
set chain_index 0
set chain_rows  {}

dict for {domain chain_count} $scan_chains {
  if {![dict exists $flops_by_domain $domain]} {
    error "no scan flop is clocked from $domain"
  }
  foreach order [order_chains [dict get $flops_by_domain $domain] $chain_count] {
    set order [settle_tail $order $domain]
    set scan_in  [$block findBTerm "$scan_in_port\[$chain_index\]"]
    set scan_out [$block findBTerm "$scan_out_port\[$chain_index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan port for chain $chain_index"
    }
    stitch_chain $order $scan_in $scan_out

    set head [lindex $order 0]
    set tail [lindex $order end]
    lappend chain_rows [list $chain_index $domain [llength $order] \
      [plain_name [$head getName]] [plain_name [$tail getName]]]
    incr chain_index
  }
}

set chain_file [open $report_dir/3_scan_chains.rpt w]
puts $chain_file [format "%-6s %-8s %7s  %-60s %s" chain clock flops head tail]
foreach row $chain_rows {
  puts $chain_file [format "%-6d %-8s %7d  %-60s %s" {*}$row]
}
close $chain_file
puts "Stitched $chain_index scan chains"

# ============================================================================
# Incremental placement and repair
# ============================================================================

global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# Spare clusters for later changes of metal alone, on free sites
source [file join $flow_dir spares.tcl]
sow_spares
check_placement -verbose
report_spares $report_dir/3_spares.rpt

# Every cell on the supply nets and every supply shape joined to the grid
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "$unpowered supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ============================================================================
# Checkpoint
# ============================================================================

write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# ============================================================================
# Timing at placement
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement

# A gap in the constraints stops the flow: an unclocked register, an
# unconstrained endpoint or a loop. The spare flops, whose clock pins are
# tied low, are the only registers allowed without a clock.
set gaps_file $report_dir/3_place_constraint_gaps.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $gaps_file
set gaps_channel [open $gaps_file]
set gap_lines [split [string trim [read $gaps_channel]] "\n"]
close $gaps_channel
set spare_clocks [lsearch -all -inline -regexp $gap_lines {^\s+spare_\d+_sdf_\d+/CLK$}]
set other_lines [lsearch -all -inline -not -regexp $gap_lines {^\s+spare_\d+_sdf_\d+/CLK$}]
if {[llength $other_lines] == 1 && [llength $spare_clocks] > 0 &&
    [lindex $other_lines 0] eq "Warning: There are [llength $spare_clocks] unclocked register/latch pins."} {
  set other_lines {}
}
if {[llength [lsearch -all -inline -not -exact $other_lines ""]] > 0} {
  error "constraints leave gaps, see $gaps_file"
}

source [file join $flow_dir timing_report.tcl]
report_timing_by_unit $report_dir/3_place_timing.rpt

# ============================================================================
# Congestion
# ============================================================================

# The routes are only read for their overflow; the checkpoint above holds
# the placement alone
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
