==========================================
021 Q: floorplan, table trial, clock taps
==========================================

.. sectnum::

Derivative Q lays the 2.0 netlist (build/synth of commit 3fc1096's RTL,
synthesized at 833 ps) out again in a 178.47 um square die at 1.0 GHz.
This record covers the first placements of Q, the orientation trial of
the subinterface table, the clock taps and the first whole sign-off. Every
run took the layout scripts of the working tree over commit 2aff4d8 on
2026-12-22, on 8 threads.

Floorplan
=========

The macro plan follows the data flow from the south edge to the north edge
(specification, section `Derivative Q`). The table pair stands at the east
edge, flush with the north edge of the core, and the bank column of four
tiles stands west of it with tile 0 at the north. The member map stands
6.48 um above the south edge, east of the descriptor and scan pins. The
floorplan stage reported::

  Cell area after scan     7320.4 um2 (14058 scan flops)
  Macro area               9255.2 um2
  Fit at   7320 um2: core 176.31 x 174.15 um, free   18290 um2, fits
  Die 178.470 x 178.470 um, core 176.310 x 174.150 um

The first placement (place-q-1) left the table channel almost empty and
put the logic in the 95 um strip west of the column, the result stage
under the result pins at the north and the register block at the west
edge beside its pins. Setup at placement, with ideal clocks, was +81.9 ps.

Table orientation
=================

place-q-1 (MX: address and clock at the south end of each macro, read
data at the north end) and place-q-2 (R0) used the same settings but
``TABLE_ORIENT`` and were both taken through the tree stage with the first
tap plan (four taps at the median sink, one shared north spine). Each tree
stage's database was then read in a scratch session with the flow's two
corners, propagated clocks and placement parasitics, and measured at SS.
The session is not kept in the repository.

=================================== ============ ============ ========
Figure                              MX           R0           Better
=================================== ============ ============ ========
Read data to the row register       +627.0 ps    +622.5 ps    even
Result registers to ``res_*``       +282.9 ps    +206.0 ps    MX
Setup WNS after the tree            +115.5 ps    +92.4 ps     MX
Setup WNS at placement              +81.9 ps     +79.8 ps     even
Table clock pins, late arrival      296.3 ps     266.7 ps     R0
Latest register, late arrival       342.2 ps     295.8 ps     R0
=================================== ============ ============ ========

The latest register of the MX run was a stash register under the
north-west tap, and that of the R0 run a bank tile 0 register. The
placer had put the stash (1,513 um2) in the north-west quarter in the MX
run, at (18.5, 115.3) um, and in the south-west quarter in the R0 run, at
(21.5, 53.0) um. The table's own clock pins are hung on the register tree
30 ps ahead of the registers that launch into them, so their arrival
follows the balance target and not their distance from the clock pin. The
insertion difference therefore came from the stash's quarter, which the
table does not set, and the read data to the north pins was 77 ps better
in MX. MX was kept, and the clock plan was changed so that any quarter
can hold the stash.

Clock taps
==========

With the first tap plan the MX run's taps arrived as follows::

  round 0: clock_south_west_tap     mean arrival  240.4 ps, last  247.1 ps
  round 0: clock_south_east_tap     mean arrival  247.3 ps, last  260.6 ps
  round 0: clock_north_west_tap     mean arrival  298.2 ps, last  342.7 ps
  round 0: clock_north_east_tap     mean arrival  277.6 ps, last  288.6 ps

Two causes were found. The split counted a clock gate as one sink, so the
north-west quarter, which held the stash's gated entries, covered a wider
area than the others. And the shared north spine put a repeater and a
junction buffer ahead of the north-west tap. Counting a gate as the
registers it drives moved the split (cts-q-3) but left the north-west tap
at 298.4 ps mean and 332.6 ps last. Giving each north tap a spine of its
own from the clock pin's corner (cts-q-4) took the north-west tap off the
shared line::

  round 0: clock_south_west_tap     mean arrival  268.2 ps, last  279.7 ps
  round 0: clock_south_east_tap     mean arrival  260.1 ps, last  271.4 ps
  round 0: clock_north_west_tap     mean arrival  237.9 ps, last  253.4 ps
  round 0: clock_north_east_tap     mean arrival  266.8 ps, last  278.1 ps

In the scratch session the latest register of cts-q-4 arrived at 284.8
ps, against 342.2 ps with the first plan. Both changes are kept in
``flow/layout_q.tcl``.

=================================== ============ ============ ============
Figure, MX                          place-q-1    cts-q-3      cts-q-4
=================================== ============ ============ ============
Taps' mean arrivals, round 0 (ps)   240 to 298   251 to 298   238 to 268
Latest register, late arrival       342.2 ps     --           284.8 ps
Setup WNS after the tree            +115.5 ps    +104.6 ps    +95.4 ps
=================================== ============ ============ ============

First sign-off
==============

route-q-1 took cts-q-4 through routing and the ECO stage (DRC 0, setup
+117.2 ps and hold +10.1 ps at the flow's own extraction). Its spares
were sown with no region boxes, so only the 30 um rule over the core held.
The project's clock report gave 301.4 ps of insertion and 59.7 ps of skew
at SS, and 195.3 and 45.9 ps at FF. The whole sign-off of
``signoff/lif_q.toml`` on it (signoff-q-trial-1, 36 min) passed every
check but record, which had no row for ``lif_q`` yet::

  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       2 of 2 items passed, 247 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... die_area_um2=31852 core_area_um2=30704 cell_area_um2=8069.3
           power_mw=102.23 period_ns=1 setup_slack_ns=0.11812
           hold_slack_ns=0.01011 ... cell_power_mw=17.245

Spares
======

Q's region table was measured on route-q-1 (specification, section
`Regions of Q`). Sowing the spares for every unit of that table stopped in
the placement stage::

  the planned reach is not met after 100 added clusters, worst at (112.08, 85.16) um

The point lies in the channel of bank tile 2, which the tile's own cells
fill, and no free room lies within 15 um of it. The spare regions of Q
were then set to the control and register-port units of the table, as in
2.0, and route-q-2 sowed 42 clusters, five of them without flops, with
the farthest point of those regions 14.54 um from a cluster centre and
every point of the core outside the macros within 28.57 um.

Not checked
===========

The orientation figures rest on placement parasitics and the macros'
typical-only views, so they are estimates, and only one placement of each
orientation was made. Hold, routing and IR drop were not compared between
the orientations.
