===================
010 Release run 1.0
===================

.. sectnum::

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on commit
55be34d, tagged ``v1.0``, on 2026-12-20. It rebuilt every stage from the
committed files, found route-8 unchanged, and ran the project's checks on
the routed design, the whole sign-off command with its release bars and
the IR maps. It took 26 minutes.

Result
======

The summary of ``make signoff`` was:

::

  layout           PASS
  clock-report     PASS
  scan-shift       PASS
  xcheck           PASS
  vt-share         PASS
  floorplan        PASS
  virus-writes     PASS
  signoff          PASS
  ir-map-vdd       PASS
  ir-map-vss       PASS
  make signoff: every step passed

The sign-off command's own lines, in the order in which its checks ended,
with the time left out:

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS lif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff-4, which the record check compared
within 2%: setup +110.8 ps at SS, hold +9.3 ps at FF, IR drop 1.77% on VDD
and 1.79% on VSS at 105.3 mW, 41,269 placed cells and 8,501.6 um2 of cell
area. The project's clock report gave 308.6 ps of insertion and 53.8 ps of
skew at SS, and 197.7 ps and 44.1 ps at FF.

Not checked
===========

Five checks had nothing to judge. The configuration freezes nothing and
lists no committed view to rebuild or planted fault, the kit has no
antenna rules, and the block holds no hardened partition. The kit has no
LVS deck, so the LVS check traced metal and vias to the cell pins without
extracting devices, and the DRC deck ran on 68 of the die's 338 windows.
Timing through the macros, macro power and the IR drop rest on the
macros' single-corner views and estimated power, and are estimates.
