# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir corners.tcl]

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR environment variable $name is not set"
    exit 2
  }
  return $::env($name)
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set def_file      [require_env CLOCK_DEF]
set corner        [require_env CLOCK_CORNER]
set report_file   [require_env CLOCK_REPORT]
set parasitics    [env_or CLOCK_SPEF ""]
set max_insertion [env_or MAX_INSERTION_PS 350]
set max_skew      [env_or MAX_SKEW_PS 80]
set clock_name    clk

if {![dict exists $corner_process $corner]} {
  puts "ERROR corner $corner is none of [dict keys $corner_process]"
  exit 2
}

# ============================================================================
# Design at one corner
# ============================================================================

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_lib_files [dict get $corner_process $corner]] {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
source $rc_file

# Only a routed design's own parasitics count; the estimate is for trials
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
  set parasitics_note "placement estimate"
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
  set parasitics_note [file tail $parasitics]
} else {
  puts "ERROR no parasitics: CLOCK_SPEF '$parasitics' does not exist"
  exit 2
}

# ============================================================================
# Arrivals
# ============================================================================

# Late arrival of the clock's rising edge at a pin, derates included (ps);
# "" where the clock does not reach it
proc late_arrival {pin} {
  set name [get_full_name $pin]
  if {[info exists ::arrival_cache($name)]} {
    return $::arrival_cache($name)
  }
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "\\m$::clock_name \\^ \\(clock prop" [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  set ::arrival_cache($name) $latest
  return $latest
}

proc is_clock_gate {instance} {
  set cell [get_lib_cells -of_objects $instance]
  return [expr {[string match ICG* [get_name $cell]]}]
}

# Arrivals are read from the timer's graph, so time it first
report_worst_slack -max

set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[is_clock_gate $instance]} {
    continue
  }
  set time [late_arrival $pin]
  if {$time ne ""} {
    dict set sinks [get_full_name $pin] $time
  }
}
if {[dict size $sinks] == 0} {
  puts "ERROR the clock $clock_name reaches no register"
  exit 2
}

set latest_pin ""
set earliest_pin ""
dict for {pin time} $sinks {
  if {$latest_pin eq "" || $time > [dict get $sinks $latest_pin]} {
    set latest_pin $pin
  }
  if {$earliest_pin eq "" || $time < [dict get $sinks $earliest_pin]} {
    set earliest_pin $pin
  }
}
set insertion [dict get $sinks $latest_pin]
set skew [expr {$insertion - [dict get $sinks $earliest_pin]}]

# ============================================================================
# Branch of a sink
# ============================================================================

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    return $candidate
  }
  foreach port [get_ports -of_objects $net] {
    return $port
  }
  return ""
}

proc clock_input_of {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[late_arrival $pin] ne ""} {
      return $pin
    }
  }
  return ""
}

# Pins from the clock port to a sink: port, then input and output of
# every cell on the way, then the sink
proc clock_path {sink} {
  set path [list $sink]
  set pin [get_pins $sink]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      error "no driver ahead of [get_full_name $pin]"
    }
    if {[get_ports -quiet [get_full_name $driver]] ne "" && [llength [get_cells -quiet -of_objects $driver]] == 0} {
      return [linsert $path 0 [get_full_name $driver]]
    }
    set path [linsert $path 0 [get_full_name $driver]]
    set pin [clock_input_of [get_cells -of_objects $driver]]
    if {$pin eq ""} {
      error "no clock input on [get_full_name [get_cells -of_objects $driver]]"
    }
    set path [linsert $path 0 [get_full_name $pin]]
  }
  error "the clock path to $sink is over 64 cells deep"
}

proc pin_time {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    return 0.0
  }
  return [late_arrival $object]
}

