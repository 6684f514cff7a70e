# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================

set target_utilization   0.54
set utilization_margin   0.005
set target_aspect        2.0
set aspect_margin        0.005
set target_halo          2.0
set target_channel       8.0
set target_gap           4.0
set ingress_band         {30.0 110.0}
set target_chains        {clk 7 cfg_clk 1}
set target_clock_corner  10.0
set top_signal_layer     M7
set lowest_signal_layer  M1

# Edge of every port group; clk and rst_n also lie near the west corner
set target_sides {
  desc_*   west
  res_*    east
  cfg_*    north
  clk      south
  rst_n    south
  scan_*   south
}

set table_master  fakeram7_2048x39
set bank_master   fakeregfile_128x64
set map_master    fakeregfile_64x64

# Unit regions come from the specification's region table; a unit keeps at
# least region_share of its cell area within its region grown by
# region_margin (um)
set spec_file     doc/specification.rst
set region_share  0.85
set region_margin 1.0

# ============================================================================
# Results
# ============================================================================

set failures 0

proc result {target ok detail} {
  global failures
  if {$ok} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr failures
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR environment variable $name is not set"
    exit 2
  }
  return $::env($name)
}

# ============================================================================
# Design
# ============================================================================

source flow/settings.tcl
source scripts/floorplan_units.tcl

if {[catch {read_region_table $spec_file} regions]} {
  puts "ERROR $regions"
  exit 2
}

foreach lef $lef_files {
  read_lef $lef
}
read_def [require_env PLACED_DEF]

