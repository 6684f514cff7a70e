# ----------------------------------------------------------------------------
# routing.tcl    Pin-edge blockages and routing violation counts
# ----------------------------------------------------------------------------

# The cut above the pins and the metal above it are blocked along each
# macro edge that holds pins facing west. The only via up from the pin
# layer has its lower enclosure east of the cut, which there reaches the
# macro's own supply rails, 48 nm inside its edge. The router then leaves
# each pin on the pin layer and goes up in the channel.
proc block_west_pin_edges {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set edge [[$inst getBBox] xMin]
    set low  ""
    set high ""
    set pin_layer ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          set pin [$iterm getBBox]
          if {[$pin xMin] != $edge} {
            continue
          }
          set pin_layer $layer
          set low  [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
          set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
        }
      }
    }
    if {$pin_layer eq ""} {
      continue
    }
    set cut   [$pin_layer getUpperLayer]
    set metal [$cut getUpperLayer]
    foreach layer [list $cut $metal] {
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {$edge - [dbu $::pin_edge_reach]}] [expr {$low - [dbu $::pin_edge_reach]}] \
        [expr {$edge + [dbu $::pin_edge_reach]}] [expr {$high + [dbu $::pin_edge_reach]}]]
    }
    puts "Blocked [$cut getName] and [$metal getName] along the west pin edge of [$inst getName]"
  }
  return $blockages
}

proc clear_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Violations listed in a report of drt::check_drc
proc violation_count {file_name} {
  set count 0
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
