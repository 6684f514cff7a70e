# ----------------------------------------------------------------------------
# floorplan_units.tcl    Placed cells of each floorplan unit
# ----------------------------------------------------------------------------

# ============================================================================
# Region table of the specification
# ============================================================================

# Rows of the list table under a layout's region heading (Regions for
# release 2.0): region, instances, x range, y range and the rest. The
# heading is a section title of its own, underlined, and the table must
# stand in that section, before the next title. Every instance cell holds
# one or more ``prefix`` literals, and the ranges read "x0 to x1" in um
# from the core's south-west corner.
proc is_title_underline {lines index} {
  set title [lindex $lines $index]
  set under [lindex $lines [expr {$index + 1}]]
  return [expr {[string trim $title] ne "" && ![regexp {^\s} $title] &&
                [regexp {^([-=~^"'`#*+:.])\1*$} $under] &&
                [string length $under] >= [string length $title]}]
}

proc read_region_table {spec_file heading} {
  set channel [open $spec_file]
  set lines [split [read $channel] "\n"]
  close $channel

  set start -1
  foreach index [lsearch -all -exact $lines $heading] {
    if {[is_title_underline $lines $index]} {
      set start $index
      break
    }
  }
  if {$start < 0} {
    error "no heading '$heading' in $spec_file"
  }
  set end [llength $lines]
  for {set index [expr {$start + 2}]} {$index < [llength $lines] - 1} {incr index} {
    if {[is_title_underline $lines $index]} {
      set end $index
      break
    }
  }
  set table [lsearch -start $start -glob [lrange $lines 0 [expr {$end - 1}]] ".. list-table::*"]
  if {$table < 0} {
    error "no list table under the heading '$heading' in $spec_file"
  }

  set rows {}
  set row {}
  set cell ""
  foreach line [lrange $lines [expr {$table + 1}] end] {
    if {[regexp {^\S} $line]} {
      break
    }
    if {[regexp {^\s*\* - (.*)$} $line -> text]} {
      if {[llength $row]} {
        lappend rows [concat $row [list [string trim $cell]]]
      }
      set row {}
      set cell $text
    } elseif {[regexp {^\s+- (.*)$} $line -> text]} {
      lappend row [string trim $cell]
      set cell $text
    } elseif {[string trim $line] ne "" && ![regexp {^\s*:} $line]} {
      append cell " " [string trim $line]
    }
  }
  if {[llength $row]} {
    lappend rows [concat $row [list [string trim $cell]]]
  }

  # Header row first
  set regions {}
  foreach row [lrange $rows 1 end] {
    lassign $row name instances x_range y_range
    set prefixes [regexp -all -inline {``[^`]+``} $instances]
    set prefixes [lmap prefix $prefixes {string trim $prefix `}]
    if {![regexp {^([0-9.]+) to ([0-9.]+)$} $x_range -> x0 x1] ||
        ![regexp {^([0-9.]+) to ([0-9.]+)$} $y_range -> y0 y1] || ![llength $prefixes]} {
      error "region row '$name' does not read as instances, x0 to x1, y0 to y1"
    }
    lappend regions [list $name $prefixes [list $x0 $y0 $x1 $y1]]
  }
  if {![llength $regions]} {
    error "the region table under the heading '$heading' in $spec_file has no rows"
  }
  return $regions
}

# ============================================================================
# Attribution
# ============================================================================

proc plain_instance_name {inst} {
  return [regsub -all {\\(.)} [$inst getName] {\1}]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Unit of every standard cell, as a dict of instance handle to unit name.
# A cell under a unit's instance prefix belongs to that unit. Synthesis
# leaves the gates of some modules unnamed in their parent (u_control/_123_),
# and those are given to the unit among the parent's own units that their
# output cone reaches most, or failing that the unit that their input cone
# comes from most. Buffers that the flow adds at the top belong to none,
# but cones pass through them.
proc unit_cells {block regions} {
  global unit_of_inst unit_parent cone_votes
  array unset unit_of_inst
  array unset unit_parent
  array unset cone_votes

  set prefixes {}
  foreach region $regions {
    lassign $region name region_prefixes
    foreach prefix $region_prefixes {
      lappend prefixes [list $prefix $name]
    }
  }
  set prefixes [lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $prefixes]

  set orphans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set name [plain_instance_name $inst]
    set unit ""
    foreach item $prefixes {
      if {[string first "[lindex $item 0]/" $name] == 0} {
        set unit [lindex $item 1]
        break
      }
    }
    if {$unit ne ""} {
      set unit_of_inst($inst) $unit
      continue
    }
    set unit_parent($inst) [file dirname $name]
    if {$unit_parent($inst) ne "."} {
      lappend orphans $inst
    }
  }

  # Units that each parent module holds
  set parent_units {}
  foreach item $prefixes {
    lassign $item prefix name
    for {set parent [file dirname $prefix]} {$parent ne "."} {set parent [file dirname $parent]} {
      dict lappend parent_units $parent $name
    }
  }

  set result {}
  foreach inst [array names unit_of_inst] {
    dict set result $inst $unit_of_inst($inst)
  }
  foreach inst $orphans {
    set candidates [expr {[dict exists $parent_units $unit_parent($inst)] ?
                          [dict get $parent_units $unit_parent($inst)] : {}}]
    set unit ""
    foreach direction {out in} {
      set best 0.0
      dict for {name weight} [cone_votes_of $inst $direction] {
        if {$name in $candidates && $weight > $best} {
          set best $weight
          set unit $name
        }
      }
      if {$unit ne ""} {
        break
      }
    }
    if {$unit ne ""} {
      dict set result $inst $unit
    }
  }
  return $result
}

proc add_weight {weights name weight} {
  if {[dict exists $weights $name]} {
    set weight [expr {[dict get $weights $name] + $weight}]
  }
  dict set weights $name $weight
  return $weights
}

# Share of the cone of one cell in each unit: the mean over the cells at
# the other end of its nets, a unit cell counting whole and an unowned cell
# with its own shares
proc cone_votes_of {inst direction} {
  global unit_of_inst cone_votes
  set key "$inst $direction"
  if {[info exists cone_votes($key)]} {
    return $cone_votes($key)
  }
  set cone_votes($key) {}

  set sum {}
  set count 0
  foreach iterm [$inst getITerms] {
    set own_side [expr {$direction eq "out" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {!$own_side || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set far_side [expr {$direction eq "out" ? [$other isInputSignal] : [$other isOutputSignal]}]
      if {!$far_side || [[$other getMTerm] getName] in {SI SE}} {
        continue
      }
      set neighbour [$other getInst]
      set master [$neighbour getMaster]
      if {$neighbour eq $inst || [is_physical_only $master]} {
        continue
      }
      if {[info exists unit_of_inst($neighbour)]} {
        set sum [add_weight $sum $unit_of_inst($neighbour) 1.0]
        incr count
      } elseif {![$master isBlock]} {
        set votes [cone_votes_of $neighbour $direction]
        if {[dict size $votes]} {
          dict for {name weight} $votes {
            set sum [add_weight $sum $name $weight]
          }
          incr count
        }
      }
    }
  }

  set votes {}
  dict for {name weight} $sum {
    dict set votes $name [expr {$weight / $count}]
  }
  set cone_votes($key) $votes
  return $votes
}

# ============================================================================
# Spread
# ============================================================================

# Cells of one unit as {x y area}, x and y at the centre in um from the
# core's south-west corner
proc unit_points {block cells unit} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set points {}
  dict for {inst name} $cells {
    if {$name ne $unit} {
      continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    lappend points [list \
      [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / $dbu}] \
      [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / $dbu}] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  return $points
}

proc points_area {points} {
  set total 0.0
  foreach point $points {
    set total [expr {$total + [lindex $point 2]}]
  }
  return $total
}

proc share_inside {points box} {
  lassign $box x0 y0 x1 y1
  set inside 0.0
  foreach point $points {
    lassign $point x y size
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside [expr {$inside + $size}]
    }
  }
  set total [points_area $points]
  return [expr {$total > 0 ? $inside / $total : 0.0}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y size
    set sum_x [expr {$sum_x + $x * $size}]
    set sum_y [expr {$sum_y + $y * $size}]
  }
  set total [points_area $points]
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# Area-weighted quantile of one coordinate (0 for x, 1 for y)
proc quantile {points index fraction} {
  set sorted [lsort -real -index $index $points]
  set goal [expr {$fraction * [points_area $points]}]
  set running 0.0
  foreach point $sorted {
    set running [expr {$running + [lindex $point 2]}]
    if {$running >= $goal} {
      return [lindex $point $index]
    }
  }
  return [lindex $sorted end $index]
}

# Box between the q and 1 - q quantiles in x and y, with q found by
# bisection so that the box holds the given share of the unit's cell area
proc share_box {points share} {
  set low 0.0
  set high 0.5
  set box {}
  for {set step 0} {$step < 30} {incr step} {
    set trim [expr {($low + $high) / 2}]
    set candidate [list [quantile $points 0 $trim] [quantile $points 1 $trim] \
                        [quantile $points 0 [expr {1 - $trim}]] [quantile $points 1 [expr {1 - $trim}]]]
    if {[share_inside $points $candidate] >= $share} {
      set box $candidate
      set low $trim
    } else {
      set high $trim
    }
  }
  if {$box eq ""} {
    set box [list [quantile $points 0 0] [quantile $points 1 0] [quantile $points 0 1] [quantile $points 1 1]]
  }
  return $box
}
