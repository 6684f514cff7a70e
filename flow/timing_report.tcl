# ----------------------------------------------------------------------------
# timing_report.tcl    Setup and hold summary with worst paths by unit
# ----------------------------------------------------------------------------

# Unit of a pin: the first two levels of its instance's path, or "ports"
proc unit_of {pin} {
  set name [plain_name [get_full_name $pin]]
  set levels [split $name /]
  if {[llength $levels] == 1} {
    return ports
  }
  if {[llength $levels] == 2} {
    return top
  }
  return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 3)}]] /]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_timing_by_unit {file_name} {
  global report_paths

  set ends [find_timing_paths -path_delay max -group_path_count 50000 \
              -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set failing {}
  foreach end $ends {
    set unit [unit_of [$end pin]]
    if {[$end slack] < 0} {
      dict incr failing $unit
    }
    if {![dict exists $worst $unit]} {
      dict set worst $unit $end
    }
  }

  set setup_wns [expr {[llength $ends] ? [[lindex $ends 0] slack] : 0.0}]
  set setup_tns 0.0
  foreach end $ends {
    if {[$end slack] < 0} {
      set setup_tns [expr {$setup_tns + [$end slack]}]
    }
  }
  set hold_ends [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  set hold_wns [expr {[llength $hold_ends] ? [[lindex $hold_ends 0] slack] : 0.0}]

  set out [open $file_name w]
  puts $out "Setup and hold at the slow corner, ideal clocks, placement parasitics"
  puts $out ""
  puts $out [format "%-24s %10s" "setup_wns_ps" [ps $setup_wns]]
  puts $out [format "%-24s %10s" "setup_tns_ps" [ps $setup_tns]]
  puts $out [format "%-24s %10s" "hold_wns_ps"  [ps $hold_wns]]
  puts $out [format "%-24s %10d" "endpoints"    [llength $ends]]
  puts $out ""
  puts $out "Worst path by unit of the endpoint"
  puts $out ""
  puts $out [format "%-28s %9s %8s %6s  %-52s %s" unit slack_ps failing levels start end]
  foreach {unit end} [lsort -stride 2 -index 1 -command {apply {{a b} {
                        expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] {
    set path  [$end path]
    set start [[$path start_path] pin]
    set data  0
    foreach pin [$path pins] {
      incr data
      if {$pin eq $start} {
        break
      }
    }
    set levels [expr {max(0, ($data - 2) / 2)}]
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $out [format "%-28s %9s %8d %6d  %-52s %s" $unit [ps [$end slack]] $count $levels \
                 [plain_name [get_full_name $start]] [plain_name [get_full_name [$end pin]]]]
  }
  close $out

  report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file_name
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $file_name
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name

  puts [format "Setup WNS %s ps, TNS %s ps, hold WNS %s ps" \
          [ps $setup_wns] [ps $setup_tns] [ps $hold_wns]]
}
