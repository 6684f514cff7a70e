===========================================
017 Fast grade: starting point and layout 1
===========================================

.. sectnum::

Release 2.0 signs one layout off at 1.2 GHz (0.833 ns) and at 1.0 GHz.
Before any change, the released 1.3 layout was timed at the fast grade's
period, and the first 2.0 layout, synthesized and laid out at that period
from the 1.3 RTL folded into the sources, was judged by the same check.

Starting point
==============

The routed 1.3 layout of the release run (record 016, commit bf4c28f,
``13_metal.def`` with md5 sum c429c9a6) was timed by sign-off's slack check
with the fast grade's constraints, in run start-2.0 (commit df34e7b):
``signoff run signoff/lif_fast.toml --only slack -D flow=build/start_1.3``
with the DEF linked as that folder's ``8_eco.def``. Setup at SS failed and
hold at FF held.

::

  fail setup/func/SS: -0.08851 ns (at least 0), u_control/u_engine/g_bank[4].u_bank_walker/index[0]$_SDFFE_PP0P_/QN
       to u_control/u_engine/g_bank[4].u_bank_walker/u_write/value[7]$_SDFF_PP0_/D; 371 of 29721 endpoints miss, by 11.72 ns in all
  figures: period_ns=0.833 setup_slack_ns=-0.08851 hold_slack_ns=0.009978

``scripts/path_classes.py`` on the run's ``timing/func/SS/sta.tsv``
grouped the failing endpoints by the unit of their start and end, as the
next table shows.

========= ========= ======== ==================================================================
Endpoints Worst ps  TNS ns   Start unit to end unit
========= ========= ======== ==================================================================
195       -88.5     -6.27    engine bank walkers to bank walkers (index to write register)
44        -82.7     -2.15    stash walker to stash walker (index to write register)
40        -44.1     -0.85    lookup stash to lookup stash (entry read-back mux)
38        -52.5     -1.23    engine phase and epoch to bank walkers
18        -54.8     -0.31    register block to bank walkers (commit start)
7         -51.2     -0.24    core reset synchronizer to bank walkers
10        -70.1     -0.46    register block item registers to staging queues (push check)
5         -33.3     -0.06    register block to register block
9         -12.1     -0.07    member map to member map and its forward gate
5         -13.6     -0.03    member map and bank tiles to bank tiles
========= ========= ======== ==================================================================

Most of the misses lie in the queue walkers of the engine, whose path from
the queue index through the item mux and the old-or-new choice to the
write register was 14 cells deep, almost all RVT, in a netlist that
synthesis and repair had built for 1.0 ns. The tag and epoch compare and
the engine's in-flight check, the architecture's fixed points, had no
failing endpoint.

Layout 1
========

The 2.0 sources were synthesized at 0.833 ns and laid out by the unchanged
flow at that period, without spares (run route-2.0-1, commit 4f20bd4).
Synthesis reported 34,303 cells and 14,068 registers, with the clock
missed by 18 ps on its own layout estimate. Placement read -16.8 ps, and
the tree stage's repair brought the slow corner to +33.5 ps. Sign-off's
slack, electrical and clock checks of the fast configuration then passed
on the ECO stage's layout (run route-2.0-1-so):

::

  PASS  electrical   13 of 13 items passed, 249 s
  PASS  slack        42 of 42 items passed, 250 s
  PASS  clocks       16 of 16 items passed, 557 s
  figures: period_ns=0.833 setup_slack_ns=0.09495 hold_slack_ns=0.010039

The same grouping on that run, for endpoints under 150 ps, put the stash
walker and the lookup stash first (36 and 31 endpoints, worst +132.8 and
+111.5 ps), and the worst path of the clock at the descriptor input port
into the ingress accumulator (+95.0 ps). The walker paths that failed in
the 1.3 layout were resynthesized for the shorter period and lay at
+132.8 ps or more.

========================= ============ ============ ============
Figure                    1.3 layout   Layout 1     Change
========================= ============ ============ ============
Setup at SS, 0.833 ns     -88.5 ps     +95.0 ps     +183.5 ps
Failing endpoints         371          0
Hold at FF                +10.0 ps     +10.0 ps
========================= ============ ============ ============

No RTL change for timing was needed, so the engine's write schedule is the
1.3 RTL's and the virus write count passed at 0.833 ns on the RTL. Layout 1
had no spares, and power, IR, area and the whole sign-off were not run on
it.
