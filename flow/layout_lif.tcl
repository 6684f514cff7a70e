# ----------------------------------------------------------------------------
# layout_lif.tcl    Outline, macros, pins and clock taps of 2.0
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# Core size: (cell area after scan + macro area) / core area, core H = 2 W
set utilization      0.54
set aspect_ratio     2.0

# The outline was fixed at RTL freeze from that netlist's cell area after
# scan, so later netlists keep the die that the bumps and grid assume
set frozen_cell_area 7282.0

# Outlines that the floorplan must fit: standard-cell area (um2) of the
# smallest and of the planned netlist
set outline_trials   {2600 6500}
set fit_density      0.75
set min_west_strip   8.0

# ============================================================================
# Macros
# ============================================================================

# Subinterface table orientation: MX puts address and clock at the south
# end, beside the merge, and R0 at the north end. The west macro is
# mirrored in both. MX won the placement trial on insertion delay and the
# address path, and its read data still has over 600 ps of slack.
set table_orient     [expr {[info exists ::env(TABLE_ORIENT)] ? $::env(TABLE_ORIENT) : "MX"}]

# Member map in the ingress band, north end (um from the core's south edge)
set ingress_band     {30.0 110.0}

# ============================================================================
# Pins
# ============================================================================

# Pin sides; clock and reset go within clock_corner of the west corner
set pin_groups {
  descriptor  west   {desc_valid desc_data* desc_ready}
  result      east   {res_valid res_hit res_data* res_meta*}
  register    north  {cfg_*}
  clock       south  {clk rst_n}
  scan        south  {scan_en scan_in* scan_out*}
}
set clock_corner     10.0

# Every signal pin where release 1.3 placed it, so that the level above
# keeps its wiring
set pin_plan_file    pin_plan.tcl

# ============================================================================
# Hand-off
# ============================================================================

# Timing views and netlists come from the sessions of the fast grade, at whose period 2.0 is closed
set view_grade       fast

# ============================================================================
# Bumps
# ============================================================================

# VDD at (25, 25) from the die's corner
set bump_origin      {25.0 25.0}

# ============================================================================
# Clock trunk
# ============================================================================

# Branches of the trunk from the clock pin, each with its route and taps.
# The east branch runs along the south edge at trunk_south_y above the
# core; the north spine runs up at the mean x of its taps' sinks.
set trunk_branches {
  east   M6  {south_west south_east}
  north  M7  {middle north}
}
set trunk_south_y    3.0
set trunk_branch_buffers 0

# ============================================================================
# Spares
# ============================================================================

# Boxes of the control and register-port units in the region table of
# releases 1.0 to 1.3, in um from the core's south-west corner. The 2.0
# table moved them, and these boxes were kept, so that the spares are sown
# by the rule of 1.2.
set spare_region_boxes {
  "stage control"   {15  38 111 103}
  "engine control"  {20  62  36 104}
  "register block"  {31  88  47 156}
  "core reset"      {10  67  15  68}
  "register reset"  {34 242  36 243}
}

# Heading of the layout's region table in the specification, which the
# floorplan check and the region report read
set region_heading   "Regions"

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

# Lower-left corners (core coordinates) and orientations of every macro
# slot. Each place is rounded onto the site and row grid away from the
# macro it is measured from, so that channels and gaps only grow.
proc macro_slots {core_w core_h} {
  global macro_w macro_h macro_halo pair_channel tile_gap column_gap
  global ingress_band table_orient site_w macro_row_h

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

  set map_x [snap_up $macro_halo $site_w]
  set map_y [snap_down [expr {[lindex $ingress_band 1] - $macro_halo - $macro_h(map)}] $macro_row_h]
  dict set slots map [list $map_x $map_y MY map]
  return $slots
}

# Faults of the macro plan at one outline; empty when it fits
proc fit_faults {area} {
  global aspect_ratio ingress_band macro_halo fit_density min_west_strip pin_room
  set core_w [core_width $area]
  set core_h [expr {$core_w * $aspect_ratio}]
  set slots  [macro_slots $core_w $core_h]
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
  if {$map_y0 < [lindex $ingress_band 0] - 1e-6} {
    lappend faults "member map leaves the ingress band"
  }
  lassign [slot_footprint [dict get $slots bank3_west]] column_x0 column_y0
  set west_strip [expr {$column_x0 - $map_x1}]
  if {$west_strip < $min_west_strip} {
    lappend faults [format "west strip %.1f um is under %.1f um" $west_strip $min_west_strip]
  }

  # Pin stretches: west beside the ingress band, east below the table,
  # north over the register port
  lassign [dict get $slots table_east] - table_y
  lassign [dict get $slots bank0_west] column_x
  set stretches [dict create \
    west  [expr {$map_y0 - [lindex $ingress_band 0]}] \
    east  [expr {$table_y - 2 * $macro_halo}] \
    north [expr {$column_x - $macro_halo}]]
  dict for {side length} $stretches {
    if {$length < [dict get $pin_room $side]} {
      lappend faults [format "%s pins need %.1f um of %.1f um" $side [dict get $pin_room $side] $length]
    }
  }

  set free [expr {$core_w * $core_h - $used}]
  if {$free * $fit_density < $area} {
    lappend faults [format "%.0f um2 free for %.0f um2 of cells" $free $area]
  }
  puts [format "Fit at %6.0f um2: core %6.2f x %6.2f um, free %7.0f um2, west strip %5.1f um, %s" \
          $area $core_w $core_h $free $west_strip [expr {[llength $faults] ? [join $faults "; "] : "fits"}]]
  return $faults
}

# Fit at the smallest and the planned outline, and at this netlist
proc macro_plan_faults {cell_area} {
  set faults {}
  foreach area [concat $::outline_trials [list $cell_area]] {
    set faults [concat $faults [fit_faults $area]]
  }
  return $faults
}

proc core_outline {} {
  set core_w [core_width $::frozen_cell_area]
  return [list $core_w [expr {$core_w * $::aspect_ratio}]]
}

# ============================================================================
# Clock taps
# ============================================================================

# Sinks of each tap. South of the table: split at the bank column's east
# edge. North of it: split halfway up the bank column.
proc clock_tap_regions {sinks} {
  lassign [inst_box_um [lindex [macros_of $::table_master] 0]] - table_y0
  set column_x1 0.0
  foreach inst [macros_of $::bank_master] {
    set column_x1 [expr {max($column_x1, [lindex [inst_box_um $inst] 2])}]
  }
  set core_y1 [um [[[ord::get_db_block] getCoreArea] yMax]]
  set split_y [expr {($table_y0 + $core_y1) / 2}]

  set regions {}
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    if {$y < $table_y0} {
      set region [expr {$x < $column_x1 ? "south_west" : "south_east"}]
    } else {
      set region [expr {$y < $split_y ? "middle" : "north"}]
    }
    dict lappend regions $region $iterm
  }
  return $regions
}

# Root buffer of cfg_clk below its pin on the north edge, two rows in
proc cfg_root_point {pin_box} {
  set core_y1 [um [[[ord::get_db_block] getCoreArea] yMax]]
  set row_h   [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y1 - 2 * $row_h}]]
}
