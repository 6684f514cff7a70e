# ----------------------------------------------------------------------------
# 4_cts.tcl    Clock trunk, trees, and repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir timing_report.tcl]

set_thread_count $thread_count
read_corner_libraries
read_db $build_dir/3_place.odb

set ::scan_en_free 1
read_sdc [require_env SDC]
source $rc_file
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

lassign [inst_box_um [lindex [macros_of $table_master] 0]] - table_y0
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_h   [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# ============================================================================
# Clock nets and sinks
# ============================================================================

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$bterm getNet]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc gated_nets {net} {
  set gated {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend gated [$output getNet]
      }
    }
  }
  return $gated
}

set clk_net     [port_net clk]
set cfg_clk_net [port_net cfg_clk]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers. They are hung on the register tree below.
set macro_clock_pins {}
foreach iterm [net_loads $clk_net] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Took [llength $macro_clock_pins] macro clock pins off the clock net"

# ============================================================================
# Buffers placed by hand
# ============================================================================

proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers a straight run from one point to the next, no stage longer than
# trunk_stage; returns the net at the far end
proc trunk_run {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::trunk_stage - 1e-6)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    set net [add_buffer "${name}_$stage" $::trunk_buffer $x $y $net]
    lappend ::trunk_nets $net
    lappend ::trunk_insts [$::block findInst "${name}_$stage"]
  }
  return $net
}

# ============================================================================
# Regions and taps
# ============================================================================

# South of the table: split at the bank column's east edge. North of it:
# split halfway up the bank column.
set column_x1 0.0
foreach inst [macros_of $bank_master] {
  set column_x1 [expr {max($column_x1, [lindex [inst_box_um $inst] 2])}]
}
set split_y [expr {($table_y0 + $core_y1) / 2}]

proc region_of {x y} {
  if {$y < $::table_y0} {
    return [expr {$x < $::column_x1 ? "south_west" : "south_east"}]
  }
  return [expr {$y < $::split_y ? "middle" : "north"}]
}

set region_sinks {}
foreach iterm [net_loads $clk_net] {
  lassign [iterm_xy $iterm] x y
  dict lappend region_sinks [region_of $x $y] $iterm
}

