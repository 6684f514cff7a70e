# ----------------------------------------------------------------------------
# hold_repair.tcl    Hold repair options of the layout tool
# ----------------------------------------------------------------------------

# The layout tool's hold repair also pads ends that meet the margin, to keep
# slack in hand for wires still to come. On the routed design only the
# repair's own buffers are still to be wired, so there it pads only the
# ends that miss the margin.
proc routed_hold_options {} {
  return [list -hold_missed_only]
}
