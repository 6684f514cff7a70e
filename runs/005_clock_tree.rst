==========================================
005 Clock tree: trunk, taps and macro feeds
==========================================

.. sectnum::

This record holds the clock tree of ``clk`` from its first routed run
(route-2) to the runs that met the specification's insertion delay and
skew (route-3 and route-4). Both were made by ``make gds`` on 2026-12-20 over commit 10cbbbf
with the layout scripts in the working tree, from the same netlist, and
measured by ``make clock-report`` on the ECO's database with its extracted
parasitics.

Structure
=========

The trunk splits at a root buffer beside the clock pin. The east branch
runs along the south edge on M6 and the north spine runs up on M7. Each
branch feeds two taps, one at the mean place of the sinks of each region:
south-west and south-east of the table's south edge (split at the bank
column's east edge), and middle and north above it (split halfway up the
bank column). Trunk nets have double width and spacing. The 187 clock
gates are sized up to ``ICGx5`` in LVT, which took about 25 ps off the
trees behind them at placement. Those trees are built first, then the
trees below the taps, which then see each gate's own delay as insertion
delay. Early taps get delay buffers ahead of them until every tap's mean
arrival is within 12 ps of the latest.

The macros' clock pins are taken off the clock before the tree and each
macro gets its own buffer after it, fed from the register tree. The bank
macros' buffers stand in the rows between tiles, at the nearer mouth of
the tile channel, and the stage fails if any clock buffer stands in a
tile channel.

Cause
=====

In route-2 the slow corner missed both limits by a few picoseconds, both
at one bank macro:

::

  FAIL slow insertion 365.4 ps over 350.0 ps at u_lookup/g_bank[3].u_tile/g_macro[0].u_bank/u_macro/rclk
  FAIL slow skew 81.3 ps over 80.0 ps, u_lookup/u_stash/write_q$_SDFF_PP0_/CLK to u_lookup/g_bank[3].u_tile/g_macro[0].u_bank/u_macro/rclk

Each macro clock pin loads 25 fF. The macro's ``BUFx6f`` took 62 ps to
drive its two pins, and it hung on the input of the nearest leaf buffer,
which in the middle tap's tree lay four levels down, so the macro came
last. The registers alone spread from 284 to 355 ps. The north spine also
had one repeater more than it needed, because the run from the root to
the middle tap's junction was longer than the 130 um stage.

Fix
===

The macro buffer became ``BUFx12f``. After it is placed, the stage times
the buffer's own delay and moves its input along the chain of nets from
the tap down to that leaf, to the net whose arrival plus that delay comes
nearest the registers' mean arrival. The trunk stage became 160 um, which
removed the repeater on the spine, and the tap delay buffers then evened
out the east branch.

The figures before and after are given in the next table, as late
arrivals with the constraints' 5% derate.

=============================== ============ ============ ============ ============
Figure                          route-2 SS   route-3 SS   route-2 FF   route-3 FF
=============================== ============ ============ ============ ============
Insertion, any sink             365.4 ps     334.1 ps     228.7 ps     214.9 ps
Skew over every sink            81.3 ps      68.1 ps      57.9 ps      49.1 ps
Earliest register               284.0 ps     266.0 ps     not read     165.8 ps
Macros, latest                  365.4 ps     326.1 ps     not read     203.6 ps
Setup WNS after the ECO         +135.8 ps    +63.2 ps
Hold WNS after the ECO (FF)     +13.7 ps     +11.2 ps
=============================== ============ ============ ============ ============

The longest branch of route-3 at SS runs through the middle tap to a
readback register of bank 2, as the next table gives by segment.

=============================== ============ ============
Segment                         Delay        Budget
=============================== ============ ============
Trunk, pin to the tap's output  115.6 ps     150 ps
Tree, tap to the clock gate     144.6 ps     120 ps
Clock gate and leaf             73.9 ps      60 ps
Total                           334.1 ps     350 ps
=============================== ============ ============

Late clock gates
================

The later runs were made the same way over commits e10c6ef (route-3b and
route-3c) and 9faacee (route-4), each from the netlist of its own time.
With port buffers added (route-3b) the same tree reached 348.6 ps at SS,
2 ps under the limit. The latest registers were again behind the readback
gate of a bank, whose 48 registers spread over most of the bank column:
that gate and its leaf took 119.8 ps against a budget of 60 ps.

The stage now moves the clock input of such a gate up its tap's tree,
along the chain of nets from the tap, as far as needed for its last
register to come within a threshold of the mean arrival. At a threshold
of 15 ps (route-3c) 52 gates moved, their load piled onto the upper nets,
and both limits were missed (362.9 ps, 98.6 ps). At 25 ps (route-4) three
gates moved, the readback gate of bank 1 and the data gates of two
sideband stages, and the tree met both limits with room.

The figures of the three runs are given in the next table.

=============================== ============ ============ ============
Figure                          route-3b     route-3c     route-4
=============================== ============ ============ ============
Gates moved up                  0            52           3
Insertion, SS                   348.6 ps     362.9 ps     334.2 ps
Skew, SS                        62.5 ps      98.6 ps      49.1 ps
Insertion, FF                   223.5 ps     229.0 ps     213.6 ps
Skew, FF                        51.2 ps      65.2 ps      41.8 ps
Setup WNS after the ECO         +72.4 ps     +71.4 ps     +85.5 ps
Hold WNS after the ECO (FF)     +11.2 ps     +13.7 ps     +13.1 ps
=============================== ============ ============ ============

The longest branch of route-4 at SS runs through the north spine to a
register of bank 1, as the next table gives by segment.

=============================== ============ ============
Segment                         Delay        Budget
=============================== ============ ============
Trunk, pin to the tap's output  144.3 ps     150 ps
Tree, tap to the clock gate     112.8 ps     120 ps
Clock gate and leaf             77.1 ps      60 ps
Total                           334.2 ps     350 ps
=============================== ============ ============

Open points
===========

The gate and leaf of the longest branch are 17 ps over their budget,
which the trunk and tree absorb. The gate threshold was judged on
placement estimates, which put the readback gate 26 ps late where the
routed design shows 48 ps, so the choice of gates is only as good as that
estimate. Setup slack moved between +63 and +136 ps over these runs with
the placement of the engine, its worst path in each.

Not checked
===========

The arrivals rest on the macros' typical-only clock-pin views and are
estimates there. The trials at placement that led to this structure (one
tree over every net, repeaters every 50 um, ``ICGx1`` gates) were judged
on placement estimates only and are not kept.