# Each tap stands at the mean place of its sinks
set tap_point {}
dict for {region sinks} $region_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  dict set tap_point $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "  tap %-10s %4d sinks at (%6.1f, %6.1f)" $region $count \
          [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ============================================================================
# Trunk
# ============================================================================

set trunk_nets  {}
set trunk_insts {}

set clk_bterm [lindex [$clk_net getBTerms] 0]
set pin_box [$clk_bterm getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_point [list $pin_x [expr {$core_y0 + $row_h}]]

# Root at the pin; the sinks stay on clk until they move to their taps
set root_net [add_buffer clock_root $trunk_buffer {*}$root_point $clk_net]
lappend trunk_nets $root_net
lappend trunk_insts [$block findInst clock_root]

set tap_nets {}
foreach {branch layer regions} $trunk_branches {
  set points {}
  foreach region $regions {
    lappend points [list $region {*}[dict get $tap_point $region]]
  }
  if {$branch eq "east"} {
    set line_y [expr {$core_y0 + $trunk_south_y}]
    set points [lsort -real -index 1 $points]
  } else {
    set line_x 0.0
    foreach point $points {
      set line_x [expr {$line_x + [lindex $point 1] / [llength $points]}]
    }
    set points [lsort -real -index 2 $points]
  }

  set net  $root_net
  set here $root_point
  foreach point $points {
    lassign $point region tap_x tap_y
    if {$branch eq "east"} {
      set junction [list $tap_x $line_y]
    } else {
      set junction [list $line_x $tap_y]
    }
    set net  [trunk_run "clock_${branch}_to_$region" $net $here $junction]
    set here $junction
    set drop [trunk_run "clock_${region}_drop" $net $junction [list $tap_x $tap_y]]

    set tap_net [add_buffer "clock_${region}_tap" $tap_buffer $tap_x $tap_y $drop]
    lappend trunk_nets $drop
    lappend trunk_insts [$block findInst "clock_${region}_tap"]
    foreach iterm [dict get $region_sinks $region] {
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts "  branch $branch ($layer) reaches $region through [$net getName]"
  }
}

if {[llength [net_loads $clk_net]] != 1} {
  error "clk still drives [llength [net_loads $clk_net]] pins besides the root"
}

# Double width and spacing on every trunk net
create_ndr -name $trunk_rule -width "*$trunk_rule_scale" -spacing "*$trunk_rule_scale"
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}

# cfg_clk gets a root buffer of its own at its pin
set cfg_bterm [lindex [$cfg_clk_net getBTerms] 0]
set cfg_box [$cfg_bterm getBBox]
set cfg_loads [net_loads $cfg_clk_net]
set cfg_root_net [add_buffer cfg_clock_root [lindex $clock_buffers end-1] \
                    [um [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2}]] \
                    [expr {$core_y1 - 2 * $row_h}] $cfg_clk_net]
foreach iterm $cfg_loads {
  $iterm connect $cfg_root_net
}

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# ============================================================================
# Tree below the taps
# ============================================================================

# Hard blockages over the bank-tile channels while the tree is built, so
# that no clock buffer lands where the bank read buses switch
set tile_channels {}
foreach west [macros_of $bank_master] {
  lassign [inst_box_um $west] west_x0 west_y0 west_x1 west_y1
  foreach east [macros_of $bank_master] {
    lassign [inst_box_um $east] east_x0 east_y0 east_x1 east_y1
    if {abs($east_y0 - $west_y0) < 1e-3 && $east_x0 > $west_x1 && $east_x0 - $west_x1 < 2 * $pair_channel} {
      lappend tile_channels [list $west_x1 $west_y0 $east_x0 $west_y1]
    }
  }
}
set channel_blockages {}
foreach box $tile_channels {
  lassign $box x0 y0 x1 y1
  lappend channel_blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
puts "Blocked [llength $tile_channels] tile channels for the tree"

# The trees behind the clock gates come first, so that the trees below the
# taps see the gates' own delay as insertion delay at each gate and
# balance against it
set gated {}
foreach net [concat $tap_nets [list $root_net $cfg_root_net]] {
  set gated [concat $gated [gated_nets $net]]
}
puts "Building trees on [llength $gated] gated nets"
clock_tree_synthesis -clk_nets [lmap net $gated {$net getName}] \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -apply_ndr $clock_tree_rule
write_db /tmp/cts/pass1.odb

puts "Building trees on [llength $tap_nets] taps and cfg_clk"
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $cfg_root_net]] {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf $tap_buffer \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -apply_ndr $clock_tree_rule
write_db /tmp/cts/pass2.odb

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Leaf nets of the ungated tree: driven by a clock buffer, below a tap
# without a clock gate on the way, with a register on them
proc ungated_leaves {net} {
  set leaves {}
  set has_register 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop_master $master]} {
      set has_register 1
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set leaves [concat $leaves [ungated_leaves [$output getNet]]]
      }
    }
  }
  if {$has_register} {
    lappend leaves $net
  }
  return $leaves
}

set leaf_nets {}
foreach tap_net $tap_nets {
  set leaf_nets [concat $leaf_nets [ungated_leaves $tap_net]]
}
if {![llength $leaf_nets]} {
  error "the register tree has no ungated leaf net"
}

set hang_file [open $report_dir/4_cts_macro_clocks.rpt w]
puts $hang_file [format "%-60s %-5s %-40s %8s" macro pin leaf_net distance]
foreach iterm $macro_clock_pins {
  lassign [iterm_xy $iterm] pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach net $leaf_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match INV* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [iterm_xy $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $hang_file [format "%-60s %-5s %-40s %8.1f" [plain_name [[$iterm getInst] getName]] \
                     [[$iterm getMTerm] getName] [$best getName] $best_distance]
}
close $hang_file

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc [require_env SDC]
set_propagated_clock [all_clocks]
set_dont_use $post_cts_dont_use

estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/4_cts_latency_built.rpt

# ============================================================================
# Repair at both corners
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# No clock cell may stand in a tile channel
proc clock_cells {net} {
  set cells {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name] || [is_clock_gate $inst]} {
      lappend cells $inst
      set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        set cells [concat $cells [clock_cells [$output getNet]]]
      }
    }
  }
  return $cells
}

set misplaced 0
foreach inst [concat [clock_cells $clk_net] [clock_cells $cfg_clk_net]] {
  if {[is_clock_gate $inst]} {
    continue
  }
  lassign [inst_box_um $inst] x0 y0 x1 y1
  foreach box $tile_channels {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      puts "clock buffer [$inst getName] stands in a tile channel"
      incr misplaced
    }
  }
}
if {$misplaced} {
  puts "ERROR $misplaced clock buffers stand in tile channels"
}

global_connect

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt
foreach corner $corner_names {
  report_clock_skew -corner $corner -digits 1 >> $report_dir/4_cts_latency.rpt
}
report_corner_timing $report_dir/4_cts_timing.rpt \
  "Setup and hold after the tree, propagated clocks, placement parasitics"
