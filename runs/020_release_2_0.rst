===================
020 Release run 2.0
===================

.. sectnum::

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on commit
3fc1096, tagged ``v2.0``, on 2026-12-21, in a worktree of that commit
beside the locked specification, with an empty build folder. It rebuilt
the layout from the RTL, ran the project's steps and signed the layout off
with ``signoff/lif.toml`` and ``signoff/lif_fast.toml``, each with the
release bars, in 3,875 s (64.6 minutes). CI on a fresh clone of the same
commit shared the machine for its first 13 minutes.

Result
======

Every step passed, and both configurations ended in SIGNOFF PASS with 30
checks, the record check now comparing every main figure with the rows of
signoff-9 and signoff-10:

::

  layout               PASS
  clock-report         PASS
  scan-shift           PASS
  xcheck               PASS
  vt-share             PASS
  floorplan            PASS
  pin-plan             PASS
  hold-budget          PASS
  virus-writes         PASS
  fast-virus-writes    PASS
  signoff              PASS
  ir-map-vdd           PASS
  ir-map-vss           PASS
  fast-signoff         PASS
  fast-ir-map-vdd      PASS
  fast-ir-map-vss      PASS
  SIGNOFF PASS lif: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS lif_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  make signoff: every step passed

The rebuilt ``8_eco.def`` and ``8_eco.v`` are byte-equal to those of
route-2.0-4 in record 019 (md5 591a990a and cad0717f), so every figure of
the README holds for the release. The two GDS files differ in their bytes
and were not compared shape by shape. The lock check passed in this worktree,
with tb/, both limits files and the empty open-item list as locked.

========================= ============ ============
Figure                    Fast grade   Base grade
========================= ============ ============
Setup at SS               +87.5 ps     +254.5 ps
Hold at FF                +10.1 ps     +10.1 ps
Cell power                20.6 mW      17.4 mW
Power with the macros     121.7 mW     102.5 mW
Cell area                 8,127.9 um2  8,127.9 um2
========================= ============ ============

CI
==

``.ci/run`` on a fresh clone of the release commit with an empty HOME
passed every check in 776 s (12.9 minutes) while the release run built
its layout. A worktree of release 1.3 (bf4c28f) beside today's locked
files gave ``LOCK FAIL`` (3 of 4 locked files missing or changed), which
is why each earlier release's verdict is the one in its own release
record.
