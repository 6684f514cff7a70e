# ----------------------------------------------------------------------------
# floorplan_d_region_merge.tcl    D: merge region at the north edge
# ----------------------------------------------------------------------------

# expect: regions: Merge

set merge [lsearch -exact -index 0 $regions Merge]
lset regions $merge 2 {0.0 240.0 30.0 265.0}
