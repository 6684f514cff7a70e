# ----------------------------------------------------------------------------
# 4_cts.tcl    Clock trunk, trees, and repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_tree.tcl]
source [file join $flow_dir .. tools cts_bounds.tcl]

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
# Port buffers
# ============================================================================

# Every port that switches meets a buffer or an inverter and nothing else.
# A port that meets logic gets a buffer of its own, and every cell on a
# port is then kept through the repairs, which would otherwise take some
# of them out.
proc is_port_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $clk_net || $net eq $cfg_clk_net} {
    continue
  }
  set logic 0
  set tied 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set tied 1
    } elseif {![is_port_cell $inst]} {
      set logic 1
    }
  }
  if {$logic && !$tied} {
    set name "port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    set inst [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [dbu $core_x0]), [dbu $core_x1] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [dbu $core_y0]), [dbu $core_y1] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "  buffered port [$bterm getName]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_port_cell [$iterm getInst]]} {
      lappend port_cells [$iterm getInst]
    }
  }
}
detailed_placement
set_dont_touch [lmap inst [lsort -unique $port_cells] {$inst getName}]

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
# Clock gates split by placement
# ============================================================================

# A gate whose registers lie spread over the block, or are too many for
# it to drive alone, drives them through a tree of its own, and the tap
# trees then delay every other register to match that tree. Each placed
# cluster of such a gate's registers gets a copy of the gate beside it,
# with the same enable and test inputs, and drives the cluster directly,
# as a leaf buffer would.
proc sink_clusters {points span count} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {(max($width, $height) <= $span && [llength $points] <= $count) || [llength $points] < 2} {
    return [list $points]
  }

  # Cut across the longer side at the widest gap, or at the median where
  # the registers are spread evenly
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set cut [expr {[llength $points] / 2}]
  set widest 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set gap_cut $index
    }
  }
  if {$widest >= $span / 4} {
    set cut $gap_cut
  }
  return [concat [sink_clusters [lrange $points 0 $cut-1] $span $count] \
                 [sink_clusters [lrange $points $cut end] $span $count]]
}

