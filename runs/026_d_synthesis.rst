==========================================
026 D: first synthesis, base kept
==========================================

.. sectnum::

D's RTL (commit 36d2659) was synthesized with ``make synth
SYNTH_DIR=build/synth_d SYNTH_DEFINES=LIF_DERIVATIVE_D=1 SYNTH_PERIOD=833``
on 2026-12-22, and the base configuration of the same sources with ``make
synth``. This record gives D's netlist against 2.0's and shows that the
base configuration is unchanged: its netlist, its testbench's logs,
coverage and mutants, and the layouts of 2.0 and Q.

D's netlist
===========

D is synthesized at 833 ps, the period of 2.0's netlist, so that the two
compare unit by unit, and the layout repairs toward 1,000 ps. The
netlist (md5 fdc0ccfe) is compared with 2.0's (e41b10da) in the next
table. Sign-off's size check counts 35,429 cells of the 100,000 planned.

============================== ============ ============ ============
Figure                         2.0          D            Change
============================== ============ ============ ============
Cells, macros included         34,303       35,466       +1,163
Registers                      14,068       14,231       +163
Clock gates                    203          235          +32
Macros                         11           19           +8
Standard-cell area             6,295.6 um2  6,498.7 um2  +203.1 um2
Cell area after scan           7,320.4 um2  7,535.4 um2  +215.0 um2
Worst slack, ideal clocks      -73.5 ps     -47.3 ps     stash in both
============================== ============ ============ ============

The plan expected about +1,500 cells and +250 um2. The change by unit is
given in the next table.

================= ======= =========== ==========================================
Unit              Cells   Area (um2)  Cause
================= ======= =========== ==========================================
Bank tiles        +785    +110.9      four compares a bank, the one-hot
                                      select, index bit 8, 32 macro clock
                                      gates
Control logic     +247    +52.3       8-bit place compares, write-enable
                                      decode, ``BANK_PAGE``
Engine registers  +137    +39.9       place bit 7 of 128 staged items, walker
                                      row bits, initialization of both macros
Stash             -3      -0.2        unchanged RTL
================= ======= =========== ==========================================

A first form of the tile selected the read word with a binary select
ahead of the compare, and its hit path missed 833 ps by 2.5 ps. The
registered one-hot select, low on a collision, lets every macro's word be
compared and picks the hit with one AND-OR level, and that path then had
+128 ps at 833 ps.

Base netlist
============

The base configuration was synthesized after the first structural change
of the RTL and again with D's masks in place. Both gave md5 e41b10da, the
netlist of release 2.1, so the define, the package sizes and D's generate
branches leave the base elaboration as it was.

Base testbench before and after
===============================

``signoff run signoff/lif.toml --only lock,design,bench,coverage,mutants``
ran on the release commit before any change and on the final RTL and
bench after D was added. The lock item failed in the run before, whose
checkout had no D limits beside it, and is not compared.

============================== ======================= =======================
Item                           Before                  After
============================== ======================= =======================
Bench runs                     12 of 12, BENCH PASS    12 of 12, logs equal
                                                       apart from simulator
                                                       timing lines
Coverage, lines                553 of 555              553 of 555, the same two
Coverage, branches             246 of 248              246 of 248, the same two
Mutants drawn                  54                      the same 54, same places
Mutants, all modules           30 of 30                30 of 30
Mutants, control logic         20 of 20                19 of 20
============================== ======================= =======================

The one difference is control mutant 110, the enable of the SRD data
register, which the testbench's notes list as changing no output. In the
run before, sign-off set it aside by rule and drew mutant 112 in its
place. In the run after, its analysis did not finish and it stayed a
survivor. The new bench on the unchanged release RTL gave the same
result on the loaded machine, so the difference comes from whether that
analysis finishes, not from the bench or the RTL. Mutant 15 hung rather
than failed and mutants 3 and 13 were caught by another run, all of which
count as caught. A first run after, made while the RTL was still being
edited, drew a few other mutants and is replaced by this one.

Layouts of 2.0 and Q
====================

With the flow of commit 7c38ac7 and D's layout scripts in the working
tree, ``make gds LAYOUT=lif`` and ``make gds LAYOUT=q`` on 8 threads
rebuilt both released layouts from the base netlist e41b10da, byte-equal
to their runs.

=================== ================================== ===========
File                md5                                Run
=================== ================================== ===========
2.0 ``8_eco.def``   591a990a0689664a39cf807c773bfacd   route-2.0-4
2.0 ``8_eco.v``     cad0717f69c6dc036e8df0eaa193343b   route-2.0-4
Q ``8_eco.def``     a9d2f5ca8e37ee6a3d1d1bdc6eeb7cb2   route-q-3
Q ``8_eco.v``       d1daa21007d040b576cd200a8a7a9fc7   route-q-3
=================== ================================== ===========
