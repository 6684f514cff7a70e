# ----------------------------------------------------------------------------
# scan.tcl    ECO registers into the clk scan chains
# ----------------------------------------------------------------------------

# Uses clock_port_of, samples_other_domain, is_sync_flop and plain_name of
# the flow's scan and common procedures.

# ============================================================================
# Chains
# ============================================================================

# Scan flop whose SI pin a net reaches through buffers, delay cells and
# inverters, as hold repair and the resizer left them; "" if none
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# True if a net reaches the port through buffers and inverters alone
proc reaches_port {net bterm} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[$bterm getNet] eq $net} {
      return 1
    }
    set found "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set found [[$inst findITerm Y] getNet]
      }
    }
    set net $found
  }
  return 0
}

# Flops of one chain from its scan input port on
proc chain_flops {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$::scan_in_port\[$index\]"]
  set net [$bterm getNet]
  set flops {}
  while {$net ne "NULL"} {
    set inst [scan_load $net]
    if {$inst eq ""} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "chain $index does not end"
    }
  }
  return $flops
}

proc chain_count {} {
  set count 0
  while {[[ord::get_db_block] findBTerm "$::scan_in_port\[$count\]"] ne "NULL"} {
    incr count
  }
  return $count
}

# ============================================================================
# Stitching
# ============================================================================

# A link is a flop whose QN feeds the SI of the next flop of a clk chain
proc clk_links {} {
  set links {}
  for {set index 0} {$index < [chain_count]} {incr index} {
    set flops [chain_flops $index]
    if {![llength $flops] || [clock_port_of [[lindex $flops 0] findITerm CLK]] ne "clk"} {
      continue
    }
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      lappend links [list $from $to]
    }
  }
  return $links
}

# Neither end of a used link may be a synchronizer stage or a flop that
# samples another clock, so no chain runs beside a crossing
proc usable_link_end {inst} {
  global link_end_checked
  if {![dict exists $link_end_checked $inst]} {
    dict set link_end_checked $inst [expr {![is_sync_flop [$inst getName]]
      && ![samples_other_domain $inst clk] && [clock_port_of [$inst findITerm CLK]] eq "clk"}]
  }
  return [dict get $link_end_checked $inst]
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each register goes into the nearest usable link; the two links it then
# forms take the place of the old one, so neighbouring registers chain up
proc stitch_registers {registers} {
  set ::link_end_checked [dict create]
  set links [clk_links]
  foreach inst $registers {
    set ranked {}
    set index 0
    foreach link $links {
      lappend ranked [list [distance $inst [lindex $link 0]] $index]
      incr index
    }
    set best -1
    foreach candidate [lsort -integer -index 0 $ranked] {
      lassign $candidate best_distance index
      lassign [lindex $links $index] from to
      if {[usable_link_end $from] && [usable_link_end $to]} {
        set best $index
        break
      }
    }
    if {$best < 0} {
      error "no clk chain link for [$inst getName]"
    }
    set link_net [[$to findITerm SI] getNet]
    [$to findITerm SI] disconnect
    [$inst findITerm SI] connect $link_net
    [$to findITerm SI] connect [[$inst findITerm QN] getNet]
    set links [lreplace $links $best $best [list $from $inst] [list $inst $to]]
    puts [format "Scan: %s between %s and %s, %.1f um" [plain_name [$inst getName]] \
      [plain_name [$from getName]] [plain_name [$to getName]] [um $best_distance]]
  }
}

# ============================================================================
# Report
# ============================================================================

# Same columns as the scan stage's report, which the shift simulation reads
proc write_chain_report {file_name} {
  set chain_file [open $file_name w]
  puts $chain_file [format "%-6s %-8s %7s  %-60s %s" chain clock flops head tail]
  for {set index 0} {$index < [chain_count]} {incr index} {
    set flops [chain_flops $index]
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set scan_out [[ord::get_db_block] findBTerm "$::scan_out_port\[$index\]"]
    if {![reaches_port [[$tail findITerm QN] getNet] $scan_out]} {
      error "chain $index does not reach its scan output"
    }
    puts $chain_file [format "%-6d %-8s %7d  %-60s %s" $index [clock_port_of [$head findITerm CLK]] \
      [llength $flops] [plain_name [$head getName]] [plain_name [$tail getName]]]
  }
  close $chain_file
}
