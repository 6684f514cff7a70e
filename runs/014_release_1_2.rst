===================
014 Release run 1.2
===================

.. sectnum::

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on commit
e894318, tagged ``v1.2``, on 2026-12-21, in a worktree of that commit
with an empty build folder. It rebuilt 1.1 from the committed files,
checked the start against the 1.1 release by md5 sum, ran the project's
checks and the whole sign-off of ``signoff/lif.toml`` on it, then applied
the ECO from ``eco/`` and ran the ECO's checks and the whole sign-off of
``signoff/lif_eco.toml`` on the ECO layout, both with the release bars.
It took 65 minutes. The ECO's DEF, routed netlist and resynthesized
netlist came out byte-equal to those of eco-1. CI (``.ci/run``) passed on
a fresh clone of the same commit with an empty HOME in 18.6 minutes,
while the release run shared the machine.

Result
======

The summary of ``make signoff`` was:

::

  layout               PASS
  start-check          PASS
  clock-report         PASS
  scan-shift           PASS
  xcheck               PASS
  vt-share             PASS
  floorplan            PASS
  virus-writes         PASS
  signoff              PASS
  ir-map-vdd           PASS
  ir-map-vss           PASS
  eco-layout           PASS
  eco-equivalence      PASS
  eco-clock-report     PASS
  eco-scan-shift       PASS
  eco-xcheck           PASS
  eco-vt-share         PASS
  eco-hold-budget      PASS
  eco-virus-writes     PASS
  eco-signoff          PASS
  eco-ir-map-vdd       PASS
  eco-ir-map-vss       PASS
  SIGNOFF PASS lif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lif_eco: 31 passed; not applicable: antenna, rebuilt, levels
  make signoff: every step passed

The sign-off command's own lines for the ECO configuration, in the order
in which its checks ended, with the time left out:

::

  PASS  lock         1 of 1 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    7 of 7 items passed
  PASS  macros       15 of 15 items passed
  PASS  design       14 of 14 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  frozen       6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      5 of 5 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        14 of 14 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       21 of 21 items passed

The record check found every main figure of both configurations within 2%
of ``runs/signoff.csv`` (signoff-6 for 1.1, signoff-7 for 1.2), and the
fault of the clear priority failed the miss run in its copy, as it must.
The project's steps on the ECO layout gave the figures of signoff-7: clock
insertion and skew 290.7 and 62.2 ps at SS and 185.2 and 44.6 ps at FF
with 13,993 sinks, 672 hold buffers of the budget of 1,000, SLVT 0.0% of
40,085 cells, and IR drop 1.745% on ``VDD`` and 1.567% on ``VSS``.

Not checked
===========

As in 1.1, the macros' timing, power and IR figures rest on their
single-corner views and are estimates, the kit has no LVS deck beyond the
tracing of the GDS to the cells' pins, and ``scan_en`` is held constant
and not timed. The routed ECO netlist has no proof from the equivalence
checker (run record 013).
