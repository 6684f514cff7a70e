# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# The targets are those of the layout that the settings load (LAYOUT: lif,
# release 2.0, or q, the square derivative); the output names the layout.

# ============================================================================
# Targets
# ============================================================================

# Targets of both layouts
set target_utilization   0.54
set utilization_margin   0.005
set aspect_margin        0.005
set target_halo          2.0
set target_channel       8.0
set target_gap           4.0
set target_chains        {clk 7 cfg_clk 1}
set target_clock_corner  10.0
set top_signal_layer     M7
set lowest_signal_layer  M1

# Targets of each layout, taken for the layout that the settings load
# (LAYOUT, lif unless set):
#   target_aspect     die height over width, and the settings' aspect ratio
#   target_core       aspect A: core height over width; or width W height
#                     H sites S rows R: a core of W x H um, which the
#                     settings give as S sites by R rows
#   target_sides      edge of every port group; clk and rst_n also lie
#                     within target_clock_corner of the west corner
#   target_east_of    pairs of port patterns: every port of the first lies
#                     east of every port of the second
#   target_map        west Y0 Y1: member map at the core's west edge, within
#                     y Y0 to Y1 (um from the core's south edge) with its
#                     halo; south Y0 Y1: member map above the core's south
#                     edge, its halo's south edge Y0 to Y1 above it, east of
#                     the ports of that edge and west of the bank column
#   target_standing   1 when the table must stand, taller than wide
#   target_tiles      bank tiles, each two bank macros face to face
#   target_columns    columns of tiles, each north-justified, the east one
#                     beside the table
#
# Release 2.0 (lif): a 2:1 die and core, the descriptors on the west edge
# and the member map in the ingress band beside them. Q: a square die over
# a core of whole sites and rows that is not square, the descriptors and
# scan ports on the south edge with the scan ports east of them, and the
# member map above the south edge, east of those ports, with rows below it
# for the clock trunk. D: 2.0's die shape and edges over a larger core,
# with eight tiles in two columns. The table pair stands at the core's
# east edge and a bank column stands west of it in every layout.
set layout_targets {
  lif {
    target_aspect    2.0
    target_core      {aspect 2.0}
    target_sides {
      desc_*   west
      res_*    east
      cfg_*    north
      clk      south
      rst_n    south
      scan_*   south
    }
    target_east_of   {}
    target_map       {west 30.0 110.0}
    target_standing  0
    target_tiles     4
    target_columns   1
  }
  q {
    target_aspect    1.0
    target_core      {width 176.31 height 174.15 sites 3265 rows 645}
    target_sides {
      desc_*   south
      res_*    north
      cfg_*    west
      clk      south
      rst_n    south
      scan_*   south
    }
    target_east_of   {scan_* desc_*}
    target_map       {south 3.0 10.0}
    target_standing  1
    target_tiles     4
    target_columns   1
  }
  d {
    target_aspect    2.0
    target_core      {aspect 2.0}
    target_sides {
      desc_*   west
      res_*    east
      cfg_*    north
      clk      south
      rst_n    south
      scan_*   south
    }
    target_east_of   {}
    target_map       {west 30.0 110.0}
    target_standing  1
    target_tiles     8
    target_columns   2
  }
}

set table_master  fakeram7_2048x39
set bank_master   fakeregfile_128x64
set map_master    fakeregfile_64x64

# Unit regions come from the layout's region table in the specification,
# under the heading that the layout's settings give (region_heading); a
# unit keeps at least region_share of its cell area within its region
# grown by region_margin (um). A layout without its table fails regions.
# REGION_SPEC names another document for a table still in draft.
set spec_file     [expr {[info exists ::env(REGION_SPEC)] ? $::env(REGION_SPEC) : "doc/specification.rst"}]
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

if {![dict exists $layout_targets $layout_name]} {
  puts "ERROR no floorplan targets for layout $layout_name"
  exit 2
}
dict for {name value} [dict get $layout_targets $layout_name] {
  set $name $value
}
puts "Layout $layout_name: placement [require_env PLACED_DEF], scan netlist [require_env SCAN_DEF]"