set scan_db [odb::dbDatabase_create]
foreach lef $lef_files {
  odb::read_lef $scan_db $lef
}
set scan_block [[odb::read_def [$scan_db getTech] [require_env SCAN_DEF]] getBlock]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# A bad case spoils the design or the settings here
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "Case $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 1e-6 && $height > 1e-6 ? $width * $height : 0.0}]
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc is_filler {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# ============================================================================
# Settings
# ============================================================================

result settings [expr {abs($utilization - $target_utilization) < 1e-9 && abs($aspect_ratio - $target_aspect) < 1e-9}] \
  "utilization $utilization, aspect $aspect_ratio"
result settings [expr {abs($macro_halo - $target_halo) < 1e-9 && abs($pair_channel - $target_channel) < 1e-9}] \
  "halo $macro_halo um, pair channel $pair_channel um"
result settings [expr {$scan_chains eq $target_chains}] "scan chains $scan_chains"
result settings [expr {$table_orient in {R0 MX}}] "table orientation $table_orient"
result settings [expr {$clock_corner <= $target_clock_corner}] "clock pins within $clock_corner um of the corner"

foreach {group side patterns} $pin_groups {
  foreach pattern $patterns {
    set expected ""
    foreach {target_pattern target_side} $target_sides {
      if {[string match $target_pattern [string trimright $pattern *]]} {
        set expected $target_side
      }
    }
    result settings [expr {$expected eq $side}] "pin group $group ($pattern) on the $side edge, target '$expected'"
  }
}

set top_level    [[$tech findLayer $top_signal_layer] getRoutingLevel]
set lowest_level [[$tech findLayer $lowest_signal_layer] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  set levels [lmap name $layers {[$tech findLayer $name] getRoutingLevel}]
  result "routing layers" [expr {[tcl::mathfunc::min {*}$levels] >= $lowest_level && [tcl::mathfunc::max {*}$levels] <= $top_level}] \
    "$kind nets on [join $layers { to }]"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die_aspect  [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
set core_aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
result aspect [expr {abs($die_aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
  [format "die %.3f x %.3f um, height over width %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect]
result aspect [expr {abs($core_aspect - $target_aspect) <= $aspect_margin * $target_aspect}] \
  [format "core %.3f x %.3f um, height over width %.4f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_aspect]

# Counted as the plan counts it: cells after scan insertion and macros over
# the core, at the floorplan, before taps, tree and repair
set cell_area  0.0
set macro_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![is_filler $master]} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set scan_core [box_um [$scan_block getCoreArea]]
set used [expr {($cell_area + $macro_area) / [area $scan_core]}]
result utilization [expr {abs($used - $target_utilization) <= $utilization_margin}] \
  [format "%.2f%% (cells %.1f um2 + macros %.1f um2 over core %.1f um2)" \
     [expr {100 * $used}] $cell_area $macro_area [area $scan_core]]

# ============================================================================
# Macros
# ============================================================================

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [box_um [$inst getBBox]] $inst]
    }
  }
  return $found
}

set tables [lsort -real -index {0 0} [macros_of $table_master]]
set banks  [macros_of $bank_master]
set maps   [macros_of $map_master]
result macros [expr {[llength $tables] == 2 && [llength $banks] == 8 && [llength $maps] == 1}] \
  "[llength $tables] $table_master, [llength $banks] $bank_master, [llength $maps] $map_master"

# Orientation: every pair faces its channel
set table_pairs {R0 {MY R0} MX {R180 MX}}
lassign $tables table_west table_east
set orients [list [[lindex $table_west 1] getOrient] [[lindex $table_east 1] getOrient]]
result orientation [expr {$orients eq [dict get $table_pairs $table_orient]}] \
  "table west and east $orients, $table_orient trial"

set tiles {}
foreach bank $banks {
  dict lappend tiles [format %.3f [lindex $bank 0 1]] $bank
}
set tile_boxes {}
foreach y [lsort -real -decreasing [dict keys $tiles]] {
  set pair [lsort -real -index {0 0} [dict get $tiles $y]]
  set orients [lmap item $pair {[lindex $item 1] getOrient}]
  result orientation [expr {$orients eq {MY R0}}] "tile at y $y, west and east $orients"
  lappend tile_boxes [list [lindex $pair 0 0] [lindex $pair 1 0]]
}
result orientation [expr {[llength $tile_boxes] == 4}] "[llength $tile_boxes] bank tiles"
lassign [lindex $maps 0] map_box map_inst
result orientation [expr {[$map_inst getOrient] eq "MY"}] "member map [$map_inst getOrient], pins to the east"

# Channels between the pin edges of each pair
proc channel_of {pair} {
  lassign $pair west east
  return [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
set channels [list [channel_of [list [lindex $table_west 0] [lindex $table_east 0]]]]
foreach pair $tile_boxes {
  lappend channels [channel_of $pair]
}
set site_w [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_h  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach channel $channels {
  set width [expr {[lindex $channel 2] - [lindex $channel 0]}]
  result channels [expr {$width >= $target_channel - 1e-6 && $width < $target_channel + $site_w + 1e-6}] \
    [format "channel at x %.3f is %.3f um wide" [lindex $channel 0] $width]
}

# Halos: no cell and no other macro inside 2 um of a macro
set all_macros [concat $tables $banks $maps]
foreach macro $all_macros {
  lassign $macro box inst
  set halo [grow $box $target_halo]
  set inside [expr {[lindex $halo 0] >= $core_x0 - 1e-6 && [lindex $halo 1] >= $core_y0 - 1e-6 &&
                    [lindex $halo 2] <= $core_x1 + 1e-6 && [lindex $halo 3] <= $core_y1 + 1e-6}]
  set crowded {}
  foreach other $all_macros {
    if {[lindex $other 1] ne $inst && [overlap_area $halo [grow [lindex $other 0] $target_halo]] > 0} {
      lappend crowded [[lindex $other 1] getName]
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {![$master isBlock] && ![is_filler $master] && [overlap_area $halo [box_um [$cell getBBox]]] > 0} {
      incr intruders
    }
  }
  result halos [expr {$inside && ![llength $crowded] && $intruders == 0}] \
    [format "%s: halo inside core %d, macros within the halo %d, cells within %d" \
       [$inst getName] $inside [llength $crowded] $intruders]
}

# Placement grid: origin on the sites and rows (R0 and MY), signal pins on
# the tracks of their layer
foreach macro $all_macros {
  lassign $macro box inst
  set location [$inst getLocation]
  set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
  set on_sites [expr {([lindex $location 0] - [[$block getCoreArea] xMin]) % $site_dbu == 0}]
  set on_rows  [expr {([lindex $location 1] - [[$block getCoreArea] yMin]) % $row_dbu == 0}]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set pin_box [$iterm getBBox]
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -exact -integer [$grid getGridY] $center] < 0} {
          incr off_track
        }
      }
    }
  }
  set rows_needed [expr {[$inst getOrient] in {R0 MY}}]
  result grid [expr {$on_sites && (!$rows_needed || $on_rows) && $off_track == 0}] \
    [format "%s %s: on sites %d, on rows %d, pins off track %d" [$inst getName] [$inst getOrient] \
       $on_sites $on_rows $off_track]
}

# Arrangement: the table and the bank column north-justified, the column
# beside the table, the member map at the west edge in the ingress band
set column_top [lindex [lindex $tile_boxes 0 0] 3]
set table_top  [lindex $table_east 0 3]
set gaps {}
for {set tile 0} {$tile < 3} {incr tile} {
  set upper [lindex $tile_boxes $tile]
  set lower [lindex $tile_boxes [expr {$tile + 1}]]
  lappend gaps [list [lindex $upper 0 0] [lindex $lower 0 3] [lindex $upper 1 2] [lindex $upper 0 1]]
}
set column_x1 [lindex [lindex $tile_boxes 0 1] 2]
set column_y0 [lindex [lindex $tile_boxes end 0] 1]
lappend gaps [list $column_x1 $column_y0 [lindex $table_west 0 0] $column_top]
foreach gap $gaps {
  set size [expr {min([lindex $gap 2] - [lindex $gap 0], [lindex $gap 3] - [lindex $gap 1])}]
  result arrangement [expr {$size >= $target_gap - 1e-6}] [format "gap at (%.3f, %.3f) is %.3f um" {*}[lrange $gap 0 1] $size]
}
foreach {name top} [list "table" $table_top "bank column" $column_top] {
  set margin [expr {$core_y1 - $top}]
  result arrangement [expr {$margin >= $target_halo - 1e-6 && $margin < $target_halo + 2.5}] \
    [format "%s top %.3f um below the core's north edge" $name $margin]
}
set table_margin [expr {$core_x1 - [lindex $table_east 0 2]}]
result arrangement [expr {$table_margin >= $target_halo - 1e-6 && $table_margin < $target_halo + $site_w}] \
  [format "table %.3f um from the core's east edge" $table_margin]
lassign $map_box map_x0 map_y0 map_x1 map_y1
set map_low  [expr {$map_y0 - $target_halo - $core_y0}]
set map_high [expr {$map_y1 + $target_halo - $core_y0}]
result arrangement [expr {$map_x0 - $target_halo - $core_x0 < $site_w && $map_low >= [lindex $ingress_band 0] - 1e-6 &&
                          $map_high <= [lindex $ingress_band 1] + 1e-6}] \
  [format "member map at the west edge, y %.1f to %.1f um with its halo" $map_low $map_high]

# ============================================================================
# Soft blockages
# ============================================================================

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [list [box_um [$blockage getBBox]] [$blockage isSoft]]
}
result blockages [expr {[llength $blockages] > 0}] "[llength $blockages] placement blockages"
foreach item $blockages {
  lassign $item box soft
  set in_gap 0.0
  foreach gap $gaps {
    set in_gap [expr {$in_gap + [overlap_area $box $gap]}]
  }
  set over_channel 0.0
  foreach channel $channels {
    set over_channel [expr {$over_channel + [overlap_area $box $channel]}]
  }
  result blockages [expr {$soft && $over_channel == 0 && abs($in_gap - [area $box]) < 1e-3}] \
    [format "(%.3f, %.3f) - (%.3f, %.3f): soft %d, %.2f um2 in gaps of %.2f, %.2f um2 over a logic channel" \
       {*}$box $soft $in_gap [area $box] $over_channel]
}
foreach gap $gaps {
  set covered 0.0
  foreach item $blockages {
    set covered [expr {$covered + [overlap_area [lindex $item 0] $gap]}]
  }
  result blockages [expr {$covered >= 0.95 * [area $gap]}] \
    [format "gap at (%.3f, %.3f) %.0f%% covered" {*}[lrange $gap 0 1] [expr {100 * $covered / [area $gap]}]]
}

# ============================================================================
# Unit regions
# ============================================================================

set unit_of [unit_cells $block $regions]
foreach region $regions {
  lassign $region name prefixes box
  lassign $box x0 y0 x1 y1
  set points [unit_points $block $unit_of $name]
  set share [share_inside $points [grow $box $region_margin]]
  result regions [expr {[llength $points] > 0 && $share >= $region_share}] \
    [format "%s: %.1f%% of %.1f um2 (%d cells) in x %s to %s, y %s to %s" \
       $name [expr {100 * $share}] [points_area $points] [llength $points] $x0 $x1 $y0 $y1]
}

# ============================================================================
# Pins
# ============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 1e-6} {
    set side north
  } elseif {abs($y0 - $die_y0) < 1e-6} {
    set side south
  } elseif {abs($x0 - $die_x0) < 1e-6} {
    set side west
  } elseif {abs($x1 - $die_x1) < 1e-6} {
    set side east
  } else {
    set side none
  }
  set expected ""
  foreach {pattern target_side} $target_sides {
    if {[string match $pattern $name]} {
      set expected $target_side
    }
  }
  set ok [expr {$side eq $expected}]
  if {$name in {clk rst_n}} {
    set ok [expr {$ok && ($x0 + $x1) / 2 - $die_x0 <= $target_clock_corner}]
  }
  set layer_ok 1
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_level || $level < $lowest_level} {
        set layer_ok 0
      }
    }
  }
  if {!$ok} {
    result pins 0 [format "%s on the %s edge at (%.2f, %.2f), target %s" $name $side $x0 $y0 $expected]
  }
  if {!$layer_ok} {
    result "routing layers" 0 "pin $name lies outside $lowest_signal_layer to $top_signal_layer"
  }
}
result pins 1 "[llength [$block getBTerms]] ports checked against their edges"

