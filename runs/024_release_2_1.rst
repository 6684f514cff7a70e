==========================================
024 Release 2.1
==========================================

.. sectnum::

Release 2.1 is commit 95e380e, tagged ``v2.1``. It carries release 2.0's
layout, unchanged, and derivative Q. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on that commit, in a worktree with an empty
build folder, on 2026-12-22. It took 90.0 minutes and ended::

  signoff: SIGNOFF PASS lif: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  fast-signoff: SIGNOFF PASS lif_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  q-signoff: SIGNOFF PASS lif_q: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  make signoff: every step passed

With the release bars, each configuration compared its lock and its
record, so 30 checks passed in each. All 29 steps of the summary passed:
the layout and hand-off of each layout, and on each the clock report,
scan shift through every chain, four-state check, SLVT share, floorplan
and pin checks (Q's pin table too), hold budget and the equivalence proof
of the placed netlist, the virus write count at both 2.0 grades, the three
sign-offs and the IR maps of each.

Rebuilt layouts
===============

Synthesis ran once, at 833 ps, and both layouts read its netlist. The
rebuilt databases equal the recorded ones byte for byte, as the next table
gives.

================ ================= ================= =================
Layout           Run it equals     ``8_eco.def``     ``8_eco.v``
================ ================= ================= =================
2.0              route-2.0-4       591a990a          cad0717f
Q                route-q-3         a9d2f5ca          d1daa210
================ ================= ================= =================

The figures of the three sign-offs therefore equal those of signoff-9,
signoff-10 and signoff-11::

  lif:      setup_slack_ns=0.25448 hold_slack_ns=0.010062 cell_power_mw=17.374
  lif_fast: setup_slack_ns=0.087479 cell_power_mw=20.568
  lif_q:    cell_area_um2=8099.5 power_mw=102.31 setup_slack_ns=0.17865
            hold_slack_ns=0.010119 cell_power_mw=17.33

The clock reports gave 306.7/66.5 ps at SS and 195.9/49.0 ps at FF for
2.0, and 309.1/57.6 ps and 195.1/42.0 ps for Q. The IR maps gave 2.08% and
1.87% (2.0 fast grade), 1.75% and 1.57% (2.0 base grade) and 1.63% and
1.58% (Q) on VDD and VSS.

CI
==

CI on a fresh clone of the release commit with an empty HOME passed in
14.2 minutes (ci-v2.1) while the release run shared the machine. On a
fresh clone of commit 529641f, with the machine otherwise idle, it had
taken 11.9 minutes (ci-q-1), against 11.3 minutes for 2.0 alone
(ci-2.0-3).

Not checked
===========

The GDS files were not compared byte for byte or shape by shape with
those of the recorded runs. The equivalence proofs cover the placed
netlists; the routed netlists were not proved.
