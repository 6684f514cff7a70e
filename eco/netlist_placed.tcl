# ----------------------------------------------------------------------------
# netlist_placed.tcl    The netlist change on the placed 1.1 netlist
# ----------------------------------------------------------------------------

# The same change as on the routed database, made on the netlist that the
# landing checks prove, before any clock tree or repair, so that the
# equivalence checker can pair every register of the patched RTL
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $eco_dir scan.tcl]

read_libraries
read_db [require_env PLACED_DB]
source [file join $eco_dir netlist.tcl]

# Registers stand on their seeds, unlegalized, so that the chains take
# them as the routed database does
foreach {register seed} $eco_register_seeds {
  lassign [[start_inst $seed] getLocation] x y
  $register setLocation $x $y
  $register setPlacementStatus PLACED
}
stitch_registers $eco_registers

write_verilog -remove_cells $fill_cells $build_dir/placed_change.v
