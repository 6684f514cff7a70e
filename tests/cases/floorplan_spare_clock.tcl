# ----------------------------------------------------------------------------
# floorplan_spare_clock.tcl    Spare flop on a live clock, out of chains
# ----------------------------------------------------------------------------

# expect: chains

set spare [$block findInst spare_01_sdf_0]
set clock_net [$block findNet clk]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock_net
