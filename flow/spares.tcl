# ----------------------------------------------------------------------------
# spares.tcl    Spare-cell clusters for later metal-only changes
# ----------------------------------------------------------------------------

# Settings are globals, so that the file also works when sourced inside a
# proc
namespace eval spare {}

# ============================================================================
# Cluster content
# ============================================================================

# Kind, master, count and the level that the inputs are tied to. Gates take
# the level at which their Liberty leakage is lowest, with the stacked
# devices off, so NOR2 and AOI21 are tied high. Flops are tied low, clock
# included, so they never toggle.
#
# Every gate is x1 or stronger, because a metal-only change cannot resize a
# spare that may have to drive 30 um of new wire. Synthesis and repair
# never use the kit's xp cells in this design either.
set ::spare_mix {
  nand2  NAND2x1_ASAP7_75t_R   2  low
  nor2   NOR2x1_ASAP7_75t_R    2  high
  inv    INVx1_ASAP7_75t_R     2  high
  aoi21  AOI21x1_ASAP7_75t_R   1  high
  oai21  OAI21x1_ASAP7_75t_R   1  low
  xor2   XOR2x1_ASAP7_75t_R    1  high
  ao22   AO22x1_ASAP7_75t_R    1  high
  buf    BUFx2_ASAP7_75t_R     1  low
  sdf    SDFHx1_ASAP7_75t_R    2  low
}

set ::spare_ties {
  low   TIELOx1_ASAP7_75t_R  L  lo
  high  TIEHIx1_ASAP7_75t_R  H  hi
}

# ============================================================================
# Placement rule
# ============================================================================

# Largest distance from a point outside the macros to the nearest cluster
# centre (um), over the whole core and in the control and register-port
# regions
set ::spare_reach         30.0
set ::spare_region_reach  15.0

# Clusters are planned this much nearer, for the spread of their cells
set ::spare_margin        0.5

# Boxes of the control and register-port units, from the layout's settings
set ::spare_regions $::spare_region_boxes

# Largest distance from a spare flop to the nearest scan register, so that
# a taken flop can join a chain without a long scan link (um). A cluster
# planned farther away holds gates alone.
set ::spare_scan_reach    20.0

# A centre needs free sites of spare_room times the cluster's area within
# the spare_window x spare_window um around it
set ::spare_window        3
set ::spare_room          2.0

# ============================================================================
# Free sites
# ============================================================================

