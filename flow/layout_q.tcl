# ----------------------------------------------------------------------------
# layout_q.tcl    Outline, macros, pins and clock taps of Q
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# Square die of 178.47 um. With the margins of 2.0 the core is 3,265 sites
# by 645 rows, which holds the 2.0 netlist after scan at 54.0%.
set utilization      0.54
set aspect_ratio     1.0
set core_sites       3265
set core_rows        645
set fit_density      0.75

# ============================================================================
# Macros
# ============================================================================

# The table stands along the east edge, flush with the north edge of the
# core. MX puts its address and clock pins at the south end and its read
# data at the north end, toward the result pins; R0 the other way round.
# MX won the trial on the read data to the result pins (run record 021).
set table_orient     [expr {[info exists ::env(TABLE_ORIENT)] ? $::env(TABLE_ORIENT) : "MX"}]

# Member map above the south edge, east of the descriptor and scan pins,
# mirrored so that its pins face the bank column. The rows below it stay
# free for the clock trunk along the south edge. In um from the core's
# south-west corner.
set map_place        {66.0 6.48 MY}

# ============================================================================
# Pins
# ============================================================================

set pin_groups {
  descriptor  south  {desc_valid desc_data* desc_ready}
  result      north  {res_valid res_hit res_data* res_meta*}
  register    west   {cfg_*}
  clock       south  {clk rst_n}
  scan        south  {scan_en scan_in* scan_out*}
}
set clock_corner     10.0

# Written from the pin table of Q by scripts/pin_plan.py
set pin_plan_file    pin_plan_q.tcl

# ============================================================================
# Hand-off
# ============================================================================

# Timing views and netlists come from the sessions of the base grade,
# the only grade of Q
set view_grade       base

# ============================================================================
# Bumps
# ============================================================================

# A 4 x 4 array centred on the die: 14.235 um from each edge to the
# nearest bump, so that every row and column of the checkerboard holds
# both rails and each rail is fed across the whole square
set bump_origin      {14.235 14.235}

# ============================================================================
# Clock trunk
# ============================================================================

# Four taps, one in each quarter of the registers. The east branch runs
# along the south edge to the two south taps. Each north tap has a spine
# of its own, straight up from the clock pin's corner at its x, because a
# shared spine put a junction and a repeater more ahead of the far taps.
set trunk_branches {
  east   M6  {south_west south_east}
  west   M7  {north_west}
  north  M7  {north_east}
}
set trunk_south_y    3.0

# Each branch starts at a buffer of its own beside the root, so that the
# root drives three short stubs. With the three long branches on the root
# net, the routed north-east tap came 30 ps after the others at FF, and
# the hold repair of the paths from the south into it took Q to 1,054 hold
# buffers (run record 022).
set trunk_branch_buffers 1

# ============================================================================
# Spares
# ============================================================================

# Boxes of the control and register-port units in the region table of Q,
# in um from the core's south-west corner. Sown for every unit of that
# table, the plan found no room within the reach of the bank tiles'
# channels, which the tiles' own cells fill.
set spare_region_boxes {
  "stage control"   {39  39  86 169}
  "engine control"  {34  48  52  62}
  "register block"  {17  46  66  78}
  "core reset"      {14  44  16  45}
  "register reset"  {14  58  16  60}
}
set region_heading   "Regions of Q"

# ============================================================================
# Macro plan
# ============================================================================

proc core_outline {} {
  return [list [expr {$::core_sites * $::site_w}] [expr {$::core_rows * $::row_h}]]
}

# Lower-left corners (core coordinates) and orientations of every macro
# slot. The table pair stands at the east edge and the bank column of four
# tiles west of it, both from the north edge down; the map stands in the
# south. Each place is rounded onto the site and row grid away from the
# macro it is measured from.
proc macro_slots {core_w core_h} {
  global macro_w macro_h macro_halo pair_channel tile_gap column_gap
  global table_orient site_w macro_row_h map_place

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

  set bank_east_x [snap_down [expr {$table_west_x - $column_gap - $macro_w(bank)}] $site_w]
  set bank_west_x [snap_down [expr {$bank_east_x - $pair_channel - $macro_w(bank)}] $site_w]
  set y [expr {$core_h - $macro_halo + $tile_gap}]
  for {set tile 0} {$tile < 4} {incr tile} {
    set y [snap_down [expr {$y - $tile_gap - $macro_h(bank)}] $macro_row_h]
    dict set slots bank${tile}_west [list $bank_west_x $y MY bank]
    dict set slots bank${tile}_east [list $bank_east_x $y R0 bank]
  }

  lassign $map_place map_x map_y map_orient
  dict set slots map [list [snap_up $map_x $site_w] [snap_up $map_y $macro_row_h] $map_orient map]
  return $slots
}

# Faults of the macro plan in the fixed outline: every footprint inside
# the core and apart, room for the cells, and room for each edge's pins
# beside the macros that reach it
proc macro_plan_faults {cell_area} {
  global macro_halo fit_density pin_room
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

  # Pin stretches: the west edge whole, north and south west of the bank
  # column
  lassign [slot_footprint [dict get $slots bank0_west]] column_x0
  set stretches [dict create west $core_h north $column_x0 south $column_x0]
  dict for {side length} $stretches {
    if {[dict exists $pin_room $side] && $length < [dict get $pin_room $side]} {
      lappend faults [format "%s pins need %.1f um of %.1f um" $side [dict get $pin_room $side] $length]
    }
  }

  set free [expr {$core_w * $core_h - $used}]
  if {$free * $fit_density < $cell_area} {
    lappend faults [format "%.0f um2 free for %.0f um2 of cells" $free $cell_area]
  }
  puts [format "Fit at %6.0f um2: core %6.2f x %6.2f um, free %7.0f um2, %s" \
          $cell_area $core_w $core_h $free [expr {[llength $faults] ? [join $faults "; "] : "fits"}]]
  return $faults
}

# ============================================================================
# Clock taps
# ============================================================================

# Sinks of each tap: split at the median y of the registers, and each half
# at its own median x, so that the four taps drive about equal numbers of
# registers. A clock gate weighs as the registers that it drives, since a
# quarter that holds the stash's gated entries otherwise covers a larger
# area and builds a deeper tree than the others.
proc weighted_median {points axis} {
  set points [lsort -real -index $axis $points]
  set total 0
  foreach point $points {
    incr total [lindex $point 3]
  }
  set sum 0
  foreach point $points {
    incr sum [lindex $point 3]
    if {2 * $sum >= $total} {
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
  set split_y [weighted_median $points 2]
  set south {}
  set north {}
  foreach point $points {
    if {[lindex $point 2] < $split_y} {
      lappend south $point
    } else {
      lappend north $point
    }
  }
  set split_south [weighted_median $south 1]
  set split_north [weighted_median $north 1]

  set regions {}
  foreach point $points {
    lassign $point iterm x y
    if {$y < $split_y} {
      set region [expr {$x < $split_south ? "south_west" : "south_east"}]
    } else {
      set region [expr {$x < $split_north ? "north_west" : "north_east"}]
    }
    dict lappend regions $region $iterm
  }
  puts [format "Tap split at y %.1f, south x %.1f, north x %.1f" $split_y $split_south $split_north]
  return $regions
}

# Root buffer of cfg_clk beside its pin on the west edge, two sites in
proc cfg_root_point {pin_box} {
  set core_x0 [um [[[ord::get_db_block] getCoreArea] xMin]]
  return [list [expr {$core_x0 + 2.0}] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
}
