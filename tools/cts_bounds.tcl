# ----------------------------------------------------------------------------
# cts_bounds.tcl    Skew and slew bounds of the tree builder
# ----------------------------------------------------------------------------

# The layout tool's tree builder takes its skew and slew bounds as options
# that OpenROAD's own builder lacks, so they are kept here
proc tree_bound_options {max_skew max_slew} {
  return [list -max_skew $max_skew -max_slew $max_slew]
}