# Segments: trunk (port to the tap's output), tree (tap to the clock gate,
# or to the last buffer's input where there is no gate), gate and leaf
proc branch_segments {sink} {
  set path [clock_path $sink]
  set tap_output ""
  set gate_input ""
  foreach name $path {
    set instance [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {$instance eq ""} {
      continue
    }
    set cell_name [get_full_name $instance]
    if {[string match $::tap_name_pattern $cell_name] && [get_property [get_pins $name] direction] eq "output"} {
      set tap_output $name
    }
    if {[is_clock_gate $instance] && [get_property [get_pins $name] direction] eq "input"} {
      set gate_input $name
    }
  }
  if {$tap_output eq ""} {
    error "the clock path to $sink passes no tap"
  }
  if {$gate_input eq ""} {
    set gate_input [lindex $path end-2]
  }
  set at_tap  [pin_time $tap_output]
  set at_gate [pin_time $gate_input]
  set at_sink [pin_time $sink]
  set tap [get_full_name [get_cells -of_objects [get_pins $tap_output]]]
  return [list $tap $at_tap [expr {$at_gate - $at_tap}] [expr {$at_sink - $at_gate}] $gate_input $path]
}

# ============================================================================
# Report
# ============================================================================

set out [open $report_file w]
puts $out "Clock $clock_name at corner $corner, late arrivals with the constraints' derates"
puts $out "Design [file tail $def_file], parasitics from $parasitics_note"
puts $out ""
puts $out [format "%-28s %10s %10s" figure value limit]
puts $out [format "%-28s %10d" sinks [dict size $sinks]]
puts $out [format "%-28s %10.1f %10.1f" insertion_ps $insertion $max_insertion]
puts $out [format "%-28s %10.1f %10.1f" skew_ps $skew $max_skew]
puts $out [format "%-28s %10.1f" earliest_ps [dict get $sinks $earliest_pin]]
puts $out ""

# Arrivals by tap, the macros' clock pins apart
set by_tap {}
set failures {}
dict for {pin time} $sinks {
  if {[catch {branch_segments $pin} segments]} {
    lappend failures "untraced $pin: $segments"
    continue
  }
  set tap [lindex $segments 0]
  set instance [get_cells -of_objects [get_pins $pin]]
  set cell_name [get_name [get_lib_cells -of_objects $instance]]
  set group [expr {$cell_name in [list $table_master $bank_master $map_master] ? "$tap macros" : $tap}]
  dict lappend by_tap $group $time
}
puts $out "Arrivals by tap (ps)"
puts $out ""
puts $out [format "%-40s %6s %9s %9s %9s" tap sinks earliest latest spread]
foreach group [lsort [dict keys $by_tap]] {
  set times [dict get $by_tap $group]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%-40s %6d %9.1f %9.1f %9.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
puts $out ""

set budgets [list trunk $trunk_budget tree $tree_budget gate_and_leaf $leaf_budget]
foreach {title pin} [list "Longest branch" $latest_pin "Shortest branch" $earliest_pin] {
  lassign [branch_segments $pin] tap at_tap tree leaf gate_input path
  puts $out "$title, to $pin"
  puts $out ""
  puts $out [format "%-16s %9s %9s" segment delay_ps budget_ps]
  foreach {segment delay} [list trunk $at_tap tree $tree gate_and_leaf $leaf] {
    puts $out [format "%-16s %9.1f %9.1f" $segment $delay [dict get $budgets $segment]]
  }
  puts $out [format "%-16s %9.1f %9.1f" total [expr {$at_tap + $tree + $leaf}] $max_insertion]
  puts $out ""
  puts $out [format "  %-80s %9s" pin arrival_ps]
  foreach name $path {
    puts $out [format "  %-80s %9.1f" $name [pin_time $name]]
  }
  puts $out ""
}

if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %.1f ps at %s" $insertion $max_insertion $latest_pin]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %.1f ps, %s to %s" $skew $max_skew $earliest_pin $latest_pin]
}
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL $corner $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $out "CLOCK REPORT $verdict"
close $out
puts [format "CLOCK REPORT %s %s: insertion %.1f ps, skew %.1f ps, %d sinks" \
        $verdict $corner $insertion $skew [dict size $sinks]]
exit [expr {[llength $failures] ? 1 : 0}]
