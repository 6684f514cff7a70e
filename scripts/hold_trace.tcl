# ----------------------------------------------------------------------------
# hold_trace.tcl    Hold ends under the margin, by shared clock path
# ----------------------------------------------------------------------------

# Sourced in a layout session after the tree is built and the constraints
# are read. Writes $trace_file: one line for each hold end under
# trace_margin (ps), with the cell where the launch and capture clock paths
# part, and a summary by kind of that cell.

set trace_margin [expr {[info exists trace_margin] ? $trace_margin : 10.0}]

# Clock cells from the register's clock pin up to the root, nearest first
proc clock_ancestors {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [plain_name $pin_name]]
  set chain {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set input "NULL"
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    set iterm $input
  }
  return $chain
}

proc unit_of {name} {
  set parts [split [plain_name $name] /]
  return [join [lrange $parts 0 end-2] /]
}

proc clock_cell_kind {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  if {[string match ICG* $master]} {
    return [expr {[string match *_part* $name] ? "gate copy" : "gate"}]
  }
  if {[string match clkbuf_leaf_* $name]} {
    return "leaf buffer"
  }
  if {[string match clock_*_tap $name] || [string match clock_root $name] || [string match clock_*_at_* $name]} {
    return "trunk"
  }
  return "tree buffer"
}

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $trace_margin -sort_by_slack]

set trace [open $trace_file w]
puts $trace [format "%8s  %-14s %-12s %6s %6s  %s" slack parting same_unit launch capture endpoint]
set summary {}
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set capture_clock_pin [get_property $end endpoint_clock_pin]
  if {$capture_clock_pin eq "" || [get_property $start_pin is_port]} {
    set kind "port"
    set same "-"
    set launch_depth 0
    set capture_depth 0
  } else {
    set launch [clock_ancestors [get_full_name $start_pin]]
    set capture [clock_ancestors [get_full_name $capture_clock_pin]]
    set common ""
    foreach cell $launch {
      if {$cell in $capture} {
        set common $cell
        break
      }
    }
    set launch_depth [lsearch $launch $common]
    set capture_depth [lsearch $capture $common]
    set kind [expr {$common eq "" ? "none" : [clock_cell_kind $common]}]
    set same [expr {[unit_of [get_full_name $start_pin]] eq [unit_of [get_full_name $end_pin]] ? "yes" : "no"}]
  }
  puts $trace [format "%8.1f  %-14s %-12s %6d %6d  %s" $slack [string map {" " _} $kind] $same \
                 $launch_depth $capture_depth [get_full_name $end_pin]]
  dict incr summary "$kind, same unit $same"
}

puts $trace ""
puts $trace "Hold ends under $trace_margin ps by the cell where their clock paths part"
dict for {key count} $summary {
  puts $trace [format "  %-40s %6d" $key $count]
}
close $trace
puts "Traced [llength $ends] hold ends into $trace_file"
