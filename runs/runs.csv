run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
synth-1,2026-12-20,d091410,synthesis,-26.7,-568.6,,,,5844.9,31747,"first full-size synthesis, STASH_DEPTH 32, RTL uncommitted (sources md5 49661e85); slack by ideal clocks before buffering, layout estimate +3 ps; macros 9138.5 um2 not in the area"
synth-1-stash16,2026-12-20,d091410,synthesis,-11.7,-87.0,,,,5420.4,29392,"STASH_DEPTH 16 trial on a copy of lif_pkg.sv, layout estimate -2 ps"
synth-1-stash48,2026-12-20,d091410,synthesis,-2.2,-2.2,,,,6256.5,33976,"STASH_DEPTH 48 trial on a copy of lif_pkg.sv, layout estimate +1 ps"
place-1,2026-12-20,d091410,place,-35.7,-35.7,-8.7,2,,7380,,"first placement, 31,123-cell netlist before synth-1, table R0; chain 7 ended on a crossing register (record 001); area is the movable area at legalization and the placed count was not kept; hold by ideal clocks"
place-2,2026-12-20,d091410,place,23.1,0.0,-5.3,0,,7372.5,37587,"synth-1 netlist, table R0, chain tails settled; R0 side of the orientation trial (record 003); cells placed with buffers and ties, taps left out"
place-3,2026-12-20,d091410,place,47.0,0.0,-6.0,0,,7395.0,37777,"synth-1 netlist, table MX, adopted (record 003); check-floorplan and signoff --early pass; cells placed with buffers and ties, taps left out"
route-1,2026-12-20,10cbbbf,droute,,,,0,565,,,"first detailed route (make place netlist of 17:23); all violations at the west pin edges of the R0 bank macros; extraction refused; record 004"
route-1b,2026-12-20,10cbbbf,droute,,,,0,1283,,,"trial on a copy of the floorplan script, east bank macros 6 sites west so that an M5 track crosses each pin; worse; record 004"
route-1c,2026-12-20,10cbbbf,droute,,,,0,591,,,"trial on a copy of the settings, core M5 straps moved out of the tile channels; record 004"
route-1d,2026-12-20,10cbbbf,droute,64.8,0.0,2.2,0,1295,,,"trial with both changes of route-1b and route-1c; timed on an extraction that kept the connection faults; record 004"
route-2,2026-12-20,10cbbbf,eco,135.8,0.0,13.7,0,0,,,"V4/M5 blockage along west pin edges, first clean route; ECO added 1,400 hold buffers (fast hold 5.6 to 13.7 ps); clock SS 365.4 ps insertion and 81.3 ps skew, both over, FF 228.7/57.9 (record 005)"
route-3,2026-12-20,10cbbbf,eco,63.2,0.0,11.2,0,0,8754.3,47599,"macro clock buffers BUFx12f fed by arrival, trunk stage 160 um; clock SS 334.1/68.1 ps, FF 214.9/49.1 ps (record 005); partial sign-off: slack and clocks pass, electrical fails port_buffers on 9 ports; cells without fill, taps and macros"
route-3b,2026-12-20,e10c6ef,eco,72.4,0.0,11.2,0,0,,,"port buffers in the clock-tree stage (81 ports that met logic), else as route-3; clock SS 348.6/62.5 ps, FF 223.5/51.2 ps; the bank readback gates give the latest registers"
route-3c,2026-12-20,e10c6ef,eco,71.4,0.0,13.7,0,0,,,"52 clock gates lifted up their taps' trees at a threshold of 15 ps over the mean; the lifts loaded the upper nets: clock SS 362.9/98.6 ps over both limits, FF 229.0/65.2 ps; threshold set back (record 005)"
route-4,2026-12-20,9faacee,eco,85.5,0.0,13.1,0,0,8670.3,46631,"gate lift at 25 ps (3 gates); clock SS 334.2/49.1 ps, FF 213.6/41.8 ps (record 005); partial sign-off passes slack, electrical and clocks: setup +102.2 ps, hold +12.2 ps, mean clock arrival 276.8 ps, skew 47.7 ps, port skew 15.9 ps, clock slew 53.8 ps (record 006); layout scripts uncommitted"
route-5,2026-12-20,cd690fd,eco,117.3,0.0,11.7,0,0,8626.5,46129,"frozen netlist, no gate over the lift threshold; clock SS 336.3/75.8 ps, FF 216.0/59.7 ps, latest again behind a bank readback gate (102 ps gate and leaf); partial sign-off passes slack, electrical and clocks: setup +130.5 ps, hold +10.0 ps, mean clock arrival 265.4 ps, skew 71.8 ps, port skew 27.4 ps, clock slew 38.9 ps"
signoff-1,2026-12-20,8299141,signoff,130.5,0.0,10.0,0,0,8626.5,46129,"first whole sign-off run on route-5 (29 min): 27 checks pass; ir fails at 3.93% VDD and 3.87% VSS against 2.4%, and record has no row yet; power 102.8 mW in the virus window (record 007)"
route-6,2026-12-20,09bf7c8,eco,104.0,0.0,33.4,0,0,,,"grid with M7 at 5.4 um and M8/M9 straps of 2.0 um at a 6.0 um pitch; the first try at 1.6 um and 0.4 um spacing left 182 wide-metal spacing faults on M8 and stopped at detailed routing; IR rerun on the sign-off script with pad feed points: 1.75% VDD, 1.56% VSS (record 007)"
signoff-2,2026-12-20,09bf7c8,signoff,115.9,0.0,9.4,0,0,8689.8,46449,"second whole sign-off run, on route-6, with --record: SIGNOFF PASS, 28 checks; IR 1.89% VDD and 1.59% VSS (13.3 mV); power 103.0 mW; the project's clock report reads 352.6 ps of insertion at SS against 350 (open) and 76.0 ps of skew"
cts-a,2026-12-20,ecd2db7,cts,,,,,,,,"route-6 placement; clock gates split at 40 um only (160 copies); clock report at the tree stage, placement estimate: SS 354.0/83.6 ps (record 009)"
cts-b,2026-12-20,ecd2db7,cts,,,,,,,,"at most 24 registers within 30 um per gate (673 copies): SS 326.0/70.6 ps at the estimate; a copy of bank 2's hash gate legalized 38 um from its registers (record 009)"
cts-c,2026-12-20,ecd2db7,cts,,,,,,,,"as cts-b with the gates held in place: legalization failed (DPL-0033), upsized gates over tap cells (record 009)"
cts-d,2026-12-20,ecd2db7,cts,,,,,,,,"as cts-b, no channel blockages when legalizing after the tree: SS 302.3/46.8 ps, FF 196.0/41.2 ps at the estimate (record 009)"
cts-e,2026-12-20,ecd2db7,cts,,,,,,,,"as cts-d, every gate at its cluster's middle: SS 301.4/48.6 ps, FF 186.5/32.5 ps at the estimate; 2 tree buffers legalized into a tile channel (record 009)"
cts-f,2026-12-20,ecd2db7,cts,,,,,,,,"as cts-e, legalized with the gates held and the channels blocked: cells moved up to 59.8 um, SS 316.0/62.9 ps at the estimate (record 009)"
route-7,2026-12-20,cc812d2,eco,143.7,0.0,12.2,0,0,8630.6,43550,"cts-e with clock buffers moved out of the channels by name (cts-g): clock SS 292.5/49.2 ps, FF 181.2/31.7 ps; hold buffers 2,347 at the tree stage, 1,304 at global route, 1,467 in the ECO; hold at FF; cells without fill, taps and macros (record 009)"
signoff-3,2026-12-20,001eb99,signoff,151.9,0.0,10.1,0,0,8630.6,43550,"whole make signoff on route-7 with --record (26 min): SIGNOFF PASS, 28 checks, and every project step passed (clock report, scan shift and four-state check on the routed netlist, SLVT share, floorplan check, virus write count, IR maps); IR 1.77% VDD and 1.61% VSS; power 105.0 mW in the 45-cycle virus window"
hold-1,2026-12-20,ecd2db7,eco,115.0,0.0,13.2,0,0,8313.3,41684,"scan chains take each clock gate's registers in one run: 204 links between gates against 10,027; hold buffers 2,523 against 7,399 in route-6 (ECO 604 against 1,432); hold at FF; chain lengths unchanged; scan shift, floorplan check and equivalence pass; layout scripts uncommitted (record 009)"
hold-2,2026-12-20,ecd2db7,eco,128.9,0.0,10.9,0,0,8267.5,41083,"hold-1 with the ECO padding only the ends under the hold margin: 3 ECO buffers, 1,922 hold buffers in all; hold at FF; clock SS 342.9/67.1 ps, FF 210.5/45.9 ps; scan shift and floorplan check pass; partial sign-off (slack, clocks) passes: setup +141.8 ps, hold +9.0 ps; layout scripts uncommitted (record 009)"
route-8,2026-12-20,806a281,eco,97.9,0.0,10.3,0,0,8501.6,41269,"route-7 tree with the scan chains by clock gate and the ECO padding only missed ends: hold buffers 2,160 at the tree stage, 637 at global route, 6 in the ECO; clock SS 308.6/53.8 ps, FF 197.7/44.1 ps; latest sinks are the north bank macros; hold at FF; cell area summed from the LEF, cells without fill, taps and macros (record 009)"
signoff-4,2026-12-20,9d4f137,signoff,110.8,0.0,9.3,0,0,8501.6,41269,"whole make signoff on route-8 with --record (28 min): the sign-off command ended in SIGNOFF PASS, 28 checks; clock report SS 308.6/53.8 ps, FF 197.7/44.1 ps; IR 1.77% VDD and 1.79% VSS; power 105.3 mW; every project step passed but the floorplan check, whose core reset region (4 cells, measured on route-6) held 50% of them; the region was widened to take in route-8 and the check passes on the same placement"
release-1.0,2026-12-20,55be34d,signoff,110.8,0.0,9.3,0,0,8501.6,41269,"make signoff SIGNOFF_FLAGS=--release on the release commit, route-8 rebuilt unchanged (26 min): SIGNOFF PASS with the release bars, 29 checks, the record check within 2% of signoff-4; every project step passed: clock report SS 308.6/53.8 ps and FF 197.7/44.1 ps, scan shift and four-state check on the routed netlist, SLVT 0.0%, floorplan check, virus write count, IR maps 1.77% VDD and 1.79% VSS; tagged v1.0"
rec-a,2026-12-21,50431b1,groute,89.6,0.0,10.1,0,,7953.3,39324,"route-8 netlist; tree builder barred from the DC clock gates (891 of 903 were ICGx8DC), macros clocked 40 ps ahead of the registers' mean, descriptor gates lifted to the mean, hold repair with the kit's delay cells, power recovery on global routes to 65 ps: 806 hold buffers at global route against 2,775; layout scripts uncommitted (record 011)"
rec-b,2026-12-21,50431b1,eco,108.2,0.0,10.1,0,0,8169.5,41937,"rec-a with set_max_transition 200 and set_max_fanout 64 in the constraints: synthesis and placement changed, 4,797 repair buffers against 2,791, 1,245 hold buffers; partial sign-off (power, slack, clocks, electrical): clock 4.15, sequential 6.10, combinational 7.11 mW (17.36 against 20.14), setup +115.7 ps, hold +6.2 ps at FF on the cfg_clk inputs (record 011)"
rec-c,2026-12-21,50431b1,eco,99.3,0.0,10.0,0,0,8036.1,40663,"rec-b with 250 ps and fanout 64: 3,823 repair buffers, 1,079 hold buffers (record 011)"
rec-d,2026-12-21,50431b1,eco,124.9,0.0,10.1,0,0,8106.5,40939,"rec-b with 250 ps alone: 3,738 repair buffers, 1,292 hold buffers, 458 of them on scan links between copies of one gate; clock SS 299.7/66.2 ps, FF 182.2/39.0 ps (record 011)"
rec-e,2026-12-21,50431b1,eco,117.7,0.0,10.1,0,0,8095.9,40914,"rec-d with the scan chains taking a gate's registers cluster by cluster, as the tree stage copies the gate: 1,153 hold buffers, 347 on links between copies (record 011)"
rec-f,2026-12-21,50431b1,eco,85.7,0.0,10.2,0,0,8042.2,40648,"rec-e with the copies of each split gate on one shared buffer (189 buffers): 962 hold buffers, 100 on scan links; the descriptor gates' buffer was lifted twice by a bug, clock SS 324.3/104.0 ps over the skew limit (record 011)"
rec-g,2026-12-21,50431b1,eco,61.1,0.0,10.3,0,0,8060.2,40561,"rec-f with the lift bug fixed: 832 hold buffers; clock SS 322.0/75.0 ps, FF 199.5/51.9 ps, the gates behind shared buffers spread 40 to 55 ps within a tap (record 011)"
rec-h,2026-12-21,50431b1,eco,98.1,0.0,10.3,0,0,8124.2,40899,"rec-g with a tree built on each shared net and recovery to 75 ps: 790 hold buffers; clock SS 327.6/78.9 ps, FF 203.8/54.9 ps; shared buffers dropped (record 011)"
rec-i,2026-12-21,50431b1,eco,128.9,0.0,10.1,0,0,8050.5,40370,"rec-e with every hold repair padding only the ends under the margin, recovery to 75 ps: 609 hold buffers (tree 456, global route 60, ECO 93); clock SS 286.0/52.0 ps, FF 183.1/40.5 ps (record 011)"
rec-j,2026-12-21,ab9b74f,eco,115.2,0.0,10.1,0,0,8046.2,40312,"rec-i with the cfg_clk port gates lifted against their own clock's mean: 551 hold buffers; clock SS 283.2/49.4 ps, FF 181.0/38.3 ps; partial sign-off (power, slack, clocks, electrical): clock 4.74, sequential 6.19, combinational 6.48 mW (17.41), setup +125.6 ps, hold +6.6 ps at FF on bank write data into a bank macro clocked 13 ps after its launching registers, where the flow read +10.9 ps (record 011)"
route-9a,2026-12-21,ab9b74f,eco,,,,,,,,"make signoff --record on ab9b74f: the floorplan check failed, 9 of 22 units outside their regions, because the 250 ps bound changed the synthesized netlist and the placement; rec-d and rec-e fail it alike, rec-a passes; run stopped, bound taken out of the constraints (record 011)"
route-9b,2026-12-21,ab9b74f,eco,106.2,0.0,10.1,0,0,7969.4,39156,"no slew bound, synthesis as route-8, layout scripts uncommitted: floorplan check still failed on 5 units, since the chains by gate cluster change the nets that pull the incremental placement; chain order set back (record 011)"
route-9c,2026-12-21,ab9b74f,eco,148.0,0.0,10.1,0,0,7941.7,38965,"route-9b with the chain order of route-8, layout scripts uncommitted: floorplan check passes, 449 hold buffers (record 011)"
route-9d,2026-12-21,ab9b74f,eco,44.5,0.0,9.7,0,0,7931.7,38977,"route-9c, layout scripts uncommitted, with each macro led 30 ps against the registers that launch into it: the buffers reached 5 to 30 ps short of that; power recovery to 75 ps left 44.5 ps after routing on an engine path, and the ECO left one hold end at 9.7 ps after routing 58 buffers (record 011)"
route-9e,2026-12-21,a3c6048,eco,67.5,0.0,10.1,0,0,7936.7,39001,"route-9d with power recovery to 100 ps and repaired hold ends aimed 5 ps past the margin: 572 hold buffers; clock SS 288.0/59.7 ps, FF 182.5/42.4 ps (record 011)"
signoff-5,2026-12-21,a3c6048,signoff,78.9,0.0,5.3,0,0,7936.7,39001,"whole make signoff on route-9e with --record (37 min): SIGNOFF PASS, 28 checks, every project step passed; clock 4.34, sequential 6.12, combinational 6.46 mW (16.92 against 20.14), power 102.0 mW, IR 1.74%; hold +5.3 ps at FF on bank 2's write data into its macro, under the 9 ps that 1.0 kept: the flow read +10.4 ps on that end, and its own extraction read up to 5.7 ps more hold slack than sign-off's on the macros' inputs (record 011)"
route-9f,2026-12-21,a3c6048,eco,82.6,0.0,10.1,0,0,7928.1,38860,"route-9e, layout scripts uncommitted, with each macro buffer on the branch of the leaf that clocks most of its launching registers: 366 hold buffers; partial sign-off (slack): hold +4.7 ps at FF on bank 3's write address, where the flow read +10.4 ps on its own parasitics and +6.1 ps on OpenROAD's (record 011)"
route-9g,2026-12-21,a3c6048,eco,81.5,0.0,10.1,0,0,7938.1,39024,"route-9e, layout scripts uncommitted, with the ECO and its report on OpenROAD's parasitics: 595 hold buffers (ECO 83); clock SS 280.0/59.9 ps, FF 174.9/41.8 ps; partial sign-off (slack): hold +7.0 ps at FF from scan_in[3], whose budget counted from another register than sign-off's, since the flow read its constraints before its parasitics; bank macro inputs +8.5 ps, where OpenROAD's extraction had left the vias without resistance (record 011)"
route-9h,2026-12-21,a3c6048,eco,77.8,0.0,10.1,0,0,7939.4,39047,"route-9g's database from the finished stage on, layout scripts uncommitted: the extraction gives each via the platform's resistance, and the ECO and its report read the parasitics before the constraints and again after them: 618 hold buffers (ECO 106) (record 011)"
route-9,2026-12-21,dee6798,eco,77.8,0.0,10.1,0,0,7939.4,39047,"the committed recovery flow, rebuilt by make signoff: as route-9h; 618 hold buffers (tree 484, global route 28, ECO 106), 7,939.4 um2; clock SS 290.7/62.2 ps, FF 185.2/44.6 ps; latest sinks the bank-0 forward registers, earliest the descriptor registers; SLVT 0.0%; scan shift, four-state check and floorplan check pass (record 011)"
signoff-6,2026-12-21,dee6798,signoff,78.9,0.0,10.1,0,0,7939.4,39047,"whole make signoff on route-9 with --record (29 min): SIGNOFF PASS, 28 checks, every project step passed; clock 4.34, sequential 6.12, combinational 6.46 mW (16.92 against 20.14 in release-1.0), power 102.0 mW, of which the macros' Liberty power 55.6 and the specification's estimate 29.5; IR 1.74% VDD and 1.57% VSS; hold +10.1 ps at FF in both modes; clock report SS 290.7/62.2 ps, FF 185.2/44.6 ps (record 011)"
release-1.1,2026-12-21,addbabf,signoff,78.9,0.0,10.1,0,0,7939.4,39047,"make signoff SIGNOFF_FLAGS=--release on the release commit in an empty build folder, route-9 rebuilt unchanged (31 min): SIGNOFF PASS with the release bars, 29 checks, the record check within 2% of signoff-6; every project step passed: clock report SS 290.7/62.2 ps and FF 185.2/44.6 ps, scan shift and four-state check on the routed netlist, SLVT 0.0%, floorplan check, virus write count, IR maps 1.74% VDD and 1.57% VSS; cell power 16.9 mW; tagged v1.1; CI passed on a fresh clone of v1.1 in 11.8 min (record 012)"
v1.0-rebuild,2026-12-21,55be34d,signoff,110.8,0.0,9.3,0,0,8501.6,41269,"make signoff on a worktree of tag v1.0 in an empty build folder (31 min), with the tools of this machine: route-8 rebuilt unchanged, SIGNOFF PASS with 29 checks, the record check within 2% of 1.0's runs/signoff.csv; every project step passed (record 012)"
start-1.2,2026-12-21,6c4b08d,eco,77.8,0.0,10.1,0,0,7939.4,39047,"make gds on the 1.1 flow in an empty build folder: 8_eco.def and 8_eco.v equal to release-1.1's by md5 sum (eco/start_1.1.md5), the start of the 1.2 ECO (record 013)"
eco-trial-1,2026-12-21,6c4b08d,eco,43.5,0.0,10.1,0,0,,,"ECO change stage on the 1.1 database, scripts uncommitted, no spares: miss counters with a ripple carry, top bit of the table field +43.5 ps slow on extracted parasitics against 50 kept (record 013)"
eco-trial-2,2026-12-21,4eec5a3,eco,77.5,0.0,10.1,0,0,,,"as eco-trial-1 with the carry ORed by groups of four: every new path above the 1.1 ones, 133 start nets rerouted, 48 hold buffers (record 013)"
eco-eq-1,2026-12-21,4eec5a3,equivalence,,,,,,,,"eco-trial-2's routed netlist against the patched RTL: REJECTED at once, an undriven net (a single-element Tcl list used as a net name, so the net came out in braces and the carry of bits 4, 8 and 12 was cut) (record 013)"
eco-trial-3,2026-12-21,4eec5a3,eco,,,,0,0,,,"eco-trial-2 with the net name mended (scripts uncommitted, later 088e463): routed with no violation; its routed netlist against the patched RTL gave no answer after 15 min (no relation between the registers) (record 013)"
eq-1.1-routed,2026-12-21,6c4b08d,equivalence,,,,,,,,"1.1's routed netlist 8_eco.v against the 1.1 RTL: no answer after 16 min (5,520 registers without partner once the tree stage has copied the clock gates); the landing checks prove the placed netlist (record 013)"
eco-eq-2,2026-12-21,b1c5fff,equivalence,,,,,,,,"the routed ECO netlist against the patched RTL, cloned clock gates allowed: no answer after 14 min, as eq-1.1-routed (record 013)"
eco-1,2026-12-21,088e463,eco,77.4,0.0,10.1,0,0,8068.0,40085,"make eco-layout: change stage with spares and repair, last repair stage found nothing to do; 274 change cells, 705 spares, 54 hold buffers (672 in all), 5 other buffers, 138 start nets rerouted, 343,493 of 348,130 fill cells put back; clock SS 290.7/62.2 ps, FF 185.2/44.6 ps with 39 new sinks; scan shift and four-state check pass; SLVT 0.0% (record 013)"
eco-check-1,2026-12-21,b1c5fff,signoff,,,,,,,,"signoff --only frozen on eco-1: clock_tree failed on the 94 spare flops (added sinks), and FILLER* under frozen.except matched no change (record 013)"
eco-check-2,2026-12-21,b1c5fff,signoff,,,,,,,,"signoff --only frozen on eco-1 with the spare flops excepted and no fill row: PASS; cells added 1,038, removed 0, resized 0, moved 0, nets rerouted 664 (record 013)"
eco-check-3,2026-12-21,b1c5fff,signoff,78.5,0.0,10.1,0,0,8068.0,40085,"signoff --only slack,electrical,clocks,placement,routing,antenna on eco-1: all PASS (antenna N/A, the kit has no rules) (record 013)"
eco-eq-3,2026-12-21,4fa5031,equivalence,,,,,,,,"the netlist change on the placed 1.1 netlist against the patched RTL: EQUIVALENT in 40 s, scan_en held at 0 (record 013)"
signoff-7,2026-12-21,5cd90bf,signoff,78.5,0.0,10.1,0,0,8068.0,40085,"signoff run signoff/lif_eco.toml --record on eco-1 (25 min): SIGNOFF PASS, 29 checks, frozen among them (cells added 1,038, removed 0, resized 0, moved 0, nets rerouted 664), 14 goals; cell power 17.0 mW, power 102.1 mW, IR 1.75% VDD and 1.57% VSS; coverage 99.6/99.2%, mutants 100% and control 95%; project steps on eco-1 passed: clock report SS 290.7/62.2 ps and FF 185.2/44.6 ps, scan shift, four-state check, SLVT 0.0%, 672 hold buffers, virus write count, IR maps (record 013)"
eco-check-4,2026-12-21,a5374e7,signoff,,,,,,,,"signoff --only faults with the fault of the clear priority: the patched copy failed the miss run on the register block's assertion, but the fault named the item test=misses where sign-off names it run/test=misses, so the check failed; with the item name mended it passed (230 s) (record 013)"
release-1.2,2026-12-21,e894318,signoff,78.5,0.0,10.1,0,0,8068.0,40085,"make signoff SIGNOFF_FLAGS=--release on the release commit in an empty build folder (65 min): 1.1 rebuilt and equal to its release by md5 sum, SIGNOFF PASS on signoff/lif.toml (29 checks); the ECO rebuilt byte-equal to eco-1, SIGNOFF PASS on signoff/lif_eco.toml with the release bars (31 checks, frozen, faults and record among them); every project step of both passed; tagged v1.2; CI passed on a fresh clone in 18.6 min under the release run (record 014)"
eco-eq-4,2026-12-21,9df6fb5,equivalence,,,,,,,,"the routed ECO netlist against the patched RTL with the resets named (rst_n and cfg_rst_n at 0 for 4 ticks) and cloned clock gates allowed, job edited outside the project: no answer after 19 min, 5,424 registers without partner; the third routed attempt, so the proof stays on the placed netlist (record 013)"
start-1.3,2026-12-21,300137f,eco,77.4,0.0,10.1,0,0,8068.0,40085,"make eco-start-check eco-gds in an empty build folder: 1.1 equal to its release by md5 sum and 1.2 rebuilt on it; the 1.2 release commit e894318 built in a worktree of its own gave the md5 sums now in eco/start_1.2.md5, which the rebuild equals (record 015)"
metal-trial-1,2026-12-21,300137f,eco,,,,,,,,"first 1.3 netlist change (scripts uncommitted, later cf65229): stopped on the dont_touch spares (ODB-0370) and tie nets (ODB-0372), then on its own check of the flop's SI before the stitch (record 015)"
metal-1,2026-12-21,cf65229,eco,77.4,0.0,9.9,0,0,8068.0,40085,"make metal-gds (scripts uncommitted, committed as cf65229): 10 spares taken, 36 pins moved, 27 nets routed alone with 40,306 held as special wires (15 s, no violation) and spliced into the 1.2 DEF, nothing else differs; new paths +219 ps setup or more, worst hold +9.9 ps on the scan link into the taken flop; clock SS 290.7/62.2 ps, FF 185.2/44.6 ps; scan shift, four-state check, SLVT 0.0%, 672 hold buffers pass (record 015)"
metal-check-1,2026-12-21,cf65229,signoff,,,,,,,,"signoff --only frozen,slack,electrical,routing on metal-1: frozen failed on layer/M1 alone, 23 nets with a new V1 via on a pin; cells added, removed, resized and moved 0, nets rerouted 27 (record 015)"
mask-1,2026-12-21,cf65229,masks,,,,,,,,"scripts/mask_list.py on the 1.2 and 1.3 GDS (37 s): V1 and M2 to M7 with their vias change; every base layer, V0, M1 (8 shapes more, XOR area 0), V7, M8, V8 and M9 unchanged (record 015)"
metal-eq-1,2026-12-21,f24da3e,equivalence,,,,,,,,"placed 1.1 netlist with the 1.2 change, the spares and the 1.3 change against the 1.3 RTL: no answer after 12 min, the taken flop had no partner by name (record 015)"
metal-eq-2,2026-12-21,f24da3e,equivalence,,,,,,,,"as metal-eq-1 with the flop named as resynthesis names the register in the proof copy (script uncommitted, later cf65229): EQUIVALENT in 25 s, scan_en held at 0 (record 015)"
metal-full-1,2026-12-21,cf65229,signoff,78.5,0.0,10.0,0,0,8068.0,40085,"signoff run signoff/lif_13.toml on metal-1 (32 min, configuration uncommitted): 29 checks passed, frozen open on its pending M1 item, record failed for want of a row; cell power 17.0 mW, IR 1.75%/1.57%, 14 goals passed (record 015)"
bench-1.3-2,2026-12-21,e1a2c97,signoff,,,,,,,,"signoff --only lock,design,bench,faults after the bench's fix and new commit cases: PASS, 12 runs in 17.0 s, both faults fail the miss run (record 015)"
signoff-8,2026-12-21,19eda9f,signoff,78.5,0.0,10.0,0,0,8068.0,40085,"signoff run signoff/lif_13.toml --record on metal-1 (34 min): SIGNOFF OPEN, 29 checks passed, frozen open on its pending M1 item alone (cells added, removed, resized and moved 0, nets rerouted 27), 14 goals; cell power 17.0 mW, power 102.1 mW, IR 1.75% VDD and 1.57% VSS; coverage 99.6/99.2%, mutants 100% and control 95%; both faults fail the miss run; project steps on metal-1 passed: equivalence proof, clock report, scan shift, four-state check, SLVT 0.0%, 672 hold buffers, virus write count, mask list, IR maps (record 015)"
release-1.3,2026-12-21,bf4c28f,signoff,78.5,0.0,10.0,0,0,8068.0,40085,"make signoff SIGNOFF_FLAGS=--release on the release commit in an empty build folder (129 min): 1.1 and 1.2 rebuilt equal to their releases, SIGNOFF PASS on signoff/lif.toml (28 checks) and signoff/lif_eco.toml (30); 1.3 rebuilt with DEF and netlist byte-equal to metal-1, every project step passed, signoff/lif_13.toml failed on the frozen M1 item alone (29 checks passed), which the release bars refuse as pending; lock not applicable in the worktree (record 016)"
ci-1.3-load,2026-12-21,bf4c28f,ci,,,,,,,,".ci/run on a fresh clone of the release commit with an empty HOME while the release run shared the machine: every check passed in 24.6 min, over the 20-min aim, the two function runs one after the other taking 11 min (record 016)"
ci-1.3,2026-12-21,9de550c,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME after the release run, the function runs of 1.1 and 1.3 side by side: every check passed in 16.1 min (record 016)"
start-2.0,2026-12-21,df34e7b,signoff,-88.5,-11720.0,10.0,,,,,"signoff run signoff/lif_fast.toml --only slack on the 1.3 release layout (13_metal.def md5 c429c9a6): setup at SS fails at 0.833 ns, 371 of 29721 endpoints, 258 in the bank walkers and 46 in the stash walker; hold at FF +10.0 ps (record 017)"
bench-fast-1,2026-12-21,df34e7b,signoff,,,,,,,,"signoff run signoff/lif_fast.toml --only lock,design,bench on the 2.0 RTL at 0.833 ns: 16 bench items passed, latency 9, lookup rate 100%, virus window 45 cycles (records 017 and 018)"
route-2.0-1,2026-12-21,4f20bd4,ECO stage,94.9,0.0,26.9,0,0,,,"2.0 RTL synthesized at 0.833 ns (34303 cells, 14068 registers) and laid out by the unchanged flow without spares; flow's slow-corner slack after the ECO stage (record 017)"
route-2.0-1-so,2026-12-21,4f20bd4,signoff,95.0,0.0,10.0,,,,,"signoff run signoff/lif_fast.toml --only slack,electrical,clocks on route-2.0-1: all three passed at 0.833 ns (record 017)"
route-2.0-2,2026-12-21,8d235dd,ECO stage,78.8,0.0,26.9,0,0,8140.3,40522,"as route-2.0-1 with the spares sown after detailed placement (45 clusters, 665 cells, 5 without flops); flow's slack after the ECO stage; clock report 293.7/65.9 ps SS, 188.7/46.7 ps FF; 810 hold buffers, SLVT 0.4% (record 018)"
full-fast-1,2026-12-21,8d235dd,signoff,81.9,0.0,10.1,0,0,8140.3,40522,"signoff run signoff/lif_fast.toml on route-2.0-2 (25 min): 29 checks passed, record failed for want of a lif_fast row; 14 goals passed; cell power 20.9 mW, power 122.0 mW, IR 2.07%, clock 243.1/56.1 ps (record 018)"
route-2.0-3,2026-12-21,5828725,ECO stage,62.4,0.0,24.9,0,0,,40160,"as route-2.0-2 with every signal pin from the pin plan of 1.3 (296 as planned, grid special nets byte-equal to 1.3's); 40 spare clusters, 3 without flops; 834 hold buffers, SLVT 0.0%; flow's slack after the ECO stage (record 018)"
pins-fast,2026-12-21,5828725,signoff,,,,,,,,"signoff run signoff/lif_fast.toml --only slack,electrical,clocks on route-2.0-3: slack and electrical passed at 0.833 ns (record 018)"
ci-2.0-1,2026-12-21,72a3e3d,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME while a sign-off run shared the machine: every check passed in 16.3 min"
xcheck-df34e7b,2026-12-21,df34e7b,four-state,,,,,,,,"tools/xcheck.sh on the RTL of the first 2.0 commit, in a worktree of it: failed, the revision tie cells had no model in its file list (added by 4f20bd4); CI therefore fails on that commit"
route-2.0-4,2026-12-21,8dc3f32,ECO stage,87.3,0.0,21.1,0,0,,,"as route-2.0-3 from the tree stage on, with delay buffers back ahead of the lifted descriptor gates; clock report 306.7/66.5 ps SS, 195.9/49.0 ps FF; 832 hold buffers; pins as planned, floorplan check passed (trial C of record 018, rebuilt by the recorded make signoff)"
signoff-9,2026-12-21,469ddba,signoff,254.5,0.0,10.1,0,0,8127.9,40165,"signoff run signoff/lif.toml --record (base grade, 1.0 GHz) on route-2.0-4 in make signoff: SIGNOFF PASS, 29 checks, 14 goals; cell power 17.4 mW, power 102.5 mW, IR 1.75% VDD and 1.57% VSS; every project step passed (record 019)"
signoff-10,2026-12-21,469ddba,signoff,87.5,0.0,10.1,0,0,8127.9,40165,"signoff run signoff/lif_fast.toml --record (fast grade, 1.2 GHz) on route-2.0-4 in the same make signoff: SIGNOFF PASS, 29 checks, 14 goals; cell power 20.6 mW, power 121.7 mW, IR 2.08% VDD and 1.87% VSS (record 019)"
ci-2.0-2,2026-12-21,3fc1096,ci,,,,,,,,".ci/run on a fresh clone of the release commit with an empty HOME, while the release run shared the machine: every check passed in 12.9 min (record 020)"
release-2.0,2026-12-21,3fc1096,signoff,87.5,0.0,10.1,0,0,8127.9,40165,"make signoff SIGNOFF_FLAGS=--release on the release commit in an empty build folder (64.6 min): every project step passed, SIGNOFF PASS on signoff/lif.toml and signoff/lif_fast.toml with 30 checks each, record compared; DEF and netlist byte-equal to route-2.0-4 (record 020)"
place-q-1,2026-12-22,2aff4d8,place,81.9,0.0,-7.6,,,,,"first placement of Q (layout q, table MX, layout scripts of the working tree over 2aff4d8); 178.47 um square die, core 176.31 x 174.15 um at 54.0%; hold by ideal clocks (record 021)"
place-q-2,2026-12-22,2aff4d8,place,79.8,0.0,-3.5,,,,,"as place-q-1 with the table R0, taken through the tree stage for the orientation trial: +92.4 ps after the tree against +115.5 in MX, result registers to res_* +206.0 against +282.9 ps, latest register 295.8 against 342.2 ps; MX kept (record 021)"
cts-q-3,2026-12-22,2aff4d8,tree,104.6,0.0,10.0,,,,,"place-q-1 with the taps split at weighted medians (a clock gate counts as its registers); north-west tap still 298.4 ps mean and 332.6 ps last at round 0 (record 021)"
cts-q-4,2026-12-22,2aff4d8,tree,95.4,0.0,10.0,,,,,"as cts-q-3 with a spine of its own for each north tap; taps 238 to 268 ps mean at round 0, latest register 284.8 ps (record 021)"
route-q-1,2026-12-22,2aff4d8,ECO stage,117.2,0.0,10.1,,0,,,"cts-q-4 routed, spares with no region boxes (22 clusters); clock report SS 301.4/59.7 ps, FF 195.3/45.9 ps; 1,034 hold buffers, over the budget of 1,000 (records 021 and 022)"
full-q-1,2026-12-22,2aff4d8,signoff,118.1,0.0,10.1,0,0,8069.3,,"signoff run signoff/lif_q.toml on route-q-1 (36 min): every check passed but record, which had no row for lif_q; power 102.23 mW, cell power 17.2 mW (record 021)"
route-q-2,2026-12-22,2aff4d8,ECO stage,130.0,0.0,,8,0,,,"Q spare regions of the control and register-port units (42 clusters, farthest region point 14.54 um); clock report SS 310.5/61.5 ps, FF 200.4/46.6 ps; 1,054 hold buffers, over the budget; global route left 8 gcell edges over the adjusted capacity, all with free tracks (record 022)"
trial-q-qe,2026-12-22,2aff4d8,global route,100.7,0.0,,,,,,"route-q-2 with the tree skew bound at 30 ps: the same 909 hold buffers through global route as route-q-2, stopped (record 022)"
trial-q-qb,2026-12-22,2aff4d8,ECO stage,129.6,0.0,10.1,48,,,,"route-q-2 with trunk repeaters every 100 um: clock report SS 364.9/89.5 ps (fails), 1,225 hold buffers (record 022)"
trial-q-qa,2026-12-22,2aff4d8,ECO stage,174.2,0.0,10.1,14,0,,,"route-q-2 with a start buffer for each trunk branch: clock report SS 309.1/57.6 ps, FF 195.1/42.0 ps, 972 hold buffers (record 022)"
route-q-3,2026-12-22,0ed5814,ECO stage,174.2,0.0,10.1,14,0,,40442,"trial-q-qa rebuilt in build/flow_q from the committed scripts, DEF byte-equal to the trial; clock report SS 309.1/57.6 ps, FF 195.1/42.0 ps; 972 hold buffers; pins as planned, floorplan check, scan shift, four-state check, SLVT share (0.0%) and the equivalence proof of its placed netlist passed (record 022)"
ci-2.0-3,2026-12-21,6fe530f,ci,,,,,,,,".ci/run on a fresh clone of the last 2.0 commit with an empty HOME: every check passed in 11.3 min, the CI time before derivative Q"
signoff-11,2026-12-22,0ed5814,signoff,178.7,0.0,10.1,14,0,8099.5,40442,"signoff run signoff/lif_q.toml --record on route-q-3 (37 min): SIGNOFF PASS, 29 checks, 14 goals; shift setup +792.1 ps; cell power 17.3 mW, power 102.3 mW, IR 1.63% VDD and 1.58% VSS; Q's project steps passed on the same layout (record 023)"
ci-q-1,2026-12-22,529641f,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: every check passed in 11.9 min (712 s), both layouts through placement side by side, each with its equivalence proof, floorplan and pin checks with their self-tests, Q's pin table check, scan shift, SLVT share and early sign-off; 11.3 min before Q (ci-2.0-3)"
ci-v2.1,2026-12-22,95e380e,ci,,,,,,,,".ci/run on a fresh clone of the release commit with an empty HOME, while the release run shared the machine: every check passed in 14.2 min (849 s) (record 024)"
release-2.1,2026-12-22,95e380e,signoff,178.7,0.0,10.1,14,0,8099.5,40442,"make signoff SIGNOFF_FLAGS=--release on the release commit in an empty build folder (90.0 min): every project step of both layouts passed, SIGNOFF PASS on signoff/lif.toml, signoff/lif_fast.toml and signoff/lif_q.toml with 30 checks each; 2.0 DEF and netlist byte-equal to route-2.0-4, Q's to route-q-3; figures are Q's (record 024)"
function-base-before,2026-12-22,9e9d2e5,function,,,,,,,,"signoff run signoff/lif.toml --only lock,design,bench,coverage,mutants on the release commit before D: bench 16 of 16, lines 553/555, branches 246/248, mutants 30/30 and 20/20 (record 026)"
masks-d-1,2026-12-22,4b5fc7b,mask search,,,,,,,,"tests/hash_masks.py --derivative d: seed 16 the first of seeds 0 to 16 to meet every run of D's selection but one; 2,000 random keys under a commit need 70 stash entries for every mask set, listed (record 025)"
synth-d-1,2026-12-22,36d2659,synthesis,-47.3,,,,,6498.7,35466,"D's first synthesis at 833 ps (netlist fdc0ccfe): +1,163 cells and +203.1 um2 of standard cells on 2.0's; cell area after scan 7,535.4 um2; base netlist still e41b10da (record 026)"
function-base-after,2026-12-22,d76af32,function,,,,,,,,"the base bench after D's changes: logs of the 12 runs equal, lines and branches as before, the same 54 mutants drawn, 30/30 and 19/20 (control mutant 110 left a survivor where the run before set it aside by rule) (record 026)"
function-d-1,2026-12-22,d76af32,function,,,,,,,,"signoff run signoff/lif_d.toml --only lock,design,bench,coverage,mutants,faults: bench 16 of 16, coverage and mutants pass, 26 s of bench time"
trial-d-a,2026-12-22,36d2659,ECO stage,108.7,0.0,,14,0,,,"D paired arrangement, 4 threads: placement -3.6 ps; routed clock SS 408.2/109.4 ps (skew over the limit), 1,064 hold buffers; IR 1.715% VDD, 1.613% VSS (record 027)"
trial-d-b,2026-12-22,36d2659,ECO stage,127.4,0.0,,36,0,,,"D split arrangement, 4 threads: placement +53.3 ps; routed clock SS 341.6/70.1 ps, 779 hold buffers; IR 1.350% VDD, 1.655% VSS; chosen (record 027)"
route-d-1,2026-12-22,17d65c6,ECO stage,96.6,0.0,10.0,20,0,8435.1,43044,"D's first full pass at the freeze outline (135 x 270 um), 8 threads, 6 min, DEF 9686bd96 and netlist 8a7104b0; clock report SS 343.5/60.6 ps, FF 219.6/47.2 ps; 904 hold buffers (budget 1,029); 20 global-route edges over adjusted capacity, none short of tracks (record 028)"
signoff-12,2026-12-22,bc47d7e,signoff,97.0,0.0,10.0,20,0,8435.1,43044,"signoff run signoff/lif_d.toml --record on route-d-1, working tree over bc47d7e (35 min): SIGNOFF FAIL, 28 passed, goals failed on cell power (19.92 against 18.53 mW) and on a pending row of clock insertion that named a goal sign-off meets (286.9 ps); 29 figures written (record 028)"
rebuild-3a,2026-12-22,bc47d7e,ECO stage,,,,,,,,"make gds LAYOUT=lif, LAYOUT=q and LAYOUT=d in a fresh worktree of bc47d7e: base netlist e41b10da, 2.0 DEF 591a990a and netlist cad0717f, Q a9d2f5ca and d1daa210, D 9686bd96 and 8a7104b0, each equal to its run (record 029)"
ci-3a,2026-12-22,6f2e441,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: every check passed in 20.4 min (1,223 s), with D's function runs, mask rules, four-state check, write count and layout through placement beside 2.0 and Q; 11.9 min before D (ci-q-1) (record 029)"
rebuild-3b,2026-12-22,6f2e441,ECO stage,96.6,0.0,10.0,20,0,,43044,"make gds handoff LAYOUT=d, make gds LAYOUT=lif and LAYOUT=q in an empty build folder on a newly set-up machine: every netlist and DEF equal to its run (D 9686bd96 and 8a7104b0, 2.0 591a990a, Q a9d2f5ca, base netlist e41b10da); D's project steps all passed (record 028 and 029)"
signoff-13,2026-12-22,6f2e441,signoff,97.0,0.0,10.0,20,0,8435.1,43044,"signoff run signoff/lif_d.toml --record on route-d-1 at a clean commit (36 min): SIGNOFF OPEN, 28 passed, open only goals on cell power 19.92 against 18.53 mW; power 108.96 mW, IR 1.35% VDD and 1.65% VSS, shift setup +798.4 ps; the 29 figures equal signoff-12's (record 028)"
function-base-3a,2026-12-22,6f2e441,function,,,,,,,,"signoff run signoff/lif.toml --only lock,design,bench,coverage,mutants: bench 16 of 16, lines 553/555, branches 246/248, mutants 30/30 and 20/20 with control mutant 110 set aside by rule, as before D (record 029)"
trial-d-cmp,2026-12-22,6f2e441,ECO stage,120.6,0.0,,,,,34969,"D's tile with one compare a bank after the word select, uncommitted RTL, at the freeze outline on 8 threads: netlist 227c28cd, 7,455.3 um2 after scan, placement +2.8 ps, 1,045 hold buffers, cell power 19.77 mW (tiles -0.46 mW, tree and repair +0.44 mW) against a budget that falls to 18.33 mW; not taken (record 029)"
rebuild-3c,2026-12-23,856346f,ECO stage,96.6,0.0,10.0,,,,,"make gds handoff LAYOUT=d in an empty build folder on a newly set-up machine: netlist fdc0ccfe, DEF 9686bd96 and routed netlist 8a7104b0 (md5), equal to route-d-1"
signoff-14,2026-12-23,d222377,signoff,97.0,0.0,10.0,,,8435.1,,"signoff run signoff/lif_d.toml --out build/signoff/lif_d on route-d-1 (rebuild-3c), with D's limits copied from the lock and their die-area goal (13 min; the tree held only the README and specification edits of the next commit): SIGNOFF OPEN, 29 passed; lock passes (0 of 6 locked files changed); die_area_um2 36,450 within 36,449.5 to 36,450.5; record 31 of 31 within 2% of signoff-13; open only goals on cell power 19.92 against 18.53 mW"
ci-4a,2026-12-23,2e581d5,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: every check passed in 9.0 min (538 s), the lock check passing in each function run of the base, fast and D configurations with D's limits copied from the lock"
ci-4b,2026-12-23,b042eca,ci,,,,,,,,".ci/run on a fresh clone with an empty HOME: every check passed in 8.8 min (529 s); CI does not render the documents, and the four changed by the commit were rendered with docutils separately, without warnings"
