# ----------------------------------------------------------------------------
# repair.tcl    Procedures of the ECO stages
# ----------------------------------------------------------------------------

# ============================================================================
# Start cells
# ============================================================================

# Names of the start database's instances, fill aside
proc start_cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

# The change stage lists them for the stages after it
proc write_start_cell_names {names file_name} {
  set channel [open $file_name w]
  dict for {name master} $names {
    puts $channel "$name $master"
  }
  close $channel
}

proc read_start_cell_names {file_name} {
  set channel [open $file_name]
  set names [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line " "] name master
    dict set names $name $master
  }
  close $channel
  return $names
}

proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

proc is_start {inst} {
  return [dict exists $::start_names [$inst getName]]
}

# Start cells are locked while anything is legalized, so only new cells
# move, and kept from repair, which then buffers and sizes new cells only
proc hold_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start $inst]} {
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  return $held
}

proc release_start_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_start $inst]} {
      $inst setDoNotTouch 0
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Fill
# ============================================================================

# Fill is taken out for the change and put back where no new cell landed,
# under its own name; gaps around new cells get fill of their own
proc save_fill {} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      lassign [$inst getLocation] x y
      lappend saved [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  return $saved
}

proc restore_fill {saved} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Boxes of the cells that are not from the start, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![is_start $inst] && ![is_fill $inst] && [$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set restored 0
  foreach item $saved {
    lassign $item name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x_max && $x < [lindex $span 1]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return $restored
}

# ============================================================================
# Touched nets
# ============================================================================

# A net's pins as one string, to find the nets that a change touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_pins $net]
    }
  }
  return $signatures
}

# Nets whose pins changed lose any wires left on them, so the router takes
# them again as a whole; the rest keep theirs. Returns the count of nets
# that the change touched.
proc unroute_touched {before} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] ne [net_pins $net]} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $touched
}