# Free intervals of every row in dbu, site-aligned, outside the macros'
# halos and the placement blockages. Fill cells count as free.
proc spare::read_rows {} {
  variable rows
  variable orient
  variable site
  variable row_height
  variable origin
  array unset rows
  array unset orient

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set origin [list [$core xMin] [$core yMin]]

  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lappend rows($y) [list [$box xMin] [$box xMax]]
    set orient($y) [$row getOrient]
  }
  foreach y [array names rows] {
    set rows($y) [lsort -integer -index 0 $rows($y)]
  }

  set taken {}
  set halo [dbu $::macro_halo]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  array set cuts {}
  set y0 [lindex $origin 1]
  foreach box $taken {
    lassign $box x_min y_min x_max y_max
    set first [expr {max(0, ($y_min - $y0) / $row_height)}]
    set last [expr {($y_max - $y0 + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend cuts([expr {$y0 + $index * $row_height}]) [list $x_min $x_max]
    }
  }
  foreach y [array names cuts] {
    if {[info exists rows($y)]} {
      set rows($y) [subtract $rows($y) $cuts($y)]
    }
  }
}

# Intervals of free less those of taken, shrunk to whole sites
proc spare::subtract {free taken} {
  variable site
  variable origin
  set x0_site [lindex $origin 0]
  set taken [lsort -integer -index 0 $taken]
  set result {}
  foreach interval $free {
    lassign $interval x0 x1
    set pieces {}
    foreach cut $taken {
      lassign $cut c0 c1
      if {$c1 <= $x0} {
        continue
      }
      if {$c0 >= $x1} {
        break
      }
      if {$c0 > $x0} {
        lappend pieces [list $x0 $c0]
      }
      set x0 [expr {max($x0, $c1)}]
      if {$x0 >= $x1} {
        break
      }
    }
    if {$x0 < $x1} {
      lappend pieces [list $x0 $x1]
    }
    foreach piece $pieces {
      lassign $piece p0 p1
      set p0 [expr {$x0_site + (($p0 - $x0_site + $site - 1) / $site) * $site}]
      set p1 [expr {$x0_site + (($p1 - $x0_site) / $site) * $site}]
      if {$p1 > $p0} {
        lappend result [list $p0 $p1]
      }
    }
  }
  return $result
}

# Free area (um2) in 1 um bins from the core's corner
proc spare::bin_free_area {} {
  variable rows
  variable row_height
  variable origin
  variable free
  variable columns
  variable bin_rows
  array unset free

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  set columns [expr {int(ceil(double([$core dx]) / $unit))}]
  set bin_rows [expr {int(ceil(double([$core dy]) / $unit))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $bin_rows} {incr j} {
      set free($i,$j) 0.0
    }
  }

  lassign $origin x_origin y_origin
  set height [expr {double($row_height) / $unit}]
  foreach y [array names rows] {
    set j [expr {min($bin_rows - 1, int(($y + $row_height / 2.0 - $y_origin) / $unit))}]
    foreach interval $rows($y) {
      set x0 [expr {double([lindex $interval 0] - $x_origin) / $unit}]
      set x1 [expr {double([lindex $interval 1] - $x_origin) / $unit}]
      for {set i [expr {int($x0)}]} {$i < $x1 && $i < $columns} {incr i} {
        set part [expr {min($x1, $i + 1.0) - max($x0, double($i))}]
        set free($i,$j) [expr {$free($i,$j) + $part * $height}]
      }
    }
  }
}

proc spare::window_free {i j} {
  variable free
  variable columns
  variable bin_rows
  set half [expr {$::spare_window / 2}]
  set sum 0.0
  for {set a [expr {max(0, $i - $half)}]} {$a <= min($columns - 1, $i + $half)} {incr a} {
    for {set b [expr {max(0, $j - $half)}]} {$b <= min($bin_rows - 1, $j + $half)} {incr b} {
      set sum [expr {$sum + $free($a,$b)}]
    }
  }
  return $sum
}

# Centre (um, die) of the bin nearest to x, y whose window holds room for
# a cluster of the given area
proc spare::nearest_room {x y area} {
  variable free
  variable columns
  variable bin_rows
  variable origin
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set x_core [expr {$x - double([lindex $origin 0]) / $unit}]
  set y_core [expr {$y - double([lindex $origin 1]) / $unit}]
  set need [expr {$::spare_room * $area}]

  set best ""
  set best_d2 inf
  for {set i 0} {$i < $columns} {incr i} {
    set dx [expr {$i + 0.5 - $x_core}]
    if {$dx * $dx >= $best_d2} {
      continue
    }
    for {set j 0} {$j < $bin_rows} {incr j} {
      set dy [expr {$j + 0.5 - $y_core}]
      set d2 [expr {$dx * $dx + $dy * $dy}]
      if {$d2 >= $best_d2 || $free($i,$j) <= 0.0} {
        continue
      }
      if {[window_free $i $j] >= $need} {
        set best_d2 $d2
        set best [list $i $j]
      }
    }
  }
  if {$best eq ""} {
    error "no free room of [format %.1f $need] um2 in any ${::spare_window} um window"
  }
  lassign $best i j
  return [list [expr {$i + 0.5 + double([lindex $origin 0]) / $unit}] \
               [expr {$j + 0.5 + double([lindex $origin 1]) / $unit}]]
}

# Free site nearest to x, y (dbu) for a cell of the given width; taken
# from the free intervals
proc spare::take_site {x y width} {
  variable rows
  variable row_height
  variable site
  variable origin
  variable free

  set y0 [lindex $origin 1]
  set centre_row [expr {($y - $y0) / $row_height}]
  set best ""
  foreach reach {12 48 400} {
    set best_cost inf
    for {set index [expr {$centre_row - $reach}]} {$index <= $centre_row + $reach} {incr index} {
      set row_y [expr {$y0 + $index * $row_height}]
      if {![info exists rows($row_y)]} {
        continue
      }
      set dy [expr {double($row_y + $row_height / 2 - $y)}]
      if {$dy * $dy >= $best_cost} {
        continue
      }
      foreach interval $rows($row_y) {
        lassign $interval x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        set left [expr {$x - $width / 2}]
        set left [expr {[lindex $origin 0] + round(double($left - [lindex $origin 0]) / $site) * $site}]
        set left [expr {min(max($left, $x0), $x1 - $width)}]
        set dx [expr {double($left + $width / 2 - $x)}]
        set cost [expr {$dx * $dx + $dy * $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $left $row_y]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no free site for a cell of width $width near ($x, $y)"
  }

  lassign $best left row_y
  set rows($row_y) [subtract $rows($row_y) [list [list $left [expr {$left + $width}]]]]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set i [expr {int(($left + $width / 2 - [lindex $origin 0]) / $unit)}]
  set j [expr {int(($row_y + $row_height / 2 - $y0) / $unit)}]
  if {[info exists free($i,$j)]} {
    set free($i,$j) [expr {max(0.0, $free($i,$j) - double($width) * $row_height / $unit / $unit)}]
  }
  return $best
}

# ============================================================================
# Coverage
# ============================================================================

# Sample points on a 1 um grid over a box (um), the far edges included,
# and with skip_macros only those outside the macros and their halos
proc spare::samples {box {skip_macros 0}} {
  lassign $box x0 y0 x1 y1
  set macros {}
  if {$skip_macros} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lassign [inst_box_um $inst] mx0 my0 mx1 my1
        set halo_box [list [expr {$mx0 - $::macro_halo}] [expr {$my0 - $::macro_halo}] \
                           [expr {$mx1 + $::macro_halo}] [expr {$my1 + $::macro_halo}]]
        # A strip under 1 um between a halo and the core's edge holds no cell
        lassign [core_box] cx0 cy0 cx1 cy1
        lassign $halo_box hx0 hy0 hx1 hy1
        if {$hx0 - $cx0 < 1.0} { set hx0 [expr {$cx0 - 1.0}] }
        if {$hy0 - $cy0 < 1.0} { set hy0 [expr {$cy0 - 1.0}] }
        if {$cx1 - $hx1 < 1.0} { set hx1 [expr {$cx1 + 1.0}] }
        if {$cy1 - $hy1 < 1.0} { set hy1 [expr {$cy1 + 1.0}] }
        lappend macros [list $hx0 $hy0 $hx1 $hy1]
      }
    }
  }
  set points {}
  for {set i 0} {$i <= ceil($x1 - $x0)} {incr i} {
    set x [expr {min($x0 + $i, $x1)}]
    for {set j 0} {$j <= ceil($y1 - $y0)} {incr j} {
      set y [expr {min($y0 + $j, $y1)}]
      set inside 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points $x $y
      }
    }
  }
  return $points
}

