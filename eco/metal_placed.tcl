# ----------------------------------------------------------------------------
# metal_placed.tcl    The 1.3 change on the placed netlist
# ----------------------------------------------------------------------------

# The 1.2 change and the 1.3 change, each by its own script, on the placed
# 1.1 netlist that the landing checks prove. The spares are made as 1.2
# placed and tied them, from the list that the 1.3 change stage writes.
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $eco_dir scan.tcl]

read_libraries
read_db [require_env PLACED_DB]
set block [ord::get_db_block]

# ============================================================================
# Release 1.2
# ============================================================================

source [file join $eco_dir netlist.tcl]
foreach {register seed} $eco_register_seeds {
  lassign [[start_inst $seed] getLocation] x y
  $register setLocation $x $y
  $register setPlacementStatus PLACED
}
stitch_registers $eco_registers

# ============================================================================
# Spares
# ============================================================================

set channel [open [require_env SPARE_LIST]]
set spares [split [string trim [read $channel]] "\n"]
close $channel

foreach spare $spares {
  lassign $spare name master_name x y orient tied
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach spare $spares {
  lassign $spare name master_name x y orient tied
  set inst [$block findInst $name]
  foreach {pin net_name} $tied {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach spare $spares {
  set inst [$block findInst [lindex $spare 0]]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "Spares: [llength $spares] cells as 1.2 placed them"

# ============================================================================
# Release 1.3
# ============================================================================

set ::metal_placed 1
source [file join $eco_dir metal_netlist.tcl]

# The checker pairs registers by name, so in this copy alone the taken flop
# takes the name that resynthesis gives MISSES_FROZEN
set frozen_name [escaped "u_control/u_regs/misses_frozen\$_SDFFE_PP0P_"]
[start_inst $flop] rename $frozen_name
puts "Proof copy: $flop named [plain_name $frozen_name]"

write_verilog -remove_cells $fill_cells $build_dir/placed_metal.v
