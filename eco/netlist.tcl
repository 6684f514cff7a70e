# ----------------------------------------------------------------------------
# netlist.tcl    Release 1.2 netlist change on the 1.1 database
# ----------------------------------------------------------------------------

# The registers take the names that synthesis gives the patched RTL, so the
# equivalence and sign-off checks pair them with the reference. Gates are
# named eco_* inside the unit whose logic they extend. Every start cell and
# net is found by its register's pin, never by a net name of the 1.1 build.

# ============================================================================
# Database helpers
# ============================================================================

set eco_cells {}

# Instance and net names in the database escape the hierarchy separator
proc escaped {name} {
  return [regsub -all {([/\[\]])} $name {\\\1}]
}

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the start database has no instance $name"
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
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $name]]
  }
  return $net
}

# A cell and its connections; a net given by name is made if missing
proc add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  foreach {pin net} $connections {
    if {![string match _*_p_odb__dbNet $net]} {
      set net [new_net $net]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::eco_cells $inst
  return $inst
}

# A scan flop that stores the register's true value; its QN net is made.
# The chain input is stitched later, and clock and scan enable come from a
# register of the same clock branch.
proc add_register {name d_net clock_of} {
  set inst [add_cell $name SDFHx1_ASAP7_75t_R [list \
    D   $d_net \
    CLK [net_at $clock_of CLK] \
    SE  [net_at $clock_of SE] \
    QN  "[regsub {\$.*$} $name {}]_qn"]]
  lappend ::eco_registers $inst
  lappend ::eco_register_seeds $inst $clock_of
  return [[$inst findITerm QN] getNet]
}

set eco_registers      {}
set eco_register_seeds {}

# ============================================================================
# Slot-found bit down the side-band
# ============================================================================

# MMS holds the bit as mms_search; each later stage carries it beside the
# bundle, clocked by the stage's own data gate (the branch of its bit 41
# or, in SRD and SDT, bit 50)
set found_n [net_at {u_lookup/u_member_map/mms_search$_SDFF_PP0_} QN]

foreach {stage bit neighbour} {hsh 42 41  brd 42 41  cmp 42 41  mrg 42 41  srd 51 50  sdt 51 50} {
  set prefix u_lookup/u_sideband/u_$stage
  add_cell $prefix/eco_found_inv INVx1_ASAP7_75t_R [list A $found_n Y $prefix/found]
  set found_n [add_register "$prefix/data\[$bit\]\$_DFF_P_" $prefix/found \
                 "$prefix/data\[$neighbour\]\$_DFF_P_"]
}
set sdt_found_n $found_n

# ============================================================================
# Miss strobes at the result
# ============================================================================

set sdt_valid_n [net_at {u_lookup/u_sideband/u_sdt/valid$_SDFF_PP0_} QN]
set sdt_hit_n   [net_at {u_lookup/u_sideband/u_sdt/data[50]$_DFF_P_} QN]

add_cell u_lookup/eco_found INVx1_ASAP7_75t_R [list A $sdt_found_n Y u_lookup/sdt_found]
add_cell u_lookup/eco_hit   INVx1_ASAP7_75t_R [list A $sdt_hit_n   Y u_lookup/sdt_hit]

# valid & ~found, and valid & found & ~hit
add_cell u_lookup/eco_port_miss  NOR2x1_ASAP7_75t_R [list A $sdt_valid_n B u_lookup/sdt_found Y port_miss]
add_cell u_lookup/eco_table_miss NOR3x1_ASAP7_75t_R \
  [list A $sdt_valid_n B $sdt_found_n C u_lookup/sdt_hit Y table_miss]

# ============================================================================
# Core reset and CLEAR_MISSES
# ============================================================================

set regs u_control/u_regs

# Complement of rst_sync_n, straight from the synchronizer
set reset [net_at {u_core_reset/rst_sync_n$_DFF_PN0_} QN]

# CONTROL bit 4 at the control request edge, as CLEAR_HITS
add_cell $regs/eco_clear NOR2x1_ASAP7_75t_R [list \
  A [net_at "$regs/control_request\$_SDFF_PP0_" QN] \
  B [net_at "$regs/u_fields/value\[4\]\$_SDFF_PP0_" QN] \
  Y $regs/clear_misses]
add_cell $regs/eco_zero OR2x2_ASAP7_75t_R [list A $regs/clear_misses B $reset Y $regs/misses_zero]

# ============================================================================
# MISS_COUNT decode
# ============================================================================

# field_addr is bits 43:32 of the request fields; 0x007 has bits 2:0 high
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [net_at "$regs/u_fields/value\[[expr {32 + $bit}]\]\$_SDFF_PP0_" QN]
}
add_cell $regs/eco_address_low NOR3x1_ASAP7_75t_R \
  [list A $address_n(0) B $address_n(1) C $address_n(2) Y $regs/address_low]
