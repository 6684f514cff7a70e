# ----------------------------------------------------------------------------
# metal_netlist.tcl    Release 1.3 change on the 1.2 spare cells
# ----------------------------------------------------------------------------

# Every spare taken, every pin moved and every net cut is named below. Start
# nets are found by a register's or gate's pin, never by a net name of the
# 1.2 build. No cell is made, removed or resized.

# ============================================================================
# Database helpers
# ============================================================================

proc escaped {name} {
  return [regsub -all {([/\[\]])} $name {\\\1}]
}

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "the 1.2 database has no instance $name"
  }
  return $inst
}

proc net_at {inst_name pin} {
  set net [[[start_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $pin of $inst_name is not connected"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet [escaped $name]] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block [escaped $name]]
}

# Level of a tie net, from its driver; "" for any other net
proc tie_level {net} {
  foreach iterm [$net getITerms] {
    switch [[[$iterm getInst] getMaster] getType] {
      CORE_TIELOW  { return 0 }
      CORE_TIEHIGH { return 1 }
    }
  }
  return ""
}

# Polarity of a net in the tree of the core reset synchronizer's QN: 0 if
# it carries the reset asserted high, 1 if asserted low
proc reset_polarity {net} {
  set root [net_at {u_core_reset/rst_sync_n$_DFF_PN0_} QN]
  set polarity 0
  for {set depth 0} {$net ne $root} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $depth > 24 || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      error "[$net getName] is not in the core reset tree"
    }
    if {$kind eq "INV"} {
      set polarity [expr {!$polarity}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $polarity
}

# ============================================================================
# Taking spares
# ============================================================================

set metal_taken {}
set metal_moves {}

# A spare may be taken once, and only while each input is on a tie net and
# its output is free
proc take {name} {
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    error "$name is not a spare cell"
  }
  if {$name in $::metal_taken} {
    error "$name is taken twice"
  }
  set inst [start_inst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [tie_level $net] eq "")} {
      error "$name/[[$iterm getMTerm] getName] is not tied, so the spare is in use"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "the output of $name is connected, so the spare is in use"
    }
  }
  # Spares are dont_touch while they wait; a taken one becomes logic
  $inst setDoNotTouch 0
  lappend ::metal_taken $name
  return $inst
}

# Moves a pin to a net; a net given by name is made. Each move is listed.
proc move {inst_name pin net} {
  set iterm [[start_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {![string match _*_p_odb__dbNet $net]} {
    set net [new_net $net]
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [plain_name [$old getName]]}]

  # Tie nets of the spares are dont_touch; they stay so after the move
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
  lappend ::metal_moves [list $inst_name $pin $old_name [plain_name [$net getName]]]
  return $net
}

# ============================================================================
# Start nets
# ============================================================================

set regs u_control/u_regs

set request_n   [net_at "$regs/control_request\$_SDFF_PP0_" QN]
set freeze_bit_n [net_at "$regs/u_fields/value\[5\]\$_SDFF_PP0_" QN]
set thaw_bit_n  [net_at "$regs/u_fields/value\[6\]\$_SDFF_PP0_" QN]
set status_n    [net_at "$regs/decode\[21\]\$_SDFF_PP0_" QN]
set slot_state  [net_at "$regs/eco_slot" Y]
set valid_n     [net_at {u_lookup/u_sideband/u_sdt/valid$_SDFF_PP0_} QN]
set status_old  [net_at "$regs/eco_rdata_or9" A]

# Core reset asserted low, from the inverter of the reset tree beside the
# register block
set reset_n [net_at {u_lookup/g_bank[3].u_tile/_1051_} Y]
if {[reset_polarity $reset_n] != 1} {
  error "[$reset_n getName] does not carry the core reset asserted low"
}

# ============================================================================
# Clock leaf and spare flop
# ============================================================================

# The leaf of MULTI_HIT and the 1.2 counters. Its buffers run to the clk
# port with no gate, so the flop sees every edge, CONTROL writes and core
# reset included.
set leaf [net_at "$regs/hits\[0\]\$_SDFFE_PP0P_" CLK]
set net $leaf
for {set depth 0} {[llength [$net getBTerms]] == 0} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $depth > 16} {
    error "the clock of $regs/hits\[0\] passes [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]"
  }
  set net [[$driver findITerm A] getNet]
}
set leaf_buffer ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}

# A flop is taken only from a cluster within 20 um of a clk scan register,
# so its scan and clock wires stay short; that leaves out the clusters in
# the table channel and at the south-east corner
set flop_reach 20.0
set scan_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_registers [inst_center $inst]
  }
}
set nearest_flop ""
set nearest_distance inf
lassign [expr {$leaf_buffer eq "" ? {0 0} : [inst_center $leaf_buffer]}] leaf_x leaf_y
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_\d+_sdf_\d+$} [$inst getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  set reach inf
  foreach point $scan_registers {
    lassign $point sx sy
    set reach [expr {min($reach, hypot($x - $sx, $y - $sy))}]
  }
  set distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
  if {[um $reach] <= $flop_reach && $distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest_flop [$inst getName]
  }
}

# On the placed netlist of the equivalence proof the clock is still one
# net, so the choice is checked on the routed database alone
set flop spare_36_sdf_1
if {[info exists ::metal_placed]} {
  puts "Spare flop: $flop, placed netlist without a clock tree"
} elseif {$nearest_flop ne $flop} {
  error "the spare flop nearest the leaf is $nearest_flop, not $flop"
} else {
  puts [format "Spare flop: %s, %.2f um from the leaf buffer %s" $flop [um $nearest_distance] \
    [plain_name [$leaf_buffer getName]]]
}

# ============================================================================
# MISSES_FROZEN
# ============================================================================

