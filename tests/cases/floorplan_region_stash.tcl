# ----------------------------------------------------------------------------
# floorplan_region_stash.tcl    Stash region west of the bank column
# ----------------------------------------------------------------------------

# expect: regions: Stash

set stash [lsearch -exact -index 0 $regions Stash]
lset regions $stash 2 {0.0 110.0 35.8 181.6}