add_cell $regs/eco_address_mid AND5x1_ASAP7_75t_R \
  [list A $address_n(3) B $address_n(4) C $address_n(5) D $address_n(6) E $address_n(7) Y $regs/address_mid]
add_cell $regs/eco_address_high AND4x1_ASAP7_75t_R \
  [list A $address_n(8) B $address_n(9) C $address_n(10) D $address_n(11) Y $regs/address_high]
add_cell $regs/eco_address_nand NAND3x1_ASAP7_75t_R \
  [list A $regs/address_low B $regs/address_mid C $regs/address_high Y $regs/address_miss_n]
add_cell $regs/eco_decode NOR2x1_ASAP7_75t_R [list A $regs/address_miss_n B $reset Y $regs/decode_misses_d]

set decode_misses_n [add_register "$regs/decode_misses\$_SDFF_PP0_" $regs/decode_misses_d \
                       "$regs/decode\[17\]\$_SDFF_PP0_"]

# ============================================================================
# Miss counters
# ============================================================================

# Count on increment unless saturated; clear or reset forces zero. The
# register outputs are complements, so the carry runs as an OR of the QN
# nets below each bit.
proc miss_counter {field increment} {
  global regs
  set zero $regs/misses_zero
  for {set bit 0} {$bit < 16} {incr bit} {
    set register "$regs/$field\[$bit\]\$_SDFFE_PP0P_"
    set qn($bit) [add_register $register "$regs/${field}_d\[$bit\]" "$regs/hits\[0\]\$_SDFFE_PP0P_"]
  }

  # Saturation
  foreach group {0 1 2 3} {
    set base [expr {4 * $group}]
    add_cell $regs/eco_${field}_any$group OR4x1_ASAP7_75t_R [list \
      A $qn($base) B $qn([expr {$base + 1}]) C $qn([expr {$base + 2}]) D $qn([expr {$base + 3}]) \
      Y $regs/${field}_any\[$group\]]
  }
  add_cell $regs/eco_${field}_open OR4x1_ASAP7_75t_R [list \
    A $regs/${field}_any\[0\] B $regs/${field}_any\[1\] C $regs/${field}_any\[2\] D $regs/${field}_any\[3\] \
    Y $regs/${field}_open]
  add_cell $regs/eco_${field}_step NAND2x1_ASAP7_75t_R \
    [list A $increment B $regs/${field}_open Y $regs/${field}_step_n]

  # Carry into each bit: no zero among the bits below it. The QN nets
  # below are ORed by groups of four, so no bit waits on a ripple.
  add_cell $regs/eco_${field}_groups2 OR2x2_ASAP7_75t_R [list \
    A $regs/${field}_any\[0\] B $regs/${field}_any\[1\] Y $regs/${field}_groups\[2\]]
  add_cell $regs/eco_${field}_groups3 OR3x1_ASAP7_75t_R [list \
    A $regs/${field}_any\[0\] B $regs/${field}_any\[1\] C $regs/${field}_any\[2\] Y $regs/${field}_groups\[3\]]
  set groups(1) $regs/${field}_any\[0\]
  set groups(2) $regs/${field}_groups\[2\]
  set groups(3) $regs/${field}_groups\[3\]

  add_cell $regs/eco_${field}_carry0 INVx1_ASAP7_75t_R [list A $regs/${field}_step_n Y $regs/${field}_carry\[0\]]
  for {set bit 1} {$bit < 16} {incr bit} {
    set group [expr {$bit / 4}]
    set below {}
    if {$group > 0} {
      lappend below $groups($group)
    }
    for {set lower [expr {4 * $group}]} {$lower < $bit} {incr lower} {
      lappend below $qn($lower)
    }
    if {[llength $below] > 1} {
      set connections {}
      foreach pin {A B C D} net $below {
        if {$net ne ""} {
          lappend connections $pin $net
        }
      }
      set master [dict get {2 OR2x2_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R 4 OR4x1_ASAP7_75t_R} [llength $below]]
      add_cell $regs/eco_${field}_below$bit $master [concat $connections [list Y $regs/${field}_below\[$bit\]]]
      set below $regs/${field}_below\[$bit\]
    } else {
      set below [lindex $below 0]
    }
    add_cell $regs/eco_${field}_carry$bit NOR2x1_ASAP7_75t_R \
      [list A $regs/${field}_step_n B $below Y $regs/${field}_carry\[$bit\]]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    add_cell $regs/eco_${field}_toggle$bit XOR2x1_ASAP7_75t_R \
      [list A $qn($bit) B $regs/${field}_carry\[$bit\] Y $regs/${field}_toggle_n\[$bit\]]
    add_cell $regs/eco_${field}_next$bit NOR2x1_ASAP7_75t_R \
      [list A $zero B $regs/${field}_toggle_n\[$bit\] Y $regs/${field}_d\[$bit\]]
  }
  return [array get qn]
}

