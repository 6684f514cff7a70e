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
  set_wire_rc -clock -layer $clock_rc_layer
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
  if {[is_clock_gate [get_cells -of_objects $pin]]} {
    continue
  }
  set time [late_arrival $pin]
  if {$time ne ""} {
    dict set sinks $pin $time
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
# Branches
# ============================================================================

proc output_pins {instance} {
  return [get_pins -of_objects $instance -filter "direction == output"]
}

proc load_pins {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Sinks below each tap, found by walking down its clock network
proc walk_down {pin tap} {
  foreach load [load_pins [get_nets -of_objects $pin]] {
    set instance [get_cells -of_objects $load]
    if {[dict exists $::sinks $load]} {
      dict set ::tap_of $load $tap
      continue
    }
    set cell [get_name [get_lib_cells -of_objects $instance]]
    if {[is_clock_gate $instance] || [string match BUF* $cell] || [string match INV* $cell]} {
      foreach output [output_pins $instance] {
        walk_down $output $tap
      }
    }
  }
}

set tap_of {}
set taps [get_cells -quiet $tap_name_pattern]
if {![llength $taps]} {
  puts "ERROR no tap matches $tap_name_pattern"
  exit 2
}
foreach tap $taps {
  foreach output [output_pins $tap] {
    walk_down $output [get_full_name $tap]
  }
}

# Pins from the clock port to a sink: the port, then the input and output
# of every cell on the way, then the sink
proc clock_path {sink} {
  set path [list $sink]
  set pin $sink
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set port [get_ports -quiet -of_objects $net]
      if {![llength $port]} {
        error "no driver ahead of [get_full_name $pin]"
      }
      return [linsert $path 0 $port]
    }
    set driver [lindex $driver 0]
    set path [linsert $path 0 $driver]
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[late_arrival $input] ne ""} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      error "no clock input on [get_full_name [get_cells -of_objects $driver]]"
    }
    set path [linsert $path 0 $pin]
  }
  error "the clock path to [get_full_name $sink] is over 64 cells deep"
}

proc pin_time {pin} {
  set time [late_arrival $pin]
  return [expr {$time eq "" ? 0.0 : $time}]
}

# Segments: trunk (port to the tap's output), tree (tap to the clock gate,
# or to the last buffer's input where there is no gate), gate and leaf
proc branch_segments {sink} {
  set path [clock_path $sink]
  set tap_output ""
  set gate_input ""
  foreach pin [lrange $path 1 end] {
    set instance [get_cells -of_objects $pin]
    set direction [get_property $pin direction]
    if {[string match $::tap_name_pattern [get_full_name $instance]] && $direction eq "output"} {
      set tap_output $pin
    }
    if {[is_clock_gate $instance] && $direction eq "input"} {
      set gate_input $pin
    }
  }
  if {$tap_output eq ""} {
    error "the clock path to [get_full_name $sink] passes no tap"
  }
  if {$gate_input eq ""} {
    set gate_input [lindex $path end-2]
  }
  set at_tap  [pin_time $tap_output]
  set at_gate [pin_time $gate_input]
  set at_sink [pin_time $sink]
  return [list $at_tap [expr {$at_gate - $at_tap}] [expr {$at_sink - $at_gate}] $path]
}

# ============================================================================
# Report
# ============================================================================

set failures {}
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

set macro_masters [list $table_master $bank_master $map_master]
set by_tap {}
dict for {pin time} $sinks {
  if {![dict exists $tap_of $pin]} {
    lappend failures "[get_full_name $pin] is below no tap"
    continue
  }
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set group [dict get $tap_of $pin]
  if {$cell in $macro_masters} {
    append group " (macros)"
  }
  dict lappend by_tap $group $time
}
puts $out "Arrivals by tap (ps)"
puts $out ""
puts $out [format "%-32s %6s %9s %9s %9s" tap sinks earliest latest spread]
foreach group [lsort [dict keys $by_tap]] {
  set times [dict get $by_tap $group]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $out [format "%-32s %6d %9.1f %9.1f %9.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
puts $out ""

set budgets [list trunk $trunk_budget tree $tree_budget gate_and_leaf $leaf_budget]
foreach {title pin} [list "Longest branch" $latest_pin "Shortest branch" $earliest_pin] {
  lassign [branch_segments $pin] at_tap tree leaf path
  puts $out "$title, to [get_full_name $pin]"
  puts $out ""
  puts $out [format "%-16s %9s %9s" segment delay_ps budget_ps]
  foreach {segment delay} [list trunk $at_tap tree $tree gate_and_leaf $leaf] {
    puts $out [format "%-16s %9.1f %9.1f" $segment $delay [dict get $budgets $segment]]
  }
  puts $out [format "%-16s %9.1f %9.1f" total [expr {$at_tap + $tree + $leaf}] $max_insertion]
  puts $out ""
  puts $out [format "  %-80s %9s" pin arrival_ps]
  puts $out [format "  %-80s %9.1f" [get_full_name [lindex $path 0]] 0.0]
  foreach step [lrange $path 1 end] {
    puts $out [format "  %-80s %9.1f" [get_full_name $step] [pin_time $step]]
  }
  puts $out ""
}

if {$insertion > $max_insertion} {
  lappend failures [format "insertion %.1f ps over %.1f ps at %s" $insertion $max_insertion [get_full_name $latest_pin]]
}
if {$skew > $max_skew} {
  lappend failures [format "skew %.1f ps over %.1f ps, %s to %s" $skew $max_skew [get_full_name $earliest_pin] [get_full_name $latest_pin]]
}
foreach failure [lrange $failures 0 19] {
  puts $out "FAIL $failure"
  puts "FAIL $corner $failure"
}
if {[llength $failures] > 20} {
  puts $out "FAIL [expr {[llength $failures] - 20}] more"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $out "CLOCK REPORT $verdict"
close $out
puts [format "CLOCK REPORT %s %s: insertion %.1f ps, skew %.1f ps, %d sinks" \
        $verdict $corner $insertion $skew [dict size $sinks]]
exit [expr {[llength $failures] ? 1 : 0}]
