# ----------------------------------------------------------------------------
# corners.tcl    Two-corner libraries and timing summaries
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries
# ============================================================================

proc corner_lib_files {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  return [concat $files $::macro_lib_files]
}

# Corners must be named before any Liberty is read
proc read_corner_libraries {} {
  define_corners {*}$::corner_names
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach corner $::corner_names {
    foreach lib [corner_lib_files [dict get $::corner_process $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ============================================================================
# Timing summary
# ============================================================================

proc corner_slacks {corner delay} {
  set ends [find_timing_paths -corner $corner -path_delay $delay \
              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : 0.0}]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Slacks come back in seconds, whatever the unit of the libraries.
# One line per corner, in ps, then the worst paths and limit violations.
# Returns a dict of the figures for the run table.
proc report_corner_timing {file_name title} {
  set out [open $file_name w]
  puts $out $title
  puts $out ""
  puts $out [format "%-8s %12s %12s %8s %12s %12s %8s" \
               corner setup_wns setup_tns failing hold_wns hold_tns failing]
  set figures {}
  foreach corner $::corner_names {
    lassign [corner_slacks $corner max] setup_wns setup_tns setup_failing
    lassign [corner_slacks $corner min] hold_wns hold_tns hold_failing
    puts $out [format "%-8s %12.1f %12.1f %8d %12.1f %12.1f %8d" $corner \
                 $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
    dict set figures $corner [list $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  puts $out ""
  close $out

  foreach corner $::corner_names {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file_name
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 >> $file_name
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file_name

  dict for {corner values} $figures {
    puts [format "%-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
            $corner {*}$values]
  }
  return $figures
}

# Hold repair, with the kit's delay cells allowed for this call only
source [file join $flow_dir .. tools hold_repair.tcl]

proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
  set_dont_use $::hold_cells
}