array set table_qn [miss_counter table_misses table_miss]
array set port_qn  [miss_counter port_misses port_miss]

# ============================================================================
# CONFIG.REVISION
# ============================================================================

# One tie cell a bit, 0x12; a later revision swaps or rewires these alone
set revision 0x12
for {set bit 0} {$bit < 8} {incr bit} {
  if {($revision >> $bit) & 1} {
    add_cell $regs/u_revision/u_bit_$bit TIEHIx1_ASAP7_75t_R [list H $regs/revision\[$bit\]]
  } else {
    add_cell $regs/u_revision/u_bit_$bit TIELOx1_ASAP7_75t_R [list L $regs/revision\[$bit\]]
  }
}

# ============================================================================
# Read data
# ============================================================================

# read_word is taken in every state but ACCESS_SLOT (5)
add_cell $regs/eco_slot_ends NOR2x1_ASAP7_75t_R [list \
  A [net_at "$regs/state\[2\]\$_SDFFE_PP0P_" QN] B [net_at "$regs/state\[0\]\$_SDFFE_PP0P_" QN] \
  Y $regs/slot_ends]
add_cell $regs/eco_slot AND2x2_ASAP7_75t_R [list \
  A $regs/slot_ends B [net_at "$regs/state\[1\]\$_SDFFE_PP0P_" QN] Y $regs/slot_state]
add_cell $regs/eco_misses_select OR2x2_ASAP7_75t_R \
  [list A $decode_misses_n B $regs/slot_state Y $regs/misses_select_n]
add_cell $regs/eco_config_select NOR2x1_ASAP7_75t_R [list \
  A [net_at "$regs/decode\[17\]\$_SDFF_PP0_" QN] B $regs/slot_state Y $regs/config_select]

# Each bit's old next value ORed with its new terms
for {set bit 0} {$bit < 32} {incr bit} {
  set register "$regs/core_rdata\[$bit\]\$_DFF_P_"
  set data_pin [[start_inst $register] findITerm D]
  set old_net [$data_pin getNet]
  $data_pin disconnect
  set count_qn [expr {$bit < 16 ? $table_qn($bit) : $port_qn([expr {$bit - 16}])}]
  add_cell $regs/eco_rdata_miss$bit NOR2x1_ASAP7_75t_R \
    [list A $regs/misses_select_n B $count_qn Y $regs/rdata_miss\[$bit\]]
  if {$bit < 24} {
    add_cell $regs/eco_rdata_or$bit OR2x2_ASAP7_75t_R \
      [list A $old_net B $regs/rdata_miss\[$bit\] Y $regs/rdata_d\[$bit\]]
  } else {
    set field_bit [expr {$bit - 24}]
    add_cell $regs/eco_rdata_revision$field_bit AND2x2_ASAP7_75t_R \
      [list A $regs/config_select B $regs/revision\[$field_bit\] Y $regs/rdata_revision\[$field_bit\]]
    add_cell $regs/eco_rdata_or$bit OR3x1_ASAP7_75t_R \
      [list A $old_net B $regs/rdata_miss\[$bit\] C $regs/rdata_revision\[$field_bit\] Y $regs/rdata_d\[$bit\]]
  }
  $data_pin connect [new_net $regs/rdata_d\[$bit\]]
}

puts "Netlist change: [llength $eco_cells] cells, [llength $eco_registers] of them registers"