# Largest distance from the points to their nearest centre, and where
proc spare::largest_distance {points centres} {
  set worst -1.0
  set where {}
  foreach {x y} $points {
    set nearest inf
    foreach {cx cy} $centres {
      set d2 [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$d2 < $nearest} {
        set nearest $d2
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [list $x $y]
    }
  }
  return [list [expr {sqrt($worst)}] {*}$where]
}

# Die box (um) of a region given from the core's corner
proc spare::region_box {box} {
  set core [[ord::get_db_block] getCoreArea]
  set x [um [$core xMin]]
  set y [um [$core yMin]]
  lassign $box x0 y0 x1 y1
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

proc spare::core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# ============================================================================
# Cluster centres
# ============================================================================

# Grid of the fewest points over a box whose cells lie within reach of
# their centre
proc spare::grid {box reach} {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best inf
  set most_x [expr {int(ceil($width / $reach)) + 1}]
  for {set count_x 1} {$count_x <= $most_x} {incr count_x} {
    if {$width / (2.0 * $count_x) >= $reach} {
      continue
    }
    set half_y [expr {sqrt($reach * $reach - pow($width / (2.0 * $count_x), 2))}]
    set count_y [expr {max(1, int(ceil($height / (2.0 * $half_y) - 1e-9)))}]
    if {$count_x * $count_y < $best} {
      set best [expr {$count_x * $count_y}]
      set columns $count_x
      set rows $count_y
    }
  }
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}] \
                           [list [expr {$x0 + $i * $step_x}] [expr {$y0 + $j * $step_y}] \
                                 [expr {$x0 + ($i + 1) * $step_x}] [expr {$y0 + ($j + 1) * $step_y}]]]
    }
  }
  return $points
}

