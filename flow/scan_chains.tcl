# ----------------------------------------------------------------------------
# scan_chains.tcl    Scan chain stitching by location
# ----------------------------------------------------------------------------

# ============================================================================
# Clock domain of a flop
# ============================================================================

# Clock port behind a clock pin, traced back through buffers, inverters and
# clock gates; "" if the clock passes through any other logic
proc clock_port_of {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set clock_input $iterm
        }
      }
    }
    if {$clock_input ne ""} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# True if the logic ahead of a flop's D pin holds a flop of another clock
proc samples_other_domain {inst domain} {
  set seen {}
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
        if {[clock_port_of $clock] ne $domain} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# ============================================================================
# Chain order
# ============================================================================

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock gate that drives a flop's clock pin, traced back through buffers
# and inverters; "" for a flop on the clock itself
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Items {x y inst} in the order of a walk from the point from, each step
# to the nearest item left
proc nearest_walk {items from} {
  lassign $from x y
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

# The registers of one clock gate are taken in one run, because the trees
# of two gates arrive up to 40 ps apart at FF and a link between them needs
# hold buffers. Gates are cut by their mean place into vertical slabs of
# about equal count. Each slab is walked north through its west half and
# back south through its east half, and within a gate the walk steps to the
# nearest register left. The walk is then cut into chains of equal length.
proc order_chains {flops chain_count} {
  set groups {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend groups [clock_gate_of $inst] [list $x $y $inst]
  }

  # Gates by mean place
  set gates {}
  dict for {gate items} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set count [llength $items]
    lappend gates [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate $count]
  }
  set gates [lsort -integer -index 0 $gates]

  # Slabs
  set total [llength $flops]
  set slabs {}
  set placed 0
  foreach gate $gates {
    set count [lindex $gate 3]
    set slab [expr {min($chain_count - 1, ($placed + $count / 2) * $chain_count / $total)}]
    dict lappend slabs $slab $gate
    incr placed $count
  }

  # Walk
  set walk {}
  set here ""
  for {set slab 0} {$slab < $chain_count} {incr slab} {
    if {![dict exists $slabs $slab]} {
      continue
    }
    set members [dict get $slabs $slab]
    set half  [expr {[llength $members] / 2}]
    set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    foreach gate [concat $north $south] {
      lassign $gate x y name
      if {$here eq ""} {
        set here [list $x 0]
      }
      foreach item [nearest_walk [dict get $groups $name] $here] {
        lappend walk [lindex $item 2]
        set here [lrange $item 0 1]
      }
    }
  }

  # Equal lengths
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $walk $first $last]
  }
  return $chains
}

# ============================================================================
# Scan ports
# ============================================================================

proc net_of_bterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Frees a scan output from the tie cell that holds it low until stitching
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
      set tie $inst
    } else {
      incr others
    }
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && $others == 0} {
    if {[info exists tie]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Stitch
# ============================================================================

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# A chain must not end on a flop that samples the other clock domain, as a
# synchronizer's first stage does: the nearest flop that does not is moved
# to the end instead
proc settle_tail {order domain} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![samples_other_domain [lindex $order $index] $domain]} {
      set tail [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $tail]]
    }
  }
  error "every flop of a $domain chain samples another clock domain"
}

proc stitch_chain {order scan_in scan_out} {
  set previous [net_of_bterm $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  free_output $scan_out
  $scan_out connect $previous
}
