# ----------------------------------------------------------------------------
# clock_tree.tcl    Clock sinks and arrivals from the timer
# ----------------------------------------------------------------------------

proc is_clock_gate_cell {cell} {
  return [string match ICG* [get_name [get_lib_cells -of_objects $cell]]]
}

proc is_clock_repeater {cell} {
  set name [get_name [get_lib_cells -of_objects $cell]]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Register and macro clock pins below a pin of the clock network, found by
# walking down through buffers, inverters and clock gates
proc clock_sinks_below {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[is_clock_gate_cell $cell] || [is_clock_repeater $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set sinks [concat $sinks [clock_sinks_below $output]]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc output_of {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# Late arrival of the rising clock edge (ps), the worst over the corners
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
