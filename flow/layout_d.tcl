# ----------------------------------------------------------------------------
# layout_d.tcl    Outline, macros, pins and clock taps of D
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# Core size as in 2.0: (cell area after scan + macro area) / core area at
# 54%, core H = 2 W, on the site and row grid
set utilization      0.54
set aspect_ratio     2.0

# Cell area after scan of D's freeze netlist at the floorplan stage, which
# fixes the outline, so later netlists keep the die that the bumps and
# grid assume: a core of 2,460 sites by 984 rows
set frozen_cell_area 7535.4
set fit_density      0.75

# ============================================================================
# Macros
# ============================================================================

# Four bank macros a bank: eight tiles, each of two macros of one bank and
# one value of index bit 8 (macros 0 and 1, or 2 and 3)
set bank_tiles       8

# Arrangement of the tiles, both with the table pair standing at the east
# edge and two columns of four tiles north-justified, bank b in row b from
# the north, the tile of index bit 8 = 0 in the east column.
#   paired  the columns side by side beside the table, 4 um apart
#   split   the east column beside the table and the west column at the
#           west edge, with a logic channel between them
# Split won the trial on the clock tree, the hold buffers, the bank read
# path and the IR drop. Its bank queues settle in the channel, between
# the two columns whose macros they write.
set bank_arrangement [expr {[info exists ::env(BANK_ARRANGEMENT)] ? $::env(BANK_ARRANGEMENT) : "split"}]
if {$bank_arrangement ni {paired split}} {
  error "bank arrangement $bank_arrangement is neither paired nor split"
}

# Least width of cells west of the columns (paired) or between them (split)
set min_logic_strip  8.0

# Table orientation as in 2.0: MX puts address and clock at the south end,
# beside the merge
set table_orient     [expr {[info exists ::env(TABLE_ORIENT)] ? $::env(TABLE_ORIENT) : "MX"}]

# Member map at the west edge in the ingress band, north end (um from the
# core's south edge), below the west column in the split arrangement
set ingress_band     {30.0 110.0}

# ============================================================================
# Pins
# ============================================================================

# The edges of 2.0; clock and reset within clock_corner of the west corner
set pin_groups {
  descriptor  west   {desc_valid desc_data* desc_ready}
  result      east   {res_valid res_hit res_data* res_meta*}
  register    north  {cfg_*}
  clock       south  {clk rst_n}
  scan        south  {scan_en scan_in* scan_out*}
}
set clock_corner     10.0

# Written from the pin table of D by scripts/pin_plan.py
set pin_plan_file    pin_plan_d.tcl

# ============================================================================
# Hand-off
# ============================================================================

# D has the base grade alone
set view_grade       base

# ============================================================================
# Bumps
# ============================================================================

# A 3 x 6 array centred on the die of 135.00 x 270.00 um: 17.5 um from the
# west and east edges and 10.0 um from the south and north edges to the
# nearest bump, so that the north end gets a row of its own
set bump_origin      {17.5 10.0}

# ============================================================================
# Clock trunk
# ============================================================================

# Eight taps: the south half of the registers in two as in Q, and the
# north half, which is twice as tall as Q's, in three bands of two. With
# Q's four taps the north-east tap took the bank column, the merge and the
# table channel, its tree spread 220 ps, and padding the other taps to it
# put the registers at up to 480 ps. With two north bands the north taps
# still spanned 135 um, and the routed insertion delay came to 349.9 ps.
# The east branch runs along the south edge to the two south taps, and
# every other tap has a spine of its own, in the nearest x clear of the
# macros.
set tap_bands        {middle upper north}
set trunk_branches {
  east          M6  {south_west south_east}
  middle_west   M7  {middle_west}
  middle_east   M7  {middle_east}
  upper_west    M7  {upper_west}
  upper_east    M7  {upper_east}
  north_west    M7  {north_west}
  north_east    M7  {north_east}
}
set trunk_south_y    3.0
set trunk_branch_buffers 1

# ============================================================================
# Spares
# ============================================================================

# Boxes of the control and register-port units in the region table of D,
# in um from the core's south-west corner, as in 2.0 and Q. The register
# block settles south of the bank columns beside the read-back capture,
# about 170 um south of its pins.
set spare_region_boxes {
  "stage control"   {64  75 116  90}
  "engine control"  {55  66  74  79}
  "register block"  {45  74  84 104}
  "core reset"      { 8  69  10  71}
  "register reset"  {29 261  31 263}
}
set region_heading   "Regions of D"

# ============================================================================
# Macro plan
# ============================================================================

