==========================================
028 D: first full pass
==========================================

.. sectnum::

D's first full pass (route-d-1) was laid out with ``make gds handoff
LAYOUT=d`` from D's first netlist (fdc0ccfe, record 026) in the split
arrangement (record 027), at the outline that this netlist gives (135.00 x
270.00 um), on 8 threads. It was built first with the flow of commit
17d65c6, then again in a fresh worktree of commit bc47d7e, and a third
time on 2026-12-22 at commit 6f2e441 in an empty build folder on a newly
set-up machine. All three gave the same ``8_eco.def`` (md5 9686bd96) and
``8_eco.v`` (8a7104b0).

Stages
======

The next table gives each stage's time on 8 threads and the flow's own
slack at SS after it (the last row at FF too), from the run at commit
6f2e441. Scan, spares and the tree ran as in 2.0 and Q; the clock taps are
D's eight (record 027).

=================== ======== ================ ================ =================
Stage               Time     Setup WNS, SS    Hold WNS         Note
=================== ======== ================ ================ =================
Synthesis           1 min    --               --               35,466 cells
Floorplan           2 s      --               --               7,535.4 um2 after
                                                               scan
Scan                2 s      --               --               8 chains
Placement           33 s     +53.3 ps         -5.6 ps (SS)     before hold repair
Clock tree          69 s     +70.5 ps         +28.6 ps (SS)
Global route        27 s     +58.8 ps         +32.2 ps (SS)    20 edges over
                                                               adjusted capacity
Detailed route      31 s     +84.3 ps         +22.0 ps (SS)    0 violations
ECO stage           36 s     +96.6 ps         +10.0 ps (FF)    904 hold buffers
=================== ======== ================ ================ =================

Placement came within 5% of the period (+53.3 ps of 1,000 ps), so no long
path called for a change of D's RTL before the pass. Global routing left
20 gcell edges over their adjusted capacity by one track each, none short
of tracks: 15 in one horizontal run at y 247.4 um (x 54.2 to 62.1 um),
below the register port's north pins, and five single edges in the west
half (``5_groute_congestion.rpt``). Detailed routing ended with no
violation. The flow's final timing of both modes at both corners was::

  base func  slow  max   WNS    96.6 ps, 0 failing of 30902 endpoints
  base func  fast  min   WNS    10.0 ps, 0 failing of 30818 endpoints
  base shift slow  max   WNS   798.3 ps, 0 failing of 30902 endpoints
  base shift fast  min   WNS    10.0 ps, 0 failing of 30818 endpoints

Sign-off
========

