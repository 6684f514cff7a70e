# ----------------------------------------------------------------------------
# 13_change.tcl    Release 1.3 netlist change on the 1.2 layout
# ----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $eco_dir repair.tcl]
source [file join $eco_dir scan.tcl]

read_db [require_env START_DB]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

set before_nets [net_signatures]
set before_cells [llength [$block getInsts]]

# The spares as 1.2 left them, for the change on the placed netlist
set channel [open $build_dir/13_spares.txt w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend tied [[$iterm getMTerm] getName] [plain_name [$net getName]]
    }
  }
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $tied]
}
close $channel

# ============================================================================
# Netlist change
# ============================================================================

source [file join $eco_dir metal_netlist.tcl]

# ============================================================================
# Scan
# ============================================================================

write_chain_report $report_dir/13_scan_chains.rpt

if {[llength [$block getInsts]] != $before_cells} {
  error "the change added or removed cells"
}

# ============================================================================
# Changed nets
# ============================================================================

# Each net whose pins changed, and each new net, loses its wires and is
# routed again as a whole; every other net keeps its wiring
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set channel [open $build_dir/13_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel

set channel [open $report_dir/13_change.rpt w]
puts $channel "Spares taken ([llength $metal_taken])\n"
puts $channel [join $metal_taken "\n"]
puts $channel "\nPins moved ([llength $metal_moves])\n"
puts $channel [format "%-40s %-4s %-44s %s" instance pin "from net" "to net"]
foreach move $metal_moves {
  puts $channel [format "%-40s %-4s %-44s %s" {*}$move]
}
puts $channel "\nNets routed again ([llength $changed])\n"
puts $channel [join [lmap name [lsort $changed] {plain_name $name}] "\n"]
close $channel
puts "Changed nets: [llength $changed]"

# ============================================================================
# Checkpoint
# ============================================================================

write_db  $build_dir/13_change.odb
write_def $build_dir/13_change.def