# Core width for a standard-cell area; H = 2 W, rows and sites whole
proc core_width {area} {
  global macro_area utilization aspect_ratio row_h
  set width [expr {sqrt(($area + $macro_area) / $utilization / $aspect_ratio)}]
  set step  [expr {$row_h * 2.0 / $aspect_ratio}]
  return [expr {round($width / $step) * $step}]
}

proc core_outline {} {
  set core_w [core_width $::frozen_cell_area]
  return [list $core_w [expr {$core_w * $::aspect_ratio}]]
}

# Lower-left corners (core coordinates) and orientations of every macro
# slot. Tile 2b holds bank b's macros 0 and 1, tile 2b + 1 its macros 2
# and 3. Each place is rounded onto the site and row grid away from the
# macro it is measured from.
proc macro_slots {core_w core_h} {
  global macro_w macro_h macro_halo pair_channel tile_gap column_gap
  global ingress_band table_orient site_w macro_row_h bank_arrangement

  set table_y      [snap_down [expr {$core_h - $macro_halo - $macro_h(table)}] $macro_row_h]
  set table_east_x [snap_down [expr {$core_w - $macro_halo - $macro_w(table)}] $site_w]
  set table_west_x [snap_down [expr {$table_east_x - $pair_channel - $macro_w(table)}] $site_w]
  if {$table_orient eq "MX"} {
    set east_orient MX
    set west_orient R180
  } else {
    set east_orient R0
    set west_orient MY
  }
  dict set slots table_west [list $table_west_x $table_y $west_orient table]
  dict set slots table_east [list $table_east_x $table_y $east_orient table]

  # East column beside the table, west column beside it or at the west edge
  set east_column_x1 [snap_down [expr {$table_west_x - $column_gap - $macro_w(bank)}] $site_w]
  set east_column_x0 [snap_down [expr {$east_column_x1 - $pair_channel - $macro_w(bank)}] $site_w]
  if {$bank_arrangement eq "paired"} {
    set west_column_x1 [snap_down [expr {$east_column_x0 - $column_gap - $macro_w(bank)}] $site_w]
    set west_column_x0 [snap_down [expr {$west_column_x1 - $pair_channel - $macro_w(bank)}] $site_w]
  } else {
    set west_column_x0 [snap_up $macro_halo $site_w]
    set west_column_x1 [snap_up [expr {$west_column_x0 + $macro_w(bank) + $pair_channel}] $site_w]
  }

  set y [expr {$core_h - $macro_halo + $tile_gap}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set y [snap_down [expr {$y - $tile_gap - $macro_h(bank)}] $macro_row_h]
    set east_tile [expr {2 * $bank}]
    set west_tile [expr {2 * $bank + 1}]
    dict set slots bank${east_tile}_west [list $east_column_x0 $y MY bank]
    dict set slots bank${east_tile}_east [list $east_column_x1 $y R0 bank]
    dict set slots bank${west_tile}_west [list $west_column_x0 $y MY bank]
    dict set slots bank${west_tile}_east [list $west_column_x1 $y R0 bank]
  }

  set map_x [snap_up $macro_halo $site_w]
  set map_y [snap_down [expr {[lindex $ingress_band 1] - $macro_halo - $macro_h(map)}] $macro_row_h]
  dict set slots map [list $map_x $map_y MY map]
  return $slots
}

# Faults of the macro plan in the frozen outline: every footprint inside
# the core and apart, the map in its band, a strip of logic beside the
# columns, room for the cells, and room for the west and east pins beside
# the map and below the table
proc macro_plan_faults {cell_area} {
  global ingress_band macro_halo fit_density min_logic_strip pin_room bank_arrangement
  lassign [core_outline] core_w core_h
  set slots [macro_slots $core_w $core_h]
  set faults {}

  set used 0.0
  dict for {slot spec} $slots {
    lassign [slot_footprint $spec] x0 y0 x1 y1
    set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $core_w + 1e-6 || $y1 > $core_h + 1e-6} {
      lappend faults "$slot leaves the core"
    }
    dict for {other other_spec} $slots {
      if {[string compare $slot $other] < 0 && [boxes_overlap [slot_footprint $spec] [slot_footprint $other_spec]]} {
        lappend faults "$slot overlaps $other"
      }
    }
  }

  lassign [slot_footprint [dict get $slots map]] map_x0 map_y0 map_x1 map_y1
  if {$map_y0 < [lindex $ingress_band 0] - 1e-6 || $map_y1 > [lindex $ingress_band 1] + 1e-6} {
    lappend faults "member map leaves the ingress band"
  }

  lassign [slot_footprint [dict get $slots bank1_west]] west_x0
  lassign [slot_footprint [dict get $slots bank1_east]] - - west_x1
  lassign [slot_footprint [dict get $slots bank0_west]] east_x0
  set strip [expr {$bank_arrangement eq "paired" ? $west_x0 : $east_x0 - $west_x1}]
  if {$strip < $min_logic_strip} {
    lappend faults [format "logic strip %.1f um is under %.1f um" $strip $min_logic_strip]
  }

  lassign [dict get $slots table_east] - table_y
  set stretches [dict create \
    west [expr {$map_y0 - [lindex $ingress_band 0]}] \
    east [expr {$table_y - 2 * $macro_halo}]]
  dict for {side length} $stretches {
    if {$length < [dict get $pin_room $side]} {
      lappend faults [format "%s pins need %.1f um of %.1f um" $side [dict get $pin_room $side] $length]
    }
  }

  set free [expr {$core_w * $core_h - $used}]
  if {$free * $fit_density < $cell_area} {
    lappend faults [format "%.0f um2 free for %.0f um2 of cells" $free $cell_area]
  }
  puts [format "Fit at %6.0f um2 (%s): core %6.2f x %6.2f um, free %7.0f um2, logic strip %5.1f um, %s" \
          $cell_area $bank_arrangement $core_w $core_h $free $strip \
          [expr {[llength $faults] ? [join $faults "; "] : "fits"}]]
  return $faults
}

