==========================================
003 Subinterface table orientation
==========================================

.. sectnum::

This record compares the two orientations of the subinterface table at
placement: R0 (run place-2), where each macro has its address and clock
pins at the north end and its read data in the south, and MX (run
place-3), where they trade ends. Both runs placed the synth-1 netlist
(31,768 cells) with the same settings but ``TABLE_ORIENT``, by ``make
place`` on 2026-12-20 over commit d091410 with the layout scripts in the
working tree. Each took about 45 s on 8 threads.

Cause
=====

The clock enters at the south-west corner, and the table is the tallest
object of the floorplan. In R0 its clock pins lie 332 um of Manhattan
distance from the clock port, in MX 169 um. MX was expected to shorten
the clock tree and to lengthen the read-data path, perhaps to the point of
needing a transport stage. The trial measured both.

Method
======

Setup slack comes from each run's own report, with ideal clocks and
placement parasitics. The insertion delay comes from a trial tree built in
a scratch session on each placed database: ``clock_tree_synthesis`` with
a BUFx12 root, BUFx4 to BUFx12 RVT buffers and sink clustering, then
``report_clock_latency`` and ``report_checks`` with the constraints'
derates. That tree is not the planned one (split trunk, LVT or SLVT
buffers, M5 wire values), so only the difference between the two
orientations counts, not the absolute figure.

Result
======

The figures of the two runs are given in the next table. Slacks are at the
slow corner with the 5% derate and the 30 ps setup uncertainty.

================================= ============ ============ ===========
Figure                            R0           MX           Better
================================= ============ ============ ===========
Table clock pin, late arrival     366.4 ps     336.7 ps     MX
Largest insertion, any sink       372.6 ps     360.6 ps     MX
Latest sink                       bank tile 0  stash        
Clock skew, rise to rise          78.7 ps      70.7 ps      MX
Read data to row register         643.4 ps     613.7 ps     R0
Row register to result register   698.9 ps     698.7 ps     even
Merge pointer to table address    505.8 ps     628.4 ps     MX
Setup WNS of the run              +23.1 ps     +47.0 ps     MX
Setup TNS of the run              0 ps         0 ps         even
================================= ============ ============ ===========

::

  R0   293.89  372.55 latency   78.65 skew   (latest: u_lookup/g_bank[0].u_tile/forward_q)
  MX   289.86  360.60 latency   70.73 skew   (earliest: u_lookup/u_subif_table/u_table_low/u_macro/clk)

The read data keeps over 600 ps of slack in MX, because the row register
is placed beside the read-data pins and the path to the result register
has a full cycle of its own. No transport stage is needed in either
orientation. In both runs the placer put the subinterface address
registers at the south end of the table channel and the merge just
south-west of the table, so MX brings the address pins to them. The run WNS is set by the engine in both and moves by
placement noise, not by the table.

Decision
========

MX is adopted: ``table_orient`` defaults to MX, the east macro is placed MX
and the west one R180. R0 remains a setting for later trials. In MX the
table is no longer the latest sink of the tree, so the north end of the
bank column and the stash now bound the insertion delay.

Density by region
=================

The density of place-3 in each region of the floorplan is given in the
next table, as cell area over the area free of macros and halos. The map
in 5 um bins is committed beside the layout picture as ``lif_density.png``.

================= ========== =========== ========
Region            Free (um2) Cells (um2) Density
================= ========== =========== ========
Result stage      3,767      1,245       0.33
Engine            3,803      1,902       0.50
Ingress           2,084      1,140       0.55
Stash             3,008      1,541       0.51
Register port     2,436      1,038       0.43
Table channel     670        47          0.07
Tile 0 channel    134        67          0.50
Tile 1 channel    134        84          0.63
Tile 2 channel    134        78          0.58
Tile 3 channel    134        77          0.57
Whole core        17,373     7,395       0.43
================= ========== =========== ========

The placer did not follow the regions of the floorplan by unit. The
engine (3,257 um2 of cells, plus 1,170 um2 of control logic that synthesis
left at the level above it) spreads along the whole west side, and the
stash sits in the south-east below the table, next to the merge. No
region was given soft guidance: no region passes 0.63, global routing
ends without overflow and setup has 47 ps to spare. Holding the engine to
its planned region would put about 4,400 um2 of cells into 3,803 um2.

Not checked
===========

The insertion figures rest on a default tree and on the macros'
typical-only views, so they are estimates. Hold, routing and IR drop were
not compared. Both runs pass the floorplan check, and place-3 also passed
``signoff run --early`` on its DEF (lock, placement taps, exceptions,
constrained, sdc).