# Centres (um, die) of every cluster: a grid over the core and a denser one
# over each region, each point moved to the nearest room, then more
# clusters at the worst point until the planned reach holds everywhere
proc spare::plan {area} {
  set core_reach [expr {$::spare_reach - $::spare_margin}]
  set region_reach [expr {$::spare_region_reach - $::spare_margin}]
  set core_box [core_box]

  set centres {}
  foreach point [grid $core_box $core_reach] {
    lassign $point x y
    lappend centres {*}[nearest_room $x $y $area]
  }

  foreach {name box} $::spare_regions {
    set box [region_box $box]
    foreach point [grid $box $region_reach] {
      lassign $point x y cell
      set points [samples [box_and $cell $box] 1]
      if {![llength $points] || [lindex [largest_distance $points $centres] 0] <= $region_reach} {
        continue
      }
      lappend centres {*}[nearest_room $x $y $area]
    }
  }

  set checks [list [list [samples $core_box 1] $core_reach]]
  foreach {name box} $::spare_regions {
    lappend checks [list [samples [region_box $box] 1] $region_reach]
  }
  set nearest {}
  foreach check $checks {
    set distances {}
    foreach {x y} [lindex $check 0] {
      lappend distances inf
    }
    foreach {x y} $centres {
      set distances [closer [lindex $check 0] $distances $x $y]
    }
    lappend nearest $distances
  }

  for {set added 0} {$added <= 100} {incr added} {
    set worst 1.0
    set where {}
    foreach check $checks distances $nearest {
      lassign $check points reach
      set limit [expr {$reach * $reach}]
      foreach {x y} $points d2 $distances {
        if {$d2 / $limit > $worst} {
          set worst [expr {$d2 / $limit}]
          set where [list $x $y]
        }
      }
    }
    if {![llength $where]} {
      return $centres
    }
    lassign [nearest_room {*}$where $area] x y
    lappend centres $x $y
    set nearest [lmap check $checks distances $nearest {closer [lindex $check 0] $distances $x $y}]
  }
  error "the planned reach is not met after 100 added clusters, worst at ([join $where {, }]) um"
}

# Centres (um, die) of the scan registers, which are the flops with a scan
# input that no spare cluster holds
proc spare::scan_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [inst_box_um $inst] x0 y0 x1 y1
    lappend points [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  if {![llength $points]} {
    error "no scan register in the design"
  }
  return $points
}

# Nearest scan register to x, y: its distance and centre
proc spare::nearest_scan {scan x y} {
  set best inf
  set where {}
  foreach {sx sy} $scan {
    set d2 [expr {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y)}]
    if {$d2 < $best} {
      set best $d2
      set where [list $sx $sy]
    }
  }
  return [list [expr {sqrt($best)}] {*}$where]
}

