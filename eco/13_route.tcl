# ----------------------------------------------------------------------------
# 13_route.tcl    Routing of the changed nets alone, others held
# ----------------------------------------------------------------------------

# A scratch session. Every net that keeps its wiring becomes a special net
# whose shapes are special wires, so the router sees them only as fixed
# obstructions and moves none of them. Only the changed nets' routing is
# taken from this session's DEF; the rest of it is discarded.

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
source [file join $flow_dir routing.tcl]

set_thread_count $thread_count
read_db $build_dir/13_change.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

set channel [open $build_dir/13_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

# ============================================================================
# Held nets
# ============================================================================

set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held: $held nets, $shapes shapes"

# ============================================================================
# Routing
# ============================================================================

# The flow's layers: signals on M2 to M7, so no new M1 shape is drawn and
# each pin is reached by a V1 via
set_routing_layers -signal [join $signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -verbose

detailed_route \
  -output_drc $report_dir/13_route_drc.rpt \
  -droute_end_iter $droute_iterations \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -verbose 1

write_def $build_dir/13_route.def
