# ----------------------------------------------------------------------------
# hold_repair.tcl    Hold repair options of the layout tool
# ----------------------------------------------------------------------------

# The layout tool's hold repair also pads ends that meet the margin, to keep
# slack in hand for wires still to come. The flow repairs hold again on the
# global routes and on the routed design, so every repair pads only the
# ends that miss the margin. Those it aims 5 ps past the margin: sign-off's
# own extraction read up to 4 ps less hold slack on the macros' inputs than
# the flow's, and the ECO's buffers still have to be routed.
proc hold_repair_options {} {
  return [list -hold_missed_only -hold_beyond 5]
}