# Squared distances to the nearest centre, with one centre more
proc spare::closer {points distances x y} {
  set result {}
  foreach {px py} $points d2 $distances {
    lappend result [expr {min($d2, ($px - $x) * ($px - $x) + ($py - $y) * ($py - $y))}]
  }
  return $result
}

proc spare::box_and {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
               [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# ============================================================================
# Sowing
# ============================================================================

# Creates the clusters, each cell on a free site near its centre with
# PLACED status, and returns the new instances. Existing cells and nets are
# left as they are.
proc sow_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  # Ties first, then the widest cells, nearest the centre
  set ties {}
  foreach {level master_name pin suffix} $::spare_ties {
    lappend ties [list tie$suffix $master_name $level $pin]
  }
  set gates {}
  foreach {kind master_name count level} $::spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend gates [list ${kind}_$n $master_name $level ""]
    }
  }
  set cells [concat $ties [lsort -decreasing -command spare::compare_width $gates]]

  set area 0.0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "no master [lindex $cell 1]"
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }

  spare::read_rows
  spare::bin_free_area
  set centres [spare::plan $area]
  set scan [spare::scan_points]
  set flop_reach [expr {$::spare_scan_reach - $::spare_window - $::spare_margin}]

  set created {}
  set gates_only {}
  set cluster 0
  foreach {x y} $centres {
    incr cluster
    set prefix [format "spare_%02d" $cluster]
    set nets {}
    foreach {level master_name pin suffix} $::spare_ties {
      if {[$block findNet ${prefix}_$suffix] ne "NULL"} {
        error "net ${prefix}_$suffix exists already"
      }
      set net [odb::dbNet_create $block ${prefix}_$suffix]
      $net setSigType SIGNAL
      dict set nets $level $net
    }

    # A cluster with no scan register in reach holds gates alone, since a
    # flop taken there would need a long scan link
    set with_flops [expr {[lindex [spare::nearest_scan $scan $x $y] 0] <= $flop_reach}]
    if {!$with_flops} {
      lappend gates_only $prefix
    }

    foreach cell $cells {
      lassign $cell name master_name level tie_pin
      if {!$with_flops && [[$db findMaster $master_name] isSequential]} {
        continue
      }
      if {[$block findInst ${prefix}_$name] ne "NULL"} {
        error "instance ${prefix}_$name exists already"
      }
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      lassign [spare::take_site [dbu $x] [dbu $y] [$master getWidth]] left row_y
      $inst setOrient $spare::orient($row_y)
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {$tie_pin eq "" ? [$mterm getIoType] eq "INPUT" : [$mterm getName] eq $tie_pin} {
          $iterm connect [dict get $nets $level]
        }
      }
      lappend created $inst
    }
  }

  # Set last: the database refuses new connections to dont_touch objects
  foreach inst $created {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts [format "Spares: %d clusters of %d cells, %.2f um2 each, %d instances, %d clusters without flops (%s)" \
          $cluster [llength $cells] $area [llength $created] [llength $gates_only] [join $gates_only {, }]]
  return $created
}

proc spare::compare_width {a b} {
  set db [ord::get_db]
  return [expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}]
}

# ============================================================================
# Report
# ============================================================================

# Leakage is read at TT, the power corner of sign-off
set ::spare_leakage_libs {}
foreach group {AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz
               OA_RVT_TT_nldm_211120.lib.gz SIMPLE_RVT_TT_nldm_211120.lib.gz
               SEQ_RVT_TT_nldm_220123.lib} {
  lappend ::spare_leakage_libs $::platform_dir/lib/NLDM/asap7sc7p5t_$group
}