set split_file [open $report_dir/4_cts_gate_splits.rpt w]
puts $split_file [format "%-64s %6s %8s %8s %6s" gate sinks width height parts]
set split_count 0
foreach iterm [net_loads $clk_net] {
  set gate [$iterm getInst]
  if {![is_clock_gate $gate]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set points {}
  foreach load [net_loads $gated_net] {
    lappend points [list $load {*}[iterm_xy $load]]
  }
  if {![llength $points]} {
    continue
  }
  set clusters [sink_clusters $points $gate_split_span $gate_split_sinks]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  puts $split_file [format "%-64s %6d %8.1f %8.1f %6d" [plain_name [$gate getName]] [llength $points] \
                      [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] [llength $clusters]]

  # The first cluster keeps the gate, each other one gets a copy, and
  # every gate stands at the middle of its cluster
  set part 0
  foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $cluster {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set x [dbu [expr {$sum_x / [llength $cluster]}]]
    set y [dbu [expr {$sum_y / [llength $cluster]}]]
    if {$part == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach point $cluster {
        [lindex $point 0] connect $copy_net
      }
      incr split_count
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr part
  }
}
close $split_file
puts "Split clock gates: $split_count copies added"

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

# Repeaters on a straight run, so that no stretch is longer than
# trunk_stage; returns the net that reaches the far end
proc trunk_run {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stretches [expr {max(1, int(ceil($length / $::trunk_stage - 1e-6)))}]
  for {set stage 1} {$stage < $stretches} {incr stage} {
    set share [expr {double($stage) / $stretches}]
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

set region_sinks [clock_tap_regions [net_loads $clk_net]]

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
  set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  # A layout may move a tap clear of its macros and their channels
  if {[info procs tap_clear_point] ne ""} {
    set point [tap_clear_point {*}$point]
  }
  dict set tap_point $region $point
  puts [format "  tap %-10s %4d sinks at (%6.1f, %6.1f)" $region $count {*}$point]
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

    # A layout may move the spine clear of its macros
    if {[info procs trunk_line_x] ne ""} {
      set line_x [trunk_line_x $line_x $core_y0 [lindex $points end 2]]
    }
  }

  # A junction buffer on the line feeds each tap's drop and the rest of the
  # line; the last tap hangs on the line itself
  set net  $root_net
  set here $root_point
  if {$trunk_branch_buffers} {
    set net [add_buffer "clock_${branch}_start" $trunk_buffer {*}$root_point $root_net]
    lappend trunk_nets $net
    lappend trunk_insts [$block findInst "clock_${branch}_start"]
  }
  foreach point $points {
    lassign $point region tap_x tap_y
    if {$branch eq "east"} {
      set junction [list $tap_x $line_y]
    } else {
      set junction [list $line_x $tap_y]
    }
    set net  [trunk_run "clock_${branch}_to_$region" $net $here $junction]
    set here $junction
    if {$point ne [lindex $points end]} {
      set net [add_buffer "clock_${branch}_at_$region" $trunk_buffer {*}$junction $net]
      lappend trunk_nets $net
      lappend trunk_insts [$block findInst "clock_${branch}_at_$region"]
    }
    set drop [trunk_run "clock_${region}_drop" $net $junction [list $tap_x $tap_y]]

    set tap_net [add_buffer "clock_${region}_tap" $tap_buffer $tap_x $tap_y $drop]
    lappend trunk_nets $drop
    lappend trunk_insts [$block findInst "clock_${region}_tap"]
    foreach iterm [dict get $region_sinks $region] {
      $iterm connect $tap_net
    }
    lappend tap_nets $tap_net
    puts "  branch $branch ($layer) reaches $region through [$drop getName]"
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
                    {*}[cfg_root_point $cfg_box] $cfg_clk_net]
foreach iterm $cfg_loads {
  $iterm connect $cfg_root_net
}

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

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
proc block_channels {} {
  set blockages {}
  foreach box $::tile_channels {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  return $blockages
}
set channel_blockages [block_channels]
puts "Blocked [llength $tile_channels] tile channels for the tree"

# Clock cells below a net: buffers, inverters and gates, walked down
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

# Legalization after the tree leaves the clock gates beside their
# registers, inside the channels too. A clock buffer that it moves into a
# channel goes to the channel's nearer end, and the rows are legalized
# again. Blockages are not used here: they would move every cell out of
# the channels, registers included, by up to 60 um.
proc legalize_clear_of_channels {} {
  detailed_placement
  set moved 0
  foreach inst [clock_cells $::clk_net] {
    if {[is_clock_gate $inst]} {
      continue
    }
    lassign [inst_box_um $inst] x0 y0 x1 y1
    foreach box $::tile_channels {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 + 1e-3 && $x0 < $bx1 - 1e-3 && $y1 > $by0 + 1e-3 && $y0 < $by1 - 1e-3} {
        set y [expr {$by1 - $y1 < $y0 - $by0 ? $by1 + $::macro_halo : $by0 - $::macro_halo - ($y1 - $y0)}]
        $inst setLocation [dbu $x0] [dbu $y]
        incr moved
      }
    }
  }
  if {$moved} {
    puts "Moved $moved clock buffers out of tile channels"
    detailed_placement
  }
}

# The gates are sized up to clock_gate_cell in LVT, which takes a level
# off most gated trees; the tree builder may size them further, but not
# into the large DC cells
foreach net [concat $tap_nets [list $root_net $cfg_root_net]] {
  foreach iterm [net_loads $net] {
    if {[is_clock_gate [$iterm getInst]]} {
      [$iterm getInst] swapMaster [$db findMaster $clock_gate_cell]
    }
  }
}
set_dont_use $clock_gate_dont_use

# The trees behind the clock gates come first, so that the trees below the
# taps see the gates' own delay as insertion delay at each gate and
# balance against it
set gated {}
foreach net [concat $tap_nets [list $root_net $cfg_root_net]] {
  set gated [concat $gated [gated_nets $net]]
}
set tree_bounds [tree_bound_options $clock_max_skew $clock_max_slew]

puts "Building trees on [llength $gated] gated nets"
clock_tree_synthesis -clk_nets [lmap net $gated {$net getName}] \
  -buf_list $clock_buffers \
  {*}$tree_bounds \
  -apply_ndr $clock_tree_rule

puts "Building trees on [llength $tap_nets] taps and cfg_clk"
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets [list $cfg_root_net]] {$net getName}] \
  -buf_list $clock_buffers \
  -root_buf $tap_buffer \
  {*}$tree_bounds \
  -apply_ndr $clock_tree_rule

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Late clock gates lifted
# ============================================================================

# Nets from a tap down to the given net, one for each level of the tree
proc is_tree_top {name} {
  return [expr {[string match $::tap_name_pattern $name] || $name eq "cfg_clock_root"}]
}

proc feed_chain {net} {
  set chain [list $net]
  while {![is_tree_top [[[net_driver $net] getInst] getName]]} {
    set net [[[[net_driver $net] getInst] findITerm A] getNet]
    set chain [linsert $chain 0 $net]
  }
  return $chain
}

# A gate whose registers are spread wide arrives late at the last of them.
# Its clock input moves up the chain of nets from its tap, as far as it
# must for that register to come within gate_lift_threshold of the mean
# arrival of all registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers {}
foreach tap_net $tap_nets {
  set tap_name [[[net_driver $tap_net] getInst] getName]
  set registers [concat $registers [clock_sinks_below [output_of [get_cells $tap_name]]]]
}
set target [mean_late_arrival $registers]
set cfg_target [mean_late_arrival [clock_sinks_below [output_of [get_cells cfg_clock_root]]]]

set port_registers [get_fanout -from [get_ports $port_gate_inputs] -endpoints_only -only_cells]
set port_register_names [lmap cell $port_registers {get_full_name $cell}]

set lift_file [open $report_dir/4_cts_gate_lifts.rpt w]
puts $lift_file [format "%-56s %9s %9s %9s %5s" gate before after target pads]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set clock_input [$inst findITerm CLK]
  set driver [net_driver [$clock_input getNet]]
  if {$driver eq "NULL" || [catch {feed_chain [$clock_input getNet]} chain]} {
    continue
  }
  set gate [get_cells -quiet [$inst getName]]
  if {[llength $gate] != 1} {
    error "the timer does not find the clock gate [$inst getName]"
  }
  set gated_registers [clock_sinks_below [output_of $gate]]
  if {![llength $gated_registers]} {
    continue
  }
  set before [tcl::mathfunc::max {*}[lmap pin $gated_registers {late_arrival $pin}]]
  set threshold $gate_lift_threshold
  foreach pin $gated_registers {
    if {[get_full_name [get_cells -of_objects $pin]] in $port_register_names} {
      set threshold $port_gate_threshold
    }
  }

  # cfg_clk gates move only for their port registers, against that clock's
  # own mean
  set gate_target $target
  if {[[[net_driver [lindex $chain 0]] getInst] getName] eq "cfg_clock_root"} {
    if {$threshold != $port_gate_threshold} {
      continue
    }
    set gate_target $cfg_target
  }
  if {$before - $gate_target <= $threshold} {
    continue
  }
  set behind [expr {$before - [late_arrival [get_pins -of_objects $gate -filter "name == CLK"]]}]
  set best [lindex $chain 0]
  foreach net [lreverse [lrange $chain 0 end-1]] {
    set arrival [late_arrival [output_of [get_cells [[[net_driver $net] getInst] getName]]]]
    if {$arrival + $behind - $gate_target <= $threshold} {
      set best $net
      break
    }
  }
  $clock_input connect $best
  estimate_parasitics -placement
  set after [tcl::mathfunc::max {*}[lmap pin $gated_registers {late_arrival $pin}]]

  # A lift moves a whole level of the tree, which can leave the gate's
  # registers far ahead of the mean and widen the skew. Delay buffers ahead
  # of the gate give that back, one at a time, while its last register
  # stays within the threshold of the mean.
  set pads 0
  while {$pads < $gate_pad_limit && $gate_target + $threshold - $after > $gate_pad_window} {
    set feed [$clock_input getNet]
    lassign [iterm_xy $clock_input] x y
    set pad_name "clock_gate_pad_[llength $trunk_insts]"
    set pad_net [add_buffer $pad_name $tap_pad_buffer $x [expr {$y - $row_h}] $feed]
    $clock_input connect $pad_net
    estimate_parasitics -placement
    set padded [tcl::mathfunc::max {*}[lmap pin $gated_registers {late_arrival $pin}]]
    if {$padded - $gate_target > $threshold} {
      $clock_input connect $feed
      odb::dbInst_destroy [$block findInst $pad_name]
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      break
    }
    lappend trunk_insts [$block findInst $pad_name]
    set after $padded
    incr pads
  }
  puts $lift_file [format "%-56s %9.1f %9.1f %9.1f %5d" [plain_name [$inst getName]] $before $after $gate_target $pads]
}
close $lift_file