# ============================================================================
# Clock taps
# ============================================================================

# Sinks of each tap: split at the weighted median y of the registers, the
# north half into tap_bands bands at its weighted quantiles of y, and each
# band at its own weighted median x, a clock gate weighing as the
# registers that it drives, as in Q
proc weighted_quantile {points axis share} {
  set points [lsort -real -index $axis $points]
  set total 0
  foreach point $points {
    incr total [lindex $point 3]
  }
  set sum 0
  foreach point $points {
    incr sum [lindex $point 3]
    if {$sum >= $share * $total} {
      return [lindex $point $axis]
    }
  }
  return [lindex $points end $axis]
}

proc clock_tap_regions {sinks} {
  set points {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set weight 1
    if {[is_clock_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      set weight [llength [net_loads [[$inst findITerm GCLK] getNet]]]
    }
    lappend points [list $iterm {*}[iterm_xy $iterm] $weight]
  }
  set splits [list [weighted_quantile $points 2 0.5]]
  set north {}
  foreach point $points {
    if {[lindex $point 2] >= [lindex $splits 0]} {
      lappend north $point
    }
  }
  set count [llength $::tap_bands]
  for {set band 1} {$band < $count} {incr band} {
    lappend splits [weighted_quantile $north 2 [expr {double($band) / $count}]]
  }

  set bands {}
  foreach name [concat south $::tap_bands] {
    dict set bands $name {}
  }
  foreach point $points {
    set band 0
    while {$band < [llength $splits] && [lindex $point 2] >= [lindex $splits $band]} {
      incr band
    }
    dict lappend bands [lindex [dict keys $bands] $band] $point
  }
  set regions {}
  dict for {band band_points} $bands {
    set split_x [weighted_quantile $band_points 1 0.5]
    foreach point $band_points {
      lassign $point iterm x
      dict lappend regions ${band}_[expr {$x < $split_x ? "west" : "east"}] $iterm
    }
    puts [format "Tap band %-6s split at x %.1f" $band $split_x]
  }
  puts "Tap bands split at y [join [lmap y $splits {format %.1f $y}] {, }]"
  return $regions
}

# Nearest x to a point of a vertical run from y0 to y1 that clears the
# halos of the macros beside the run by half a micron, and the channels
# between them, so that a spine's repeaters and a tap stay out of both
proc clear_x {x y0 y1} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_box_um $inst] box_x0 box_y0 box_x1 box_y1
    if {$box_y1 + $::macro_halo > $y0 && $box_y0 - $::macro_halo < $y1} {
      lappend spans [list [expr {$box_x0 - $::macro_halo - 0.5}] [expr {$box_x1 + $::macro_halo + 0.5}]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1] + $::pair_channel} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach span $merged {
    lassign $span low high
    if {$x > $low && $x < $high} {
      if {$low < [um [$core xMin]] || ($high <= [um [$core xMax]] && $high - $x < $x - $low)} {
        return $high
      }
      return $low
    }
  }
  return $x
}

proc trunk_line_x {x y0 y1} {
  return [clear_x $x $y0 $y1]
}

proc tap_clear_point {x y} {
  return [list [clear_x $x $y $y] $y]
}

# Root buffer of cfg_clk below its pin on the north edge, two rows in
proc cfg_root_point {pin_box} {
  set core_y1 [um [[[ord::get_db_block] getCoreArea] yMax]]
  set row_h   [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y1 - 2 * $row_h}]]
}
