===============================
019 Sign-off of 2.0, two grades
===============================

.. sectnum::

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 469ddba from 20:13
to 21:21 on 2026-12-21. It rebuilt route-2.0-4 from synthesis to the GDS
and hand-off views, ran the project's own steps, and then signed the one
layout off with ``signoff/lif.toml`` (base grade, run signoff-9) and
``signoff/lif_fast.toml`` (fast grade, run signoff-10), each with
``--record``, which wrote their figures to ``runs/signoff.csv``. A first
start of the same run on route-2.0-3 was stopped after its clock report
failed (record 018).

Result
======

Every step passed. The summary ended:

::

  signoff              PASS  build/signoff/steps/signoff.log
  ir-map-vdd           PASS  build/signoff/steps/ir-map-vdd.log
  ir-map-vss           PASS  build/signoff/steps/ir-map-vss.log
  fast-signoff         PASS  build/signoff/steps/fast-signoff.log
  fast-ir-map-vdd      PASS  build/signoff/steps/fast-ir-map-vdd.log
  fast-ir-map-vss      PASS  build/signoff/steps/fast-ir-map-vss.log
  SIGNOFF PASS lif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS lif_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  make signoff: every step passed

The project's steps gave: clock report at SS 306.7 ps insertion and
66.5 ps skew, at FF 195.9 and 49.0 ps; scan shift through all eight
chains; four-state check with no unknown control output (4,071 samples);
SLVT 0.5% of 40,165 cells; floorplan check passed; 296 signal pins as
planned; 832 hold buffers; virus write count passed at 1.0 and 0.833 ns.

Figures
=======

The main figures of the two sign-off runs are given in the next table.

================================ ==================== ====================
Figure                           signoff-10, fast     signoff-9, base
================================ ==================== ====================
Period of ``clk``                0.833 ns             1.000 ns
Setup at SS, func and shift      +87.5 and +539.1 ps  +254.5 and +706.1 ps
Setup at FF, func                +248.9 ps            +415.9 ps
Hold at FF, func and shift       +10.1 and +10.1 ps   +10.1 and +10.1 ps
Clock latency and skew, sign-off 240.4 and 60.8 ps    240.4 and 60.8 ps
Cell power at virus load         20.6 mW              17.4 mW
Power with the macros            121.7 mW             102.5 mW
IR drop, VDD and VSS             2.08% and 1.87%      1.75% and 1.57%
Cell area, spares included       8,127.9 um2          8,127.9 um2
Coverage, lines and branches     99.6% and 99.2%      99.6% and 99.2%
Mutants, all and control         100% and 100%        100% and 100%
Goals                            14 of 14             14 of 14
================================ ==================== ====================

The goals of each configuration hold its grade's budgets (setup +15 or
+50 ps, hold +9 ps, clock 340 and 72 ps, cell power 21.6 or 18.0 mW, cell
area 8,300 um2, latency 9 cycles). The mutant check set three mutants
aside by rule, without proof, and drew others in their place, among them
the SRD mutant that survived in 1.2 and 1.3. The faults of 1.2 and 1.3
each failed the miss run. The closest budgets are the fast grade's cell
power, 3% under its 21.6 mW, and the hold margin, 1.1 ps over the 9 ps
goal. Timing through the macros, macro power and IR drop rest on the
typical-only macro views and the specification's power estimates, so
they are estimates.