# Only the supply nets have shapes above the top signal layer
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result "routing layers" [expr {$high_shapes == 0}] "$high_shapes signal shapes above $top_signal_layer"

# ============================================================================
# Scan chains
# ============================================================================

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set through ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[[$input getMTerm] getName] eq "CLK" || $through eq ""} {
          set through $input
        }
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

proc is_single_input {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan input that a net reaches through buffers and inverters, if any
proc next_scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Clock ports of the flops in the logic cone of a data pin
proc cone_domains {iterm} {
  set domains {}
  set seen {}
  set nets [list [$iterm getNet]]
  for {set steps 0} {[llength $nets] && $steps < 20000} {incr steps} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        dict set domains [clock_source $clock] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $domains]
}

set chain_flops {}
set domain_counts {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result chains 0 "chain $chain has no scan_in or scan_out port"
    continue
  }
  set flops {}
  set domains {}
  set faults {}
  set next [next_scan_inputs [$scan_in getNet]]
  while {[llength $next] == 1} {
    set flop [[lindex $next 0] getInst]
    if {[dict exists $chain_flops [$flop getName]]} {
      lappend faults "[$flop getName] is stitched twice"
      break
    }
    dict set chain_flops [$flop getName] $chain
    lappend flops $flop
    dict set domains [clock_source [$flop findITerm CLK]] 1
    foreach mterm [[$flop getMaster] getMTerms] {
      if {[$mterm getName] in {SETN RESETN SET RESET}} {
        lappend faults "[$flop getName] has an asynchronous set or reset"
      }
    }
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set next [next_scan_inputs [$output getNet]]
  }
  if {[llength $next] > 1} {
    lappend faults "the chain branches after [llength $flops] flops"
  }
  set tail [lindex $flops end]
  if {$tail eq "" || ![reaches_port [[$tail findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend faults "the chain does not end on scan_out\[$chain\]"
  }
  set domain [dict keys $domains]
  if {[llength $domain] != 1} {
    lappend faults "the chain crosses clock domains ($domain)"
  }
  if {$tail ne ""} {
    set crossing [lsearch -all -inline -not -exact [cone_domains [$tail findITerm D]] $domain]
    if {[llength $crossing]} {
      lappend faults "it ends on [$tail getName], which samples $crossing"
    }
  }
  dict incr domain_counts $domain
  result chains [expr {![llength $faults]}] \
    "chain $chain: [llength $flops] flops on $domain[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}

set counts {}
foreach {domain count} $target_chains {
  lappend counts $domain [expr {[dict exists $domain_counts $domain] ? [dict get $domain_counts $domain] : 0}]
}
result chains [expr {$counts eq $target_chains}] "chains by clock: $counts, target $target_chains"

# Every flop is in a chain but the synchronizers, which stay plain, and the
# spare flops, whose clock is tied low until a change takes them
set unstitched {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    continue
  }
  if {[dict exists $chain_flops [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[regexp {^spare_\d+_sdf_\d+$} [$inst getName]] && $clock_net ne "NULL" &&
      [regexp {^spare_\d+_lo$} [$clock_net getName]]} {
    incr spare_flops
    continue
  }
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  set synchronizer 0
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {$synchronizer && ![string match SDF* $master]} {
    lappend plain $name
  } else {
    lappend unstitched $name
  }
}
result chains [expr {[llength $unstitched] == 0}] \
  "[dict size $chain_flops] flops stitched, [llength $unstitched] left out[expr {[llength $unstitched] ? " such as [lindex $unstitched 0]" : ""}]"
result chains [expr {[llength $plain] > 0}] "[llength $plain] synchronizer flops kept out of the chains: [join $plain {, }]"
puts "INFO chains: $spare_flops spare flops with their clock tied low, kept out of the chains"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FLOORPLAN FAIL ($failures)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