The whole sign-off ``signoff run signoff/lif_d.toml --record --out
build/signoff/lif_d`` was run twice on this layout. signoff-12, on the
working tree over commit bc47d7e, ended in SIGNOFF FAIL with 28 checks
passed: only ``goals`` failed, on the cell-power goal and on a pending row
of clock insertion that named a goal sign-off meets (its clock latency
figure is 286.9 ps at SS, skew 46.1 ps); that row was then moved to a
project row (``clock-insertion-d``). signoff-13, at commit 6f2e441 with a
clean working tree, took 36 minutes and ended::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  OPEN  goals        11 of 12 items passed
          fail cell_power_mw: 19.923 (at most 18.53) [open: D's first full pass: ...]
  PASS  faults       8 of 8 items passed
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  figures: ... die_area_um2=36450 core_area_um2=35293 cell_area_um2=8435.1
           power_mw=108.96 period_ns=1 setup_slack_ns=0.096951
           hold_slack_ns=0.010024 ... cell_power_mw=19.923
  SIGNOFF OPEN lif_d (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every check but ``goals`` passed, DRC, LVS, the bench, coverage, mutants
and D's eight faults among them. The 29 figures that signoff-13 wrote to
``runs/signoff.csv`` equal those of signoff-12. Sign-off's clock figure
at SS is 286.9 ps, its setup slack in shift mode +798.4 ps and its hold
slack at FF +10.0 ps in both modes.

Project steps
=============

Each project step that ``make signoff`` runs on D was run on the same
layout at commit 6f2e441, and each passed::

  CLOCK REPORT PASS slow: insertion 343.5 ps, skew 60.6 ps, 14165 sinks
  CLOCK REPORT PASS fast: insertion 219.6 ps, skew 47.2 ps, 14165 sinks
  SCAN PASS  (8 chains, every flop shifted through)
  XCHECK PASS  (3522 samples, 0 unknown, at 1.000 ns)
  PASS vt share: SLVT 0.0% of 43044 cells, limit 25.0%
  CHECK FLOORPLAN PASS  (and its self-test with D's seven bad cases)
  PIN PLAN PASS  (pin plan of D equals its pin table; self-test passed)
  HOLD BUDGET PASS: 904 hold buffers, budget 1029
  eq: EQUIVALENT  (placed netlist against D's RTL, scan_en held low)
  VIRUS WRITES PASS  (16 writes per bank macro per window)

The IR maps of signoff-13 (``scripts/ir_map.py`` on sign-off's voltage
files, as ``make signoff`` draws them) are ``doc/images/ir_vdd_d.png`` and
``doc/images/ir_vss_d.png``::

  PASS ir map: worst 1.351% at (7.3, 248.1) um over 414031 instances, limit 2.40%
  PASS ir map: worst 1.653% at (7.3, 96.0) um over 414031 instances, limit 2.40%

The worst point of VDD is the north-west bank macro and that of VSS the
member map, both at the west edge. Among the standard cells the drop is
highest in the logic channel between the two columns of bank tiles, where
the compares stand, and lowest in the south half.

Figures and misses
==================

=============================== ============= =====================
Figure                          Target of D   route-d-1, signoff-13
=============================== ============= =====================
Setup at SS, func and shift     +50 ps        +97.0 and +798.4 ps
Hold at FF, func and shift      +9 ps         +10.0 and +10.0 ps
Clock insertion at SS, FF       340 ps        343.5 and 219.6 ps
                                              (project report)
Clock skew at SS and FF         72 ps         60.6 and 47.2 ps
IR drop at virus power          2.4%          1.35% VDD, 1.65% VSS
Cell power at virus load        18.53 mW      19.92 mW
Power, macros included          --            108.96 mW
Hold buffers                    1,029         904
Cell area, spares included      8,544 um2     8,435.1 um2
SLVT share                      25%           0.0% of 43,044
Latency, lookup rate            9, 100%       9, 100%
=============================== ============= =====================

Two targets are missed, and both stand in ``tb/pending`` with their
figures. Cell power is 19.92 mW (clock 5.46, sequential 6.50,
combinational 7.96) against 18.53 mW; against Q's 17.33 mW the clock tree
of eight taps over the 270 um die adds 1.07 mW and the bank tiles' four
compares a bank 0.67 mW. The project's clock report gives 343.5 ps of
insertion at SS against the 340 ps target (limit 350 ps): the north spines
take 188 ps ahead of their taps. Sign-off's own clock figure (286.9 ps)
meets the goal, so sign-off lists only cell power. The function's miss of
capacity (2,000 random keys under a commit need more than 48 stash
entries) stands in ``tb/pending`` as ``capacity-d`` (record 025).

The four compares a bank are D's RTL: each macro's word is compared and
the registered selects pick a hit bit. Since the virus changes the key on
every lookup, the three compares of the macros that were not read toggle
with it. A tile that selects the word first and compares it once was
tried before the freeze and not taken (record 029).

Not checked
===========

Macro timing and power rest on the typical-only macro views and the
specification's estimates, so the IR figures are estimates. The kit has
no LVS deck: sign-off's LVS traced metal to the cells' pins and extracted
no device. ``scan_en`` is held constant by the constraints in both modes.
The equivalence proof covers the placed netlist, not the routed one. The
layout of the pass was made once on 8 threads; no second placement seed
was tried.
