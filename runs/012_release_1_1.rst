===================
012 Release run 1.1
===================

.. sectnum::

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on commit
addbabf, tagged ``v1.1``, on 2026-12-21, in an empty build folder. It
rebuilt every stage from the committed files, found route-9 unchanged,
and ran the project's checks on the routed design, the whole sign-off
command with its release bars and the IR maps. It took 31 minutes. CI
(``.ci/run``) passed on a fresh clone of the same tag with an empty HOME
in 11.8 minutes, while the release run shared the machine.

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

  PASS  lock         3 of 3 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        42 of 42 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS lif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff-6, which the record check compared
within 2%: setup +78.9 ps at SS, hold +10.1 ps at FF in both modes, IR
drop 1.74% on VDD and 1.57% on VSS at 102.0 mW, of which the cells take
16.9 mW, 39,047 placed cells and 7,939.4 um2 of cell area. The project's
clock report gave 290.7 ps of insertion and 62.2 ps of skew at SS, and
185.2 ps and 44.6 ps at FF.

Release 1.0 from its tag
========================

Release 1.0 was built again from tag ``v1.0`` on the same day, in a
worktree of its own and an empty build folder, by ``make signoff``
(v1.0-rebuild, 31 minutes). It rebuilt route-8 unchanged and ended in
SIGNOFF PASS with 29 checks, the record check against 1.0's own figures
among them, and every project step passed: setup +110.8 ps, hold +9.3 ps,
105.3 mW and 8,501.6 um2, as in release-1.0.

Not checked
===========

Five checks had nothing to judge. The configuration freezes nothing and
lists no committed view to rebuild or planted fault, the kit has no
antenna rules, and the block holds no hardened partition. The kit has no
LVS deck, so the LVS check traced metal and vias to the cell pins without
extracting devices, and the DRC deck ran on 68 of the die's 338 windows.
Timing through the macros, macro power and the IR
drop rest on the macros' single-corner views and estimated power, and are
estimates.