# ============================================================================
# Taps balanced
# ============================================================================

# An early tap gets delay buffers ahead of it, one at a time, until its
# registers' mean arrival is within tap_tolerance of the latest tap's. A
# buffer stays only where it brings the tap nearer that mean and leaves
# the tap's last register no later than the latest register of any tap,
# so that the padding never adds to the insertion delay.
set_propagated_clock [all_clocks]

set tap_sinks {}
foreach tap_net $tap_nets {
  set tap_name [[[net_driver $tap_net] getInst] getName]
  dict set tap_sinks $tap_name [clock_sinks_below [output_of [get_cells $tap_name]]]
}

proc tap_arrivals {tap_sinks} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {tap_name sinks} $tap_sinks {
    set times [lmap pin $sinks {late_arrival $pin}]
    set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$times]] / [llength $times]}]
    dict set arrivals $tap_name [list $mean [tcl::mathfunc::max {*}$times]]
  }
  return $arrivals
}

set finished {}
for {set round 0} {$round < $tap_pad_limit} {incr round} {
  set arrivals [tap_arrivals $tap_sinks]
  set latest_mean 0.0
  set latest_sink 0.0
  dict for {tap_name figures} $arrivals {
    lassign $figures mean last
    set latest_mean [expr {max($latest_mean, $mean)}]
    set latest_sink [expr {max($latest_sink, $last)}]
  }
  set padded 0
  dict for {tap_name figures} $arrivals {
    lassign $figures mean last
    puts [format "  round %d: %-24s mean arrival %6.1f ps, last %6.1f ps" $round $tap_name $mean $last]
    if {$latest_mean - $mean <= $tap_tolerance || $tap_name in $finished} {
      continue
    }
    set tap [$block findInst $tap_name]
    set input [$tap findITerm A]
    set feed [$input getNet]
    lassign [iterm_xy $input] x y
    set pad_name "${tap_name}_pad_$round"
    set pad_net [add_buffer $pad_name $tap_pad_buffer $x [expr {$y - $row_h}] $feed]
    $input connect $pad_net

    lassign [dict get [tap_arrivals $tap_sinks] $tap_name] new_mean new_last
    if {abs($latest_mean - $new_mean) >= $latest_mean - $mean || $new_last > $latest_sink} {
      puts [format "  round %d: %-24s pad taken out again (mean %6.1f ps, last %6.1f ps)" \
              $round $tap_name $new_mean $new_last]
      $input connect $feed
      set pad [$block findInst $pad_name]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      lappend finished $tap_name
      continue
    }
    lappend trunk_insts [$block findInst $pad_name]
    incr padded
  }
  if {!$padded} {
    break
  }
}
legalize_clear_of_channels
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_insts {$inst getName}]


# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Each macro gets a buffer beside its clock pins, fed from the input net of
# the nearest leaf buffer of the ungated tree, so that it arrives with the
# registers of that leaf. Its pins load 25 fF each, too much for a leaf.
proc ungated_leaf_buffers {net} {
  set leaves {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop_master $master]} {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    } elseif {[string match BUF* [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set leaves [concat $leaves [ungated_leaf_buffers [$output getNet]]]
      }
    }
  }
  return [lsort -unique $leaves]
}

set leaf_buffers {}
foreach tap_net $tap_nets {
  foreach inst [ungated_leaf_buffers $tap_net] {
    if {![string match $tap_name_pattern [$inst getName]]} {
      lappend leaf_buffers $inst
    }
  }
}
if {![llength $leaf_buffers]} {
  error "the register tree has no ungated leaf buffer"
}

set pins_by_macro {}
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [$iterm getInst] $iterm
}

set macro_buffers {}
set hang_file [open $report_dir/4_cts_macro_clocks.rpt w]
dict for {macro iterms} $pins_by_macro {
  lassign [iterm_xy [lindex $iterms 0]] pin_x pin_y

  # Beside the pins, or for a bank macro in the rows between tiles at the
  # nearer end of its channel
  set point [list $pin_x $pin_y]
  foreach box $tile_channels {
    lassign $box x0 y0 x1 y1
    if {$pin_x >= $x0 - 1.0 && $pin_x <= $x1 + 1.0 && $pin_y > $y0 && $pin_y < $y1} {
      set point [list [expr {($x0 + $x1) / 2}] [expr {$y1 - $pin_y < $pin_y - $y0 ? $y1 + $macro_halo + $row_h : $y0 - $macro_halo - 2 * $row_h}]]
    }
  }

  set best ""
  set best_distance 1e9
  foreach inst $leaf_buffers {
    lassign [iterm_xy [$inst findITerm A]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set name "clock_macro_[llength [$block getInsts]]"
  set macro_net [add_buffer $name $macro_buffer {*}$point $feed]
  foreach iterm $iterms {
    $iterm connect $macro_net
  }
  lappend macro_buffers [$block findInst $name]
}

# Each macro buffer then moves along the chain of nets from its tap down
# to that leaf, to the net whose arrival plus the buffer's own delay comes
# nearest macro_clock_lead ahead of the mean arrival of the registers that
# launch into the macro

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_masters [list $table_master $bank_master $map_master]
set registers {}
dict for {tap_name sinks} $tap_sinks {
  foreach pin [clock_sinks_below [output_of [get_cells $tap_name]]] {
    if {[get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]] ni $macro_masters} {
      lappend registers $pin
    }
  }
}
set register_mean [mean_late_arrival $registers]

puts $hang_file [format "%-40s %-36s %9s %9s %9s" buffer feed arrival target distance]
foreach inst $macro_buffers {
  set name [$inst getName]
  set input [$inst findITerm A]
  set macro_pins [get_pins -of_objects [get_nets "${name}_net"] -filter "direction == input"]
  set delay [expr {[tcl::mathfunc::max {*}[lmap pin $macro_pins {late_arrival $pin}]] - \
                   [late_arrival [get_pins $name/A]]}]

  # The lead counts from the registers that launch into the macro's inputs
  set launch_pins {}
  foreach macro [lsort -unique [lmap pin $macro_pins {get_cells -of_objects $pin}]] {
    set inputs [get_pins -of_objects $macro -filter "direction == input && name =~ *_in*"]
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        lappend launch_pins $pin
      }
    }
  }
  if {[llength $launch_pins]} {
    set target [expr {[mean_late_arrival $launch_pins] - $macro_clock_lead}]
  } else {
    set target [expr {$register_mean - $macro_clock_lead}]
  }

  set best ""
  set best_error 1e9
  foreach net [feed_chain [$input getNet]] {
    set driver [[[net_driver $net] getInst] getName]
    set error [expr {abs([late_arrival [output_of [get_cells $driver]]] + $delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $input connect $best
  estimate_parasitics -placement
  set arrival [tcl::mathfunc::max {*}[lmap pin $macro_pins {late_arrival $pin}]]
  lassign [iterm_xy $input] x y
  lassign [iterm_xy [net_driver $best]] driver_x driver_y
  puts $hang_file [format "%-40s %-36s %9.1f %9.1f %9.1f" $name [$best getName] $arrival $target \
                     [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
}
close $hang_file

# ============================================================================
# Gated macro clocks ahead of their launch
# ============================================================================

# A macro that is clocked through a clock gate of its own has that gate
# hung on the chain of nets from its tap, as a macro buffer is, so that
# its pins arrive macro_clock_lead ahead of the registers that launch into
# the inputs of that clock (r* inputs for rclk, w* for wclk). In D's
# first trial 540 chains of hold buffers ended on the bank macros' write
# data, and hanging their gates took the routed count from 779 to 713.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks [clock_sinks_below [output_of [get_cells [$inst getName]]]]
  set masters [lsort -unique [lmap pin $sinks {get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]}]]
  if {[llength $sinks] && ![llength [lsearch -all -inline -not -regexp $masters "^([join $macro_masters |])\$"]]} {
    lappend macro_gates $inst
  }
}
if {[llength $macro_gates]} {
  set gate_file [open $report_dir/4_cts_macro_gates.rpt w]
  puts $gate_file [format "%-64s %9s %9s %9s" gate before after target]
  foreach inst $macro_gates {
    set name   [$inst getName]
    set input  [$inst findITerm CLK]
    if {[catch {feed_chain [$input getNet]} chain]} {
      continue
    }
    set macro_pins [clock_sinks_below [output_of [get_cells $name]]]
    set before [tcl::mathfunc::max {*}[lmap pin $macro_pins {late_arrival $pin}]]
    set delay  [expr {$before - [late_arrival [get_pins [get_full_name [get_cells $name]]/CLK]]}]

    set launch_pins {}
    foreach pin $macro_pins {
      set side [string index [get_property $pin name] 0]
      set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name =~ ${side}*_in*"]
      foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_port] && [get_property $start is_register_clock]} {
          lappend launch_pins $start
        }
      }
    }
    if {![llength $launch_pins]} {
      continue
    }
    set target [expr {[mean_late_arrival $launch_pins] - $macro_clock_lead}]

    set best [$input getNet]
    set best_error 1e9
    foreach net $chain {
      set driver [[[net_driver $net] getInst] getName]
      set error [expr {abs([late_arrival [output_of [get_cells $driver]]] + $delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    $input connect $best
    estimate_parasitics -placement
    set macro_pins [clock_sinks_below [output_of [get_cells $name]]]
    set after [tcl::mathfunc::max {*}[lmap pin $macro_pins {late_arrival $pin}]]
    puts $gate_file [format "%-64s %9.1f %9.1f %9.1f" [plain_name $name] $before $after $target]
  }
  close $gate_file
  puts "Hung [llength $macro_gates] macro clock gates ahead of their launch"
}

# The tree is legalized once and then held: repairs may neither move nor
# resize its cells
legalize_clear_of_channels
set clock_insts [concat [clock_cells $clk_net] [clock_cells $cfg_clk_net]]
foreach inst $clock_insts {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_insts {$inst getName}]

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

# Setup in functional mode; hold with scan_en free, so that the shift
# paths are repaired too
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_hold
detailed_placement
check_placement -verbose

# No clock cell may stand in a tile channel
set misplaced 0
foreach inst $clock_insts {
  if {[is_clock_gate $inst]} {
    continue
  }
  lassign [inst_box_um $inst] x0 y0 x1 y1
  foreach box $tile_channels {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 + 1e-3 && $x0 < $bx1 - 1e-3 && $y1 > $by0 + 1e-3 && $y0 < $by1 - 1e-3} {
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
