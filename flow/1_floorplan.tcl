# ----------------------------------------------------------------------------
# 1_floorplan.tcl    Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set_thread_count $thread_count
read_libraries
read_verilog [require_env NETLIST]
link_design $top_module
read_sdc [require_env SDC]

set block [ord::get_db_block]
set db    [ord::get_db]
set site  NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
if {$site eq "NULL"} {
  error "site $site_name is not in the LEF files"
}
set site_w [um [$site getWidth]]
set row_h  [um [$site getHeight]]

# Macro rows: a whole number of cell rows that also puts the macros' M4
# pins on the M4 tracks (R0 and MY)
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set pin_pitch   [[[$db getTech] findLayer $pin_layer_hor] getPitch]
set row_dbu     [$site getHeight]
set macro_row_h [um [expr {$row_dbu * $pin_pitch / [gcd $row_dbu $pin_pitch]}]]
if {abs($core_margin_y / $macro_row_h - round($core_margin_y / $macro_row_h)) > 1e-6} {
  error "core_margin_y must be a multiple of $macro_row_h um"
}

# ============================================================================
# Areas
# ============================================================================

# Flops are counted at the size of their scan twin, because the outline is
# fixed before the swap
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin_name [$master getName]]
  if {[is_flop_master $master] && $twin ne "" && ![is_sync_flop [$inst getName]]} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan twin $twin is not in the libraries"
    }
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Cell area after scan %10.1f um2 (%d scan flops)" $cell_area $flop_count]
puts [format "Macro area           %10.1f um2" $macro_area]

# ============================================================================
# Macro plan
# ============================================================================

foreach {use master_name} [list table $table_master bank $bank_master map $map_master] {
  set master [$db findMaster $master_name]
  set macro_w($use) [um [$master getWidth]]
  set macro_h($use) [um [$master getHeight]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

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

proc slot_footprint {spec} {
  global macro_w macro_h macro_halo
  lassign $spec x y orient use
  return [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
               [expr {$x + $macro_w($use) + $macro_halo}] [expr {$y + $macro_h($use) + $macro_halo}]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Room that each edge's pins need, at the least pin spacing
set pin_room {}
foreach {group side patterns} $pin_groups {
  set layer [expr {$side in {west east} ? $pin_layer_hor : $pin_layer_ver}]
  set pitch [um [[[$db getTech] findLayer $layer] getPitch]]
  if {![dict exists $pin_room $side]} {
    dict set pin_room $side 0.0
  }
  dict set pin_room $side [expr {[dict get $pin_room $side] + \
                                 [llength [port_names $patterns]] * $pin_spacing * $pitch}]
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

# ============================================================================
# Fit at the smallest and the planned outline, and at this netlist
# ============================================================================

set fit_faults {}
foreach area [concat $outline_trials [list $cell_area]] {
  set fit_faults [concat $fit_faults [fit_faults $area]]
}
if {[llength $fit_faults]} {
  error "macro plan does not fit: [join $fit_faults {; }]"
}

# ============================================================================
# Outline and rows
# ============================================================================

set core_w [core_width $frozen_cell_area]
set core_h [expr {$core_w * $aspect_ratio}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set die_w  [expr {$core_w + 2 * $core_margin_x}]
set die_h  [expr {$core_h + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]
source $tracks_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

# ============================================================================
# Macros
# ============================================================================

# Pairs face each other: the west macro of a pair is mirrored, so that the
# pins of both lie on the channel between them
set table_macros [macros_of $table_master]
set bank_macros  [macros_of $bank_master]
set map_macros   [macros_of $map_master]
if {[llength $table_macros] != 2 || [llength $bank_macros] != 8 || [llength $map_macros] != 1} {
  error "expected 2 $table_master, 8 $bank_master and 1 $map_master"
}

set slot_insts [dict create \
  table_west [lindex $table_macros 0] \
  table_east [lindex $table_macros 1] \
  map        [lindex $map_macros 0]]
for {set bank 0} {$bank < 4} {incr bank} {
  dict set slot_insts bank${bank}_west [lindex $bank_macros [expr {2 * $bank}]]
  dict set slot_insts bank${bank}_east [lindex $bank_macros [expr {2 * $bank + 1}]]
}

set slots [macro_slots $core_w $core_h]
dict for {slot inst} $slot_insts {
  lassign [dict get $slots $slot] x y orient
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "  %-11s %-40s %-4s at (%8.3f, %8.3f)" $slot [$inst getName] \
          [$inst getOrient] {*}[lrange [inst_box_um $inst] 0 1]]
}

# ============================================================================
# Soft blockages
# ============================================================================

# Only the gaps between tiles and between the bank column and the table are
# covered; the tile channels and the table channel hold logic
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
                  [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  puts [format "  soft blockage (%8.3f, %8.3f) - (%8.3f, %8.3f)" $x0 $y0 $x1 $y1]
}

for {set tile 0} {$tile < 3} {incr tile} {
  lassign [inst_box_um [dict get $slot_insts bank${tile}_west]] upper_x0 upper_y0
  lassign [inst_box_um [dict get $slot_insts bank[expr {$tile + 1}]_east]] - - lower_x1 lower_y1
  soft_blockage $upper_x0 $lower_y1 $lower_x1 $upper_y0
}
lassign [inst_box_um [dict get $slot_insts bank3_east]] - column_y0 column_x1
lassign [inst_box_um [dict get $slot_insts bank0_east]] - - - column_y1
lassign [inst_box_um [dict get $slot_insts table_west]] table_x0
soft_blockage $column_x1 $column_y0 $table_x0 $column_y1

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Every signal pin where release 1.3 placed it, so that the level above
# keeps its wiring
source [file join $flow_dir pin_plan.tcl]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] signal pins are not in the pin plan, such as [lindex $unplaced 0]"
}

# ============================================================================
# Power grid
# ============================================================================

source [file join $flow_dir grid.tcl]

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
file mkdir $build_dir
write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
