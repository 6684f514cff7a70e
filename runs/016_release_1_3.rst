===================
016 Release run 1.3
===================

.. sectnum::

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on commit
bf4c28f, tagged ``v1.3``, on 2026-12-21, in a worktree of that commit
with an empty build folder. It rebuilt 1.1, checked it against its release
by md5 sum and signed it off with ``signoff/lif.toml``, applied the ECO of
1.2 and signed it off with ``signoff/lif_eco.toml``, then checked the 1.2
start by md5 sum, applied the metal-only change of 1.3 and ran its checks
and the whole sign-off of ``signoff/lif_13.toml``, each with the release
bars. It took 129 minutes, with CI on a fresh clone sharing the machine
for its first 25.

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
  metal-layout         PASS
  metal-equivalence    PASS
  metal-clock-report   PASS
  metal-scan-shift     PASS
  metal-xcheck         PASS
  metal-vt-share       PASS
  metal-hold-budget    PASS
  metal-mask-list      PASS
  metal-virus-writes   PASS
  metal-signoff        FAIL
  metal-ir-map-vdd     PASS
  metal-ir-map-vss     PASS

  SIGNOFF PASS lif: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lif_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF FAIL lif_13 (not signed off): 29 passed; failed: frozen; not
  applicable: lock, antenna, rebuilt, levels

The ``metal-layout`` step includes ``metal-start-check``, which found the
rebuilt 1.2 DEF and routed netlist equal to the 1.2 release's. Releases
1.1 and 1.2 passed every check with the release bars, as in their own
release runs. Release 1.3 passed 29 checks, among them equiv, rtl, slack,
ir, goals, faults and record, and failed the frozen check on its M1 item
alone::

  fail layer/M1: 23 changes: clknet_leaf_72_clock_middle_tap_net (VIA12
  new at 29.538 99.405), net8938 (VIA12 new at 32.157 97.551), ...

This is the item that ``signoff/pending`` lists as a fault of the command
(run record 015). The release bars admit no open item, so the run fails
on it, and release 1.3 is not signed off. Every other item of the frozen
check passed, with cells added, removed, resized and moved 0 and 27 nets
rerouted.

The lock check was not applicable in this worktree, which has no locked
specification beside it to compare with. It passed in signoff-8 and in
the function runs of the main checkout.

Rebuilds
========

The 1.3 DEF and routed netlist came out byte-equal to those of metal-1.
The GDS differs from metal-1's only in its header's dates, and the mask
list of the two finds no change in any layer. The abstract LEF of 1.3
holds the same 298 pin blocks and obstructions as 1.2's, with the two
supply pins written first, since the 1.3 database is read from its DEF.

CI
==

CI passed on a fresh clone of the release commit with an empty HOME in
24.6 minutes while the release run shared the machine (ci-1.3-load), over
its 20-minute aim, with the function runs of 1.1 and 1.3 taking 11
minutes one after the other. They now run side by side (commit 9de550c),
and CI on a fresh clone of that commit passed in 16.1 minutes on its own
(ci-1.3).

Not checked
===========

The routed 1.3 netlist is not proved by the equivalence checker, which
gives no answer on routed netlists. It rests on sign-off's equiv and rtl
checks, which passed, and the proof covers the change on the placed
netlist. The lock check did not run in the release worktree.