# Leakage states of each master on VDD: value (pW) and condition, pairwise
proc spare::leakage_states {files masters} {
  set states {}
  foreach file $files {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    foreach master $masters {
      set start [string first "cell ($master)" $data]
      if {$start < 0} {
        continue
      }
      set end [string first "\n  cell (" $data [expr {$start + 1}]]
      set body [string range $data $start [expr {$end < 0 ? "end" : $end}]]
      set found {}
      foreach {- value when pin} [regexp -all -inline \
          {leakage_power \(\) \{\s*value : ([^;]+);\s*(?:when : "([^"]*)";\s*)?related_pg_pin : (\w+);} $body] {
        if {$pin eq "VDD"} {
          lappend found [string trim $value] $when
        }
      }
      dict set states $master $found
    }
  }
  return $states
}

# Mean leakage over the states that agree with the tied inputs; the state
# of a flop is unknown, so both of its states count
proc spare::tied_leakage {states levels} {
  set sum 0.0
  set count 0
  set default ""
  foreach {value when} $states {
    if {$when eq ""} {
      set default $value
      continue
    }
    set agrees 1
    foreach term [split [string map {" " "" "(" "" ")" ""} $when] *] {
      set pin [string trimleft $term !]
      set level [expr {[string index $term 0] eq "!" ? 0 : 1}]
      if {[dict exists $levels $pin] && [dict get $levels $pin] != $level} {
        set agrees 0
        break
      }
    }
    if {$agrees} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : $default}]
}