# freeze = request & bit 5, and the state is kept unless a thaw or a reset
# comes: next = ~(reset | thaw) & (frozen | freeze). The flop holds the
# true state and drives its complement, thawed.
take $flop
take spare_36_nor2_0
take spare_36_inv_0
take spare_36_oai21_0
take spare_36_aoi21_0

move spare_36_nor2_0  A  $request_n
move spare_36_nor2_0  B  $freeze_bit_n
move spare_36_nor2_0  Y  $regs/freeze_misses
move spare_36_inv_0   A  [net_at spare_36_nor2_0 Y]
move spare_36_inv_0   Y  $regs/freeze_misses_n

# reset | thaw, as ~((request_n | bit6_n) & reset_n)
move spare_36_oai21_0 A1 $request_n
move spare_36_oai21_0 A2 $thaw_bit_n
move spare_36_oai21_0 B  $reset_n
move spare_36_oai21_0 Y  $regs/thaw_or_reset

move $flop            QN $regs/misses_thawed
move spare_36_aoi21_0 A1 [net_at $flop QN]
move spare_36_aoi21_0 A2 [net_at spare_36_inv_0 Y]
move spare_36_aoi21_0 B  [net_at spare_36_oai21_0 Y]
move spare_36_aoi21_0 Y  $regs/misses_frozen_d
move $flop            D  [net_at spare_36_aoi21_0 Y]

move $flop            CLK $leaf
move $flop            SE  [net_at "$regs/hits\[0\]\$_SDFFE_PP0P_" SE]

# ============================================================================
# Counting gated by the state
# ============================================================================

# Both miss gates of the result take valid & thawed in place of valid, so
# neither field counts while frozen
take spare_33_inv_0
take spare_33_nand2_0

move spare_33_inv_0   A  $valid_n
move spare_33_inv_0   Y  u_lookup/sdt_valid
move spare_33_nand2_0 A  [net_at spare_33_inv_0 Y]
move spare_33_nand2_0 B  [net_at $flop QN]
move spare_33_nand2_0 Y  u_lookup/count_valid_n
move u_lookup/eco_port_miss  A [net_at spare_33_nand2_0 Y]
move u_lookup/eco_table_miss A [net_at spare_33_nand2_0 Y]

# ============================================================================
# STATUS bit 9
# ============================================================================

# The read data's old term for bit 9 ORed with status & ~slot & frozen, in
# an AO22 whose A2 stays on the cluster's tie-high net, where it does not
# control the old term
take spare_36_inv_1
take spare_36_nor2_1
take spare_36_ao22_0

move spare_36_inv_1   A  [net_at $flop QN]
move spare_36_inv_1   Y  $regs/misses_frozen
move spare_36_nor2_1  A  $status_n
move spare_36_nor2_1  B  $slot_state
move spare_36_nor2_1  Y  $regs/status_select
move spare_36_ao22_0  A1 $status_old
move spare_36_ao22_0  B1 [net_at spare_36_nor2_1 Y]
move spare_36_ao22_0  B2 [net_at spare_36_inv_1 Y]
move spare_36_ao22_0  Y  $regs/status_bit9
move $regs/eco_rdata_or9 A [net_at spare_36_ao22_0 Y]

# ============================================================================
# CONFIG.REVISION 0x13
# ============================================================================

# Bit 0 of the read data takes the tie-high net of bit 1; the tie cell of
# bit 0 stays, without a load
move $regs/eco_rdata_revision0 B [net_at $regs/u_revision/u_bit_1 H]

# ============================================================================
# Scan
# ============================================================================

# The flop leaves its tie net and joins the nearest usable clk link, which
# is never beside a synchronizer's first stage
set tie [net_at $flop SI]
$tie setDoNotTouch 0
[[start_inst $flop] findITerm SI] disconnect
$tie setDoNotTouch 1
stitch_registers [list [start_inst $flop]]
lappend metal_moves [list $flop SI [plain_name [$tie getName]] [plain_name [[net_at $flop SI] getName]]]

# ============================================================================
# Checks
# ============================================================================

# Every input of a taken gate is on a net of the change, or on the tie net
# at its non-controlling level, and no product or sum term is left whole
# on tie nets, since that would force the output
set free_level {
  NAND2x1_ASAP7_75t_R {A 1 B 1}
  NOR2x1_ASAP7_75t_R  {A 0 B 0}
  AOI21x1_ASAP7_75t_R {A1 1 A2 1 B 0}
  OAI21x1_ASAP7_75t_R {A1 0 A2 0 B 1}
  AO22x1_ASAP7_75t_R  {A1 1 A2 1 B1 1 B2 1}
  INVx1_ASAP7_75t_R   {}
  SDFHx1_ASAP7_75t_R  {}
}
set terms {
  AOI21x1_ASAP7_75t_R {{A1 A2}}
  OAI21x1_ASAP7_75t_R {{A1 A2}}
  AO22x1_ASAP7_75t_R  {{A1 A2} {B1 B2}}
}
foreach name $metal_taken {
  set inst [start_inst $name]
  set master [[$inst getMaster] getName]
  set tied {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      error "$name/$pin is left unconnected"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set level [tie_level [$iterm getNet]]
    if {$level eq ""} {
      continue
    }
    lappend tied $pin
    if {![dict exists [dict get $free_level $master] $pin] || [dict get $free_level $master $pin] != $level} {
      error "$name/$pin is left on the tie net at its controlling level"
    }
  }
  if {[dict exists $terms $master]} {
    foreach term [dict get $terms $master] {
      if {[llength [lmap pin $term {expr {$pin in $tied ? $pin : [continue]}}]] == [llength $term]} {
        error "$name has every input of the term $term on tie nets"
      }
    }
  }
}

puts "Netlist change: [llength $metal_taken] spares taken, [llength $metal_moves] pins moved"
