run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth-1,2026-12-20,d091410,synthesis,-26.7,-568.6,,,,5844.9,31747,"first full-size synthesis, STASH_DEPTH 32, RTL uncommitted (sources md5 49661e85); slack by ideal clocks before buffering, layout estimate +3 ps; macros 9138.5 um2 not in the area"
synth-1-stash16,2026-12-20,d091410,synthesis,-11.7,-87.0,,,,5420.4,29392,"STASH_DEPTH 16 trial on a copy of lif_pkg.sv, layout estimate -2 ps"
synth-1-stash48,2026-12-20,d091410,synthesis,-2.2,-2.2,,,,6256.5,33976,"STASH_DEPTH 48 trial on a copy of lif_pkg.sv, layout estimate +1 ps"
place-1,2026-12-20,d091410,place,-35.7,-35.7,-8.7,2,,7380,,"first placement, 31,123-cell netlist before synth-1, table R0; chain 7 ended on a crossing register (record 001); area is the movable area at legalization and the placed count was not kept; hold by ideal clocks"
place-2,2026-12-20,d091410,place,23.1,0.0,-5.3,0,,7372.5,37587,"synth-1 netlist, table R0, chain tails settled; R0 side of the orientation trial (record 003); cells placed with buffers and ties, taps left out"
place-3,2026-12-20,d091410,place,47.0,0.0,-6.0,0,,7395.0,37777,"synth-1 netlist, table MX, adopted (record 003); check-floorplan and signoff --early pass; cells placed with buffers and ties, taps left out"