set region_fault ""
set regions {}
if {![info exists region_heading]} {
  set region_fault "the settings of layout $layout_name give no region_heading"
} elseif {[catch {read_region_table $spec_file $region_heading} regions]} {
  set region_fault $regions
  set regions {}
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
if {[dict exists $target_core sites]} {
  set grid_target "[dict get $target_core sites] sites by [dict get $target_core rows] rows"
  if {[info exists core_sites] && [info exists core_rows]} {
    result settings [expr {"$core_sites sites by $core_rows rows" eq $grid_target}] "core $core_sites sites by $core_rows rows, target $grid_target"
  } else {
    result settings 0 "no core_sites and core_rows in the settings, target $grid_target"
  }
}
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
if {[dict exists $target_core aspect]} {
  set core_target [dict get $target_core aspect]
  result aspect [expr {abs($core_aspect - $core_target) <= $aspect_margin * $core_target}] \
    [format "core %.3f x %.3f um, height over width %.4f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_aspect]
} else {
  set core_w [expr {$core_x1 - $core_x0}]
  set core_h [expr {$core_y1 - $core_y0}]
  result aspect [expr {abs($core_w - [dict get $target_core width]) < 1e-3 && abs($core_h - [dict get $target_core height]) < 1e-3}] \
    [format "core %.3f x %.3f um, height over width %.4f, target %.3f x %.3f um" \
       $core_w $core_h $core_aspect [dict get $target_core width] [dict get $target_core height]]
}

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
result macros [expr {[llength $tables] == 2 && [llength $banks] == 2 * $target_tiles && [llength $maps] == 1}] \
  "[llength $tables] $table_master, [llength $banks] $bank_master, [llength $maps] $map_master"

# Orientation: every pair faces its channel
set table_pairs {R0 {MY R0} MX {R180 MX}}
lassign $tables table_west table_east
set orients [list [[lindex $table_west 1] getOrient] [[lindex $table_east 1] getOrient]]
result orientation [expr {$orients eq [dict get $table_pairs $table_orient]}] \
  "table west and east $orients, $table_orient trial"

# A tile is two macros of one row, taken west to east in pairs
set tiles {}
foreach bank $banks {
  dict lappend tiles [format %.3f [lindex $bank 0 1]] $bank
}
set tile_boxes {}
foreach y [lsort -real -decreasing [dict keys $tiles]] {
  set row [lsort -real -index {0 0} [dict get $tiles $y]]
  foreach {west east} $row {
    set pair [lsearch -all -inline -not -exact [list $west $east] ""]
    set orients [lmap item $pair {[lindex $item 1] getOrient}]
    result orientation [expr {$orients eq {MY R0}}] \
      [format "tile at x %.3f, y %s, west and east %s" [lindex $pair 0 0 0] $y $orients]
    if {[llength $pair] == 2} {
      lappend tile_boxes [list [lindex $pair 0 0] [lindex $pair 1 0]]
    }
  }
}
result orientation [expr {[llength $tile_boxes] == $target_tiles}] "[llength $tile_boxes] bank tiles"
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

# Arrangement: the table and every bank column north-justified, the east
# column beside the table, a column beside another only across a gap, the
# member map at its edge in its band. Columns are the tiles that share a
# west edge, from north to south.
set columns {}
foreach pair $tile_boxes {
  dict lappend columns [format %.3f [lindex $pair 0 0]] $pair
}
result arrangement [expr {[dict size $columns] == $target_columns}] \
  "bank columns [dict size $columns], target $target_columns, tiles [join [lmap {x column} $columns {llength $column}] { and }]"
set table_top [lindex $table_east 0 3]
set gaps {}
set tops [list "table" $table_top]
set column_edges {}
dict for {x column} $columns {
  foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
    lappend gaps [list [lindex $upper 0 0] [lindex $lower 0 3] [lindex $upper 1 2] [lindex $upper 0 1]]
  }
  set column_x1 [lindex $column 0 1 2]
  set column_y0 [lindex $column end 0 1]
  set column_top [lindex $column 0 0 3]
  lappend tops [format "bank column at x %.3f" $x] $column_top
  lappend column_edges [list $column_x1 $column_y0 $column_top]
}

# Strip from each column to the nearest macro east of it: a gap when it
# is narrow, a logic channel otherwise
foreach edge $column_edges {
  lassign $edge column_x1 column_y0 column_top
  set east_x0 ""
  foreach macro [concat $tables $banks] {
    lassign [lindex $macro 0] x0 y0 x1 y1
    if {$x0 >= $column_x1 - 1e-6 && $y1 > $column_y0 && $y0 < $column_top && ($east_x0 eq "" || $x0 < $east_x0)} {
      set east_x0 $x0
    }
  }
  if {$east_x0 eq ""} {
    result arrangement 0 [format "nothing stands east of the bank column ending at x %.3f" $column_x1]
  } elseif {$east_x0 - $column_x1 < 2 * $target_gap} {
    lappend gaps [list $column_x1 $column_y0 $east_x0 $column_top]
  } else {
    result arrangement 1 [format "logic channel %.3f um wide east of the bank column ending at x %.3f" \
                            [expr {$east_x0 - $column_x1}] $column_x1]
  }
}
set east_column_x1 [tcl::mathfunc::max {*}[lmap edge $column_edges {lindex $edge 0}]]
set table_gap [expr {[lindex $table_west 0 0] - $east_column_x1}]
result arrangement [expr {$table_gap >= $target_gap - 1e-6 && $table_gap < 2 * $target_gap}] \
  [format "east bank column %.3f um from the table" $table_gap]
foreach gap $gaps {
  set size [expr {min([lindex $gap 2] - [lindex $gap 0], [lindex $gap 3] - [lindex $gap 1])}]
  result arrangement [expr {$size >= $target_gap - 1e-6}] [format "gap at (%.3f, %.3f) is %.3f um" {*}[lrange $gap 0 1] $size]
}
foreach {name top} $tops {
  set margin [expr {$core_y1 - $top}]
  result arrangement [expr {$margin >= $target_halo - 1e-6 && $margin < $target_halo + 2.5}] \
    [format "%s top %.3f um below the core's north edge" $name $margin]
}
set table_margin [expr {$core_x1 - [lindex $table_east 0 2]}]
result arrangement [expr {$table_margin >= $target_halo - 1e-6 && $table_margin < $target_halo + $site_w}] \
  [format "table %.3f um from the core's east edge" $table_margin]
lassign $map_box map_x0 map_y0 map_x1 map_y1
lassign $target_map map_edge map_band_low map_band_high
if {$map_edge eq "west"} {
  set map_low  [expr {$map_y0 - $target_halo - $core_y0}]
  set map_high [expr {$map_y1 + $target_halo - $core_y0}]
  result arrangement [expr {$map_x0 - $target_halo - $core_x0 < $site_w && $map_low >= $map_band_low - 1e-6 &&
                            $map_high <= $map_band_high + 1e-6}] \
    [format "member map at the west edge, y %.1f to %.1f um with its halo" $map_low $map_high]
} else {
  # Above the south edge with rows for the clock trunk below it, east of
  # the ports on that edge and west of the bank column, which its pins face
  set map_low [expr {$map_y0 - $target_halo - $core_y0}]
  set south_x1 ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
      continue
    }
    lassign [box_um [$bterm getBBox]] pin_x0 pin_y0 pin_x1
    if {abs($pin_y0 - $die_y0) < 1e-6 && ($south_x1 eq "" || $pin_x1 > $south_x1)} {
      set south_x1 $pin_x1
    }
  }
  set column_x0 [lindex $tile_boxes 0 0 0]
  result arrangement [expr {$map_low >= $map_band_low - 1e-6 && $map_low <= $map_band_high + 1e-6 &&
                            $south_x1 ne "" && $map_x0 - $target_halo > $south_x1 &&
                            $map_x1 + $target_halo <= $column_x0 + 1e-6}] \
    [format "member map above the south edge: halo %.2f um above the core's edge (target %.1f to %.1f), x %.3f to %.3f with its halo, south ports to x %s, bank column from x %.3f" \
       $map_low $map_band_low $map_band_high [expr {$map_x0 - $target_halo}] [expr {$map_x1 + $target_halo}] \
       [expr {$south_x1 eq "" ? "none" : [format %.3f $south_x1]}] $column_x0]
}
if {$target_standing} {
  foreach table [list $table_west $table_east] {
    lassign [lindex $table 0] x0 y0 x1 y1
    result arrangement [expr {$y1 - $y0 > $x1 - $x0}] \
      [format "%s stands, %.3f um tall and %.3f um wide" [[lindex $table 1] getName] [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
  }
}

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

if {$region_fault ne ""} {
  result regions 0 "no region table of layout $layout_name: $region_fault"
}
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

# Order along an edge: every port of the first pattern east of every port
# of the second
proc port_spans {pattern} {
  set spans {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
      lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
      lappend spans [list [$bterm getName] $x0 $x1]
    }
  }
  return $spans
}
foreach {pattern reference} $target_east_of {
  set ports      [lsort -real -index 1 [port_spans $pattern]]
  set references [lsort -real -index 2 [port_spans $reference]]
  if {![llength $ports] || ![llength $references]} {
    result pins 0 "[llength $ports] ports $pattern and [llength $references] ports $reference to order"
    continue
  }
  lassign [lindex $ports 0] west_name west_x0
  lassign [lindex $references end] east_name - east_x1
  result pins [expr {$west_x0 > $east_x1}] \
    [format "%d ports %s east of the %d ports %s: westmost %s at x %.3f, eastmost %s ends at x %.3f" \
       [llength $ports] $pattern [llength $references] $reference $west_name $west_x0 $east_name $east_x1]
}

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
