# ----------------------------------------------------------------------------
# measure_regions.tcl    Spread and pull of every floorplan unit
# ----------------------------------------------------------------------------

source flow/settings.tcl
source scripts/floorplan_units.tcl

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR environment variable $name is not set"
    exit 2
  }
  return $::env($name)
}

# The layout's region table stands under the heading that its settings
# give as region_heading; REGION_SPEC names another document for a table
# still in draft
set spec_file    [expr {[info exists ::env(REGION_SPEC)] ? $::env(REGION_SPEC) : "doc/specification.rst"}]
set region_share [expr {[info exists ::env(REGION_SHARE)] ? $::env(REGION_SHARE) : 0.90}]

# Nets with more pins than this are broadcasts (clock, reset, scan enable,
# selects) and say nothing of where a unit is pulled. Scan inputs are left
# out too, because the chains are stitched by location.
set broadcast_pins 64

foreach lef $lef_files {
  read_lef $lef
}
set def_file [require_env DEF]
read_def $def_file

set block   [ord::get_db_block]
set regions [read_region_table $spec_file $region_heading]
set cells   [unit_cells $block $regions]

# ============================================================================
# Pull
# ============================================================================

# Ends of a net, through the buffers and inverters that the flow added,
# and the number of pins that the buffered net reaches
proc far_ends {net seen_name} {
  upvar $seen_name seen
  set ends {}
  set pins 0
  if {[info exists seen($net)] || [$net getSigType] in {POWER GROUND CLOCK}} {
    return [list {} 0]
  }
  set seen($net) 1
  foreach bterm [$net getBTerms] {
    lappend ends "port [regsub {\[.*} [$bterm getName] {}]"
    incr pins
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    incr pins
    if {[$master isBlock]} {
      set name [plain_instance_name $inst]
      regsub {^u_lookup/} $name {} name
      regsub {/u_macro$} $name {} name
      lappend ends "macro $name"
    } elseif {[dict exists $::cells $inst]} {
      lappend ends "unit [dict get $::cells $inst]"
    } elseif {![is_physical_only $master] && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [far_ends [$output getNet] seen] more more_pins
          lappend ends {*}$more
          incr pins $more_pins
        }
      }
    }
  }
  return [list $ends $pins]
}

# Net at the driver's side of the flow's buffers
proc root_net {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set start $net
  set root_of($start) [find_root $net]
  return $root_of($start)
}

proc find_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $::cells $driver] || [[$driver getMaster] isBlock] ||
        ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
  return $net
}

proc unit_pulls {unit} {
  set pulls {}
  set nets {}
  dict for {inst name} $::cells {
    if {$name ne $unit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      if {![info exists ::pin_count($net)]} {
        set ::pin_count($net) [$net getITermCount]
      }
      if {$::pin_count($net) > $::broadcast_pins} {
        continue
      }
      dict set nets [root_net $net] 1
    }
  }
  foreach net [dict keys $nets] {
    if {![info exists ::ends_of($net)]} {
      array unset seen
      lassign [far_ends $net seen] ends pins
      set ::ends_of($net) [expr {$pins > $::broadcast_pins ? {} : [lsort -unique $ends]}]
    }
    foreach end $::ends_of($net) {
      if {$end ne "unit $unit"} {
        dict incr pulls $end
      }
    }
  }
  return [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $pulls]]
}

# ============================================================================
# Report
# ============================================================================

puts "Regions of $def_file, box holding [format %.0f [expr {100 * $region_share}]]% of each unit's cell area"
puts "(um from the core's south-west corner)"
puts ""
puts [format "%-30s %6s %9s %-16s %-27s %-27s %8s" \
  Unit Cells "Area um2" Centroid "Box x" "Box y" "In spec"]
set total 0.0
foreach region $regions {
  lassign $region name prefixes spec_box
  set points [unit_points $block $cells $name]
  if {![llength $points]} {
    puts [format "%-30s no cells" $name]
    continue
  }
  set area [points_area $points]
  set total [expr {$total + $area}]
  lassign [centroid $points] center_x center_y
  lassign [share_box $points $region_share] x0 y0 x1 y1
  puts [format "%-30s %6d %9.1f (%5.1f, %5.1f)   %6.1f to %6.1f (%5.1f)    %6.1f to %6.1f (%5.1f)   %7.1f%%" \
    $name [llength $points] $area $center_x $center_y $x0 $x1 [expr {$x1 - $x0}] $y0 $y1 [expr {$y1 - $y0}] \
    [expr {100 * [share_inside $points $spec_box]}]]
}

# Cells in no unit: taps are left out, flow buffers counted here
set unowned_count 0
set unowned_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master] || [dict exists $cells $inst]} {
    continue
  }
  incr unowned_count
  set unowned_area [expr {$unowned_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts [format "%-30s %6d %9.1f" "in no unit" $unowned_count $unowned_area]
puts [format "%-30s %6s %9.1f" "in units" "" $total]

puts ""
puts "Pull: nets of each unit that reach a macro, a port or another unit"
foreach region $regions {
  set name [lindex $region 0]
  set pulls [unit_pulls $name]
  puts [format "%-30s %s" $name [join [lmap {end count} [lrange $pulls 0 11] {format "%s %d" $end $count}] ", "]]
}
