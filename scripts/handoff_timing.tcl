# ----------------------------------------------------------------------------
# handoff_timing.tcl    Routed timing of one mode at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir corners.tcl]

set_thread_count [require_env HANDOFF_THREADS]

set corner      [require_env HANDOFF_CORNER]
set mode        [require_env SIGNOFF_MODE]
set report_file [require_env TIMING_REPORT]

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corner_process $corner]] {
  read_liberty $lib
}
# The 1.1 layout's last stage, or the ECO's last stage with HANDOFF_STAGE
set stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "8_eco"}]
read_db $build_dir/$stage.odb

# Timed as sign-off times the block, with the port drivers and loads. The
# parasitics come first, so that the port budgets count from the register
# that sign-off picks as the mean, and again after the output loads.
read_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

# ============================================================================
# Summary by path group and capture clock
# ============================================================================

proc group_summary {out delay title} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set key [list [string map {" " _} [$end path_group_name]] [clock_name [$end target_clk]]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 $slack 0.0 0]
    }
    lassign [dict get $rows $key] count worst total failing
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set rows $key [list $count [expr {min($worst, $slack)}] $total $failing]
  }

  puts $out $title
  puts $out ""
  puts $out [format "%-16s %-9s %9s %9s %10s %8s" group clock endpoints wns_ps tns_ps failing]
  set all_count 0
  set all_worst ""
  set all_total 0.0
  set all_failing 0
  foreach key [lsort -dictionary [dict keys $rows]] {
    lassign [dict get $rows $key] count worst total failing
    puts $out [format "%-16s %-9s %9d %9.1f %10.1f %8d" {*}$key $count $worst $total $failing]
    incr all_count $count
    set all_worst [expr {$all_worst eq "" ? $worst : min($all_worst, $worst)}]
    set all_total [expr {$all_total + $total}]
    incr all_failing $failing
  }
  puts $out [format "%-16s %-9s %9d %9.1f %10.1f %8d" all -- $all_count \
               [expr {$all_worst eq "" ? 0.0 : $all_worst}] $all_total $all_failing]
  puts $out ""
  puts [format "%-5s %-5s %-5s WNS %7.1f ps, TNS %9.1f ps, %d failing of %d endpoints" \
          $::mode $::corner $delay [expr {$all_worst eq "" ? 0.0 : $all_worst}] \
          $all_total $all_failing $all_count]
}

# ============================================================================
# Ports against their budgets
# ============================================================================

# Worst path of a port group at one delay that the clock captures
proc port_worst {ports direction clock delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    if {[clock_name [$end target_clk]] eq $clock} {
      return $end
    }
  }
  return ""
}

# Delay inside the block: from the port to the capturing pin, or from the
# launching clock pin to the port
proc inside_delay {end} {
  set path [$end path]
  return [expr {[$path arrival] - [[$path start_path] arrival]}]
}

proc port_timing {out groups} {
  puts $out "Ports against their budgets"
  puts $out ""
  puts $out [format "%-13s %-3s %-8s %9s %14s %13s %9s  %s" \
               ports dir clock budget_ps setup_slack_ps hold_slack_ps inside_ps worst_port]
  foreach {name ports direction clock budget} $groups {
    set setup [port_worst $ports $direction $clock max]
    set hold  [port_worst $ports $direction $clock min]
    if {$setup eq "" || $hold eq ""} {
      puts $out [format "%-13s %-3s %-8s %9.1f %14s %13s %9s  %s" \
                   $name $direction $clock $budget -- -- -- "no path timed"]
      continue
    }
    set port [expr {$direction eq "in" ? [[[$setup path] start_path] pin] : [$setup pin]}]
    puts $out [format "%-13s %-3s %-8s %9.1f %14s %13s %9s  %s" \
                 $name $direction $clock $budget [ps [$setup slack]] [ps [$hold slack]] \
                 [ps [inside_delay $setup]] [get_full_name $port]]
  }
  puts $out ""
}

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

proc largest_fanout {} {
  set largest 0
  set largest_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $largest} {
      set largest $loads
      set largest_net [plain_name [$net getName]]
    }
  }
  return [list $largest $largest_net]
}

proc electrical {out} {
  puts $out "Slew, capacitance and fanout"
  puts $out ""
  puts $out [format "%-16s %10s" check violations]
  puts $out [format "%-16s %10d" max_slew        [sta::max_slew_violation_count]]
  puts $out [format "%-16s %10d" max_capacitance [sta::max_capacitance_violation_count]]
  if {[sta::max_fanout_check_limit] < 1e20} {
    puts $out [format "%-16s %10d" max_fanout [sta::max_fanout_violation_count]]
  } else {
    puts $out [format "%-16s %10s  %s" max_fanout -- "no limit in the libraries or constraints"]
  }
  lassign [largest_fanout] fanout net
  puts $out [format "%-16s %10d  %s" largest_fanout $fanout $net]
  puts $out ""
}

# ============================================================================
# Report
# ============================================================================

set out [open $report_file w]
puts $out "Timing of $top_module in mode $mode at corner $corner, grade [require_env HANDOFF_GRADE] at $::env(LIF_CORE_PERIOD) ps"
puts $out "Design $stage.odb, parasitics $stage.spef, [file tail [require_env SDC]] with port drivers and loads"
puts $out ""
group_summary $out max "Setup by path group and capture clock"
group_summary $out min "Hold by path group and capture clock"

# Port groups of the constraints with their budgets (ps). scan_en is left
# out, since each mode holds it constant.
port_timing $out [list \
  descriptor   $desc_in      in  clk     $desc_budget \
  ready        $desc_out     out clk     $desc_budget \
  result       $res_out      out clk     $res_budget \
  register     $cfg_in       in  cfg_clk $cfg_budget \
  register     $cfg_out      out cfg_clk $cfg_budget \
  scan         $scan_clk_in  in  clk     $scan_clk_budget \
  scan         $scan_clk_out out clk     $scan_clk_budget \
  scan         [get_ports scan_in[7]]  in  cfg_clk $scan_cfg_budget \
  scan         [get_ports scan_out[7]] out cfg_clk $scan_cfg_budget]
electrical $out
close $out

report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $report_file

# Worst paths of every group
set path_count 5
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
