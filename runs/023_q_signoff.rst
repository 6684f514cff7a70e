==========================================
023 Q: recorded sign-off
==========================================

.. sectnum::

The whole sign-off of derivative Q, ``signoff run signoff/lif_q.toml
--record`` (run signoff-11), was made on route-q-3 at commit 0ed5814 on
2026-12-22 and took 37 minutes. It ended::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        14 of 14 items passed
  PASS  faults       2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  figures: ... die_area_um2=31852 core_area_um2=30704 cell_area_um2=8099.5
           power_mw=102.31 period_ns=1 setup_slack_ns=0.17865
           hold_slack_ns=0.010119 ... cell_power_mw=17.33
  SIGNOFF PASS lif_q: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own steps were run on the same layout, each by the command
that ``make signoff`` uses for Q, and each passed::

  CLOCK REPORT PASS slow: insertion 309.1 ps, skew 57.6 ps, 13994 sinks
  CLOCK REPORT PASS fast: insertion 195.1 ps, skew 42.0 ps, 13994 sinks
  PASS vt share: SLVT 0.0% of 40442 cells, limit 25.0%
  CHECK FLOORPLAN PASS
  PIN PLAN PASS: 296 signal pins as planned
  pin plan of Q equals its pin table
  HOLD BUDGET PASS: 972 hold buffers, budget 1000
  PASS ir map: worst 1.634% at (71.3, 22.6) um over 393737 instances, limit 2.40%
  PASS ir map: worst 1.582% at (102.1, 118.1) um over 393737 instances, limit 2.40%

The scan shift through every chain of the routed netlist and the
four-state reset check at 1.0 ns (``tools/xcheck.sh --period 1.0``)
passed, and the equivalence proof of Q's placed netlist in ``build/eq_q``
ended EQUIVALENT with ``scan_en`` held low. The early sign-off of Q's
placement (``--early``, as CI runs it) passed lock, placement,
exceptions, constrained and sdc.

Figures
=======

The figures of Q are given in the next table beside those of 2.0's base
grade (signoff-9 on route-2.0-4), which has the same netlist, clocks and
budgets.

=============================== ============= ===================== =====================
Figure                          Target        2.0 base, signoff-9   Q, signoff-11
=============================== ============= ===================== =====================
Setup at SS, func and shift     +50 ps        +254.5 and +706.1 ps  +178.7 and +792.1 ps
Hold at FF, func and shift      +9 ps         +10.1 and +10.1 ps    +10.1 and +10.1 ps
Clock insertion at SS and FF    340 ps        306.7 and 195.9 ps    309.1 and 195.1 ps
Clock skew at SS and FF         72 ps         66.5 and 49.0 ps      57.6 and 42.0 ps
IR drop at virus power          2.4%          1.75% and 1.57%       1.63% and 1.58%
Cell power at virus load        18.0 mW       17.4 mW               17.3 mW
Power, macros included          --            102.5 mW              102.3 mW
Hold buffers                    1,000         832                   972
Cell area                       8,300 um2     8,127.9 um2           8,099.5 um2
SLVT share                      25%           0.5%                  0.0%
Die area                        31,851 to     31,661 um2            31,852 um2
                                31,852 um2
=============================== ============= ===================== =====================

Q's setup slack is smaller than 2.0's at the base grade because Q's
layout repairs toward 1,000 ps, while 2.0's was closed at 833 ps. Its
worst endpoints at SS are the stash's read-back and compare pointer
registers (+178.7 and +180.8 ps) and the enable of bank tile 0's forward
gate (+181.6 ps). Q's cell
power is at 96% of the budget, like 2.0's at the base grade.

IR drop
=======

The bumps of Q are a 4 x 4 array centred on the die, VDD and VSS in a
checkerboard, with 192 feed points a rail on the M9 straps under the pads
(specification, section Power grid of Q). The first whole sign-off of Q
(full-q-1, record 021) passed the IR check as well, and no hot spot
needed a fix, so the maps of both rails from signoff-11 are the only ones
(``doc/images/ir_vdd_q.png``, ``doc/images/ir_vss_q.png``).

Not checked
===========

Macro timing and power rest on the typical-only fakeram views and the
specification's estimates. The kit has no LVS deck, so the LVS check
traced metal to the cells' pins and extracted no device. ``scan_en`` is
held constant by the constraints in both modes, as in 2.0. The equivalence
proof covers the placed netlist; the routed netlist was not proved.
