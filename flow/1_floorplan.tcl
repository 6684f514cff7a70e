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

# ============================================================================
# Fit of the macro plan
# ============================================================================

set fit_faults [macro_plan_faults $cell_area]
if {[llength $fit_faults]} {
  error "macro plan does not fit: [join $fit_faults {; }]"
}

# ============================================================================
# Outline and rows
# ============================================================================

lassign [core_outline] core_w core_h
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
if {[llength $table_macros] != 2 || [llength $bank_macros] != 2 * $bank_tiles || [llength $map_macros] != 1} {
  error "expected 2 $table_master, [expr {2 * $bank_tiles}] $bank_master and 1 $map_master"
}

# Bank macros pair up in name order, so a tile holds two macros of one bank
set slot_insts [dict create \
  table_west [lindex $table_macros 0] \
  table_east [lindex $table_macros 1] \
  map        [lindex $map_macros 0]]
for {set bank 0} {$bank < $bank_tiles} {incr bank} {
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

# Only the gaps between tiles and between a bank column and the macros
# just east of it are covered; the tile channels, the table channel and a
# logic channel between columns hold logic
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
                  [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
  puts [format "  soft blockage (%8.3f, %8.3f) - (%8.3f, %8.3f)" $x0 $y0 $x1 $y1]
}

# Columns of tiles, each from north to south, by the west macro's x
set columns {}
for {set tile 0} {$tile < $bank_tiles} {incr tile} {
  dict lappend columns [format %.3f [lindex [inst_box_um [dict get $slot_insts bank${tile}_west]] 0]] $tile
}
dict for {x tiles} $columns {
  foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
    lassign [inst_box_um [dict get $slot_insts bank${upper}_west]] upper_x0 upper_y0
    lassign [inst_box_um [dict get $slot_insts bank${lower}_east]] - - lower_x1 lower_y1
    soft_blockage $upper_x0 $lower_y1 $lower_x1 $upper_y0
  }
}
dict for {x tiles} $columns {
  lassign [inst_box_um [dict get $slot_insts bank[lindex $tiles end]_east]] - column_y0 column_x1
  lassign [inst_box_um [dict get $slot_insts bank[lindex $tiles 0]_east]] - - - column_y1
  set east_x0 ""
  dict for {slot inst} $slot_insts {
    lassign [inst_box_um $inst] x0 y0 x1 y1
    if {$x0 >= $column_x1 - 1e-6 && $y1 > $column_y0 && $y0 < $column_y1 && ($east_x0 eq "" || $x0 < $east_x0)} {
      set east_x0 $x0
    }
  }
  if {$east_x0 ne "" && $east_x0 - $column_x1 < 2 * $column_gap} {
    soft_blockage $column_x1 $column_y0 $east_x0 $column_y1
  }
}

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

source [file join $flow_dir $pin_plan_file]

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