# Counts, area, leakage and the largest distances of the placed spares
proc report_spares {report_file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [inst_box_um $inst] x0 y0 x1 y1
      lappend keep_out [list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] \
                             [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  set clusters {}
  set flops {}
  set masters {}
  set levels {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} {
      continue
    }
    scan $cluster %d cluster
    set master [$inst getMaster]
    dict lappend masters [$master getName] $inst
    lassign [inst_box_um $inst] x0 y0 x1 y1
    dict lappend clusters $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    if {[$inst findITerm SI] ne "NULL"} {
      dict lappend flops $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
      lappend faults "$name is not placed"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    foreach box $keep_out {
      lassign $box kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        lappend faults "$name lies in a macro halo or a placement blockage"
      }
    }

    set tied {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$iterm getNet]
      set level ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          switch [[[$other getInst] getMaster] getType] {
            CORE_TIELOW  { set level 0 }
            CORE_TIEHIGH { set level 1 }
          }
        }
      }
      if {$level eq ""} {
        lappend faults "$name/[$mterm getName] is not tied"
      } else {
        dict set tied [$mterm getName] $level
      }
    }
    dict set levels $name $tied
  }
  if {![dict size $clusters]} {
    error "no spare instance in the design"
  }

  set states [spare::leakage_states $::spare_leakage_libs [dict keys $masters]]
  set rows {}
  set total_count 0
  set total_area 0.0
  set total_leakage 0.0
  foreach master_name [lsort [dict keys $masters]] {
    set insts [dict get $masters $master_name]
    set master [[lindex $insts 0] getMaster]
    set area [expr {[llength $insts] * double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set leakage 0.0
    foreach inst $insts {
      if {![dict exists $states $master_name]} {
        lappend faults "no TT leakage for $master_name"
        break
      }
      set leakage [expr {$leakage + [spare::tied_leakage [dict get $states $master_name] \
                                        [dict get $levels [$inst getName]]]}]
    }
    lappend rows [format "%-24s %6d %10.3f %11.3f" $master_name [llength $insts] $area [expr {$leakage / 1000}]]
    incr total_count [llength $insts]
    set total_area [expr {$total_area + $area}]
    set total_leakage [expr {$total_leakage + $leakage}]
  }

  set scan [spare::scan_points]
  set centres {}
  set cluster_rows {}
  set widest 0.0
  set scan_worst 0.0
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set scan_distance 0.0
    if {[dict exists $flops $cluster]} {
      foreach {x y} [dict get $flops $cluster] {
        set scan_distance [expr {max($scan_distance, [lindex [spare::nearest_scan $scan $x $y] 0])}]
      }
    }
    set scan_worst [expr {max($scan_worst, $scan_distance)}]
    set points [dict get $clusters $cluster]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set spread [lindex [spare::largest_distance $points [list $cx $cy]] 0]
    set widest [expr {max($widest, $spread)}]
    lappend centres $cx $cy
    lappend cluster_rows [format "spare_%02d %9d %8.2f %8.2f %7.2f %7.2f" $cluster $count $cx $cy $spread $scan_distance]
  }

  set distance_rows {}
  set core_box [spare::core_box]
  lassign [spare::largest_distance [spare::samples $core_box] $centres] core_all
  lassign [spare::largest_distance [spare::samples $core_box 1] $centres] core_worst x y
  lappend distance_rows [format "%-16s %7.2f %7.2f %7.2f %7.2f %6.1f %9.2f %9.2f   (%.1f, %.1f)" \
                           "whole core" {*}$core_box $::spare_reach $core_all $core_worst $x $y]
  set region_worst 0.0
  foreach {name box} $::spare_regions {
    set box [spare::region_box $box]
    lassign [spare::largest_distance [spare::samples $box] $centres] all
    lassign [spare::largest_distance [spare::samples $box 1] $centres] outside x y
    set region_worst [expr {max($region_worst, $outside)}]
    lappend distance_rows [format "%-16s %7.2f %7.2f %7.2f %7.2f %6.1f %9.2f %9.2f   (%.1f, %.1f)" \
                             $name {*}$box $::spare_region_reach $all $outside $x $y]
  }

  if {$core_worst > $::spare_reach} {
    lappend faults [format "a point of the core outside the macros lies %.2f um from the nearest cluster" $core_worst]
  }
  if {$scan_worst > $::spare_scan_reach} {
    lappend faults [format "a spare flop lies %.2f um from the nearest scan register" $scan_worst]
  }
  if {$region_worst > $::spare_region_reach} {
    lappend faults [format "a point of a region lies %.2f um from the nearest cluster" $region_worst]
  }

  set channel [open $report_file w]
  puts $channel "Spare cells after legalization\n"
  puts $channel [format "%-26s %d" clusters [dict size $clusters]]
  puts $channel [format "%-26s %d" instances $total_count]
  puts $channel [format "%-26s %.3f um2, master areas from the LEF" area $total_area]
  puts $channel [format "%-26s %.3f nW, Liberty leakage of the tied inputs at TT, summed" leakage [expr {$total_leakage / 1000}]]
  puts $channel [format "%-26s %.2f um from its cluster centre" "widest cell" $widest]
  puts $channel [format "%-26s %.2f um from the nearest scan register" "farthest spare flop" $scan_worst]
  puts $channel [format "%-26s %d" faults [llength $faults]]
  foreach fault $faults {
    puts $channel "  $fault"
  }
  puts $channel "\nCount by master\n"
  puts $channel [format "%-24s %6s %10s %11s" master count area_um2 leakage_nW]
  puts $channel [join $rows "\n"]
  puts $channel [format "%-24s %6d %10.3f %11.3f" total $total_count $total_area [expr {$total_leakage / 1000}]]
  puts $channel "\nLargest distance to a cluster centre on a 1 um grid of points (um, die),"
  puts $channel "over all points of the box and over those outside the macros\n"
  puts $channel [format "%-16s %7s %7s %7s %7s %6s %9s %9s   %s" region x0 y0 x1 y1 limit all outside "worst point"]
  puts $channel [join $distance_rows "\n"]
  puts $channel "\nClusters: cells, centre, the largest distance of a cell from it and of a"
  puts $channel "flop from the nearest scan register (um)\n"
  puts $channel [format "%-11s %6s %8s %8s %7s %7s" cluster cells x y spread scan]
  puts $channel [join $cluster_rows "\n"]
  close $channel

  puts [format "Spares: %d clusters, %d cells, %.1f um2, %.1f nW at TT, largest distance %.2f um over the core and %.2f um in the regions" \
          [dict size $clusters] $total_count $total_area [expr {$total_leakage / 1000}] $core_worst $region_worst]
  if {[llength $faults]} {
    error "[llength $faults] faults among the spares, see $report_file"
  }
  return [list $core_worst $region_worst]
}
