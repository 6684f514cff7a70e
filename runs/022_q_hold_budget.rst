==========================================
022 Q: hold buffers and the trunk's root
==========================================

.. sectnum::

route-q-2 (record 021, with Q's spare regions) met every timing and clock
target at the flow's own extraction, but its hold-buffer count broke the
specification's budget::

  HOLD BUDGET FAIL: 1054 hold buffers, budget 1000

route-q-1 had 1,034. Release 2.0 has 832. All runs below took the layout
scripts of the working tree over commit 2aff4d8 on 2026-12-22, on 8
threads, each in a folder of its own.

Cause
=====

The hold buffers of route-q-2 were traced from each buffer to the register
that it feeds. Against route-2.0-4, Q had more on the register port's
request registers (90 against 29), on the stage data registers of the
sideband (58 against none), on the member map's write registers (34
against none) and on the scan inputs of the engine and the stash (312
against 219). The worst hold path into a sideband register ran from a
register under the north-west tap to one under the north-east tap at FF::

  136.2 ^ u_lookup/u_sideband/u_cmp/data[5]$_DFF_P_/CLK
  100.5 ^ clock_north_east_tap/Y
  190.3 ^ u_lookup/u_sideband/u_mrg/data[5]$_DFF_P_/CLK
   31.0 v hold8979/Y (HB3xp67_ASAP7_75t_R)

The routed north-east tap drove its registers about 30 ps after the other
taps at both corners, though the tree stage had balanced all four to
within 3 ps on its estimates. The clock report of route-q-2 by tap:

================= ==================== ====================
Tap               SS, first to last    FF, first to last
================= ==================== ====================
north-east        279.0 to 310.5 ps    178.4 to 200.4 ps
north-west        255.0 to 279.2 ps    158.6 to 173.4 ps
south-east        260.1 to 288.9 ps    161.4 to 182.3 ps
south-west        249.0 to 272.2 ps    153.8 to 168.6 ps
================= ==================== ====================

The root buffer drove all three branches, the 150 um north-west spine
among them, so the root's output edge was slow and the branches' wire
delays after routing differed from the estimates on which the taps were
balanced. Since the data of Q flows north, many short paths launch in the
southern and western taps and capture in the north-east one.

Trials
======

Three changes were tried, each from the floorplan on.

================================== ========== ========== ========== ==========
Figure                             route-q-2  trial qe   trial qb   trial qa
================================== ========== ========== ========== ==========
Change                             none       tree skew  repeaters  branch
                                              bound 30   every 100  start
                                              ps         um         buffers
Hold buffers, tree stage and       909        909        --         905
global route
Hold buffers, routed               1,054      --         1,225      972
Insertion and skew at SS (ps)      310.5/61.5 --         364.9/89.5 309.1/57.6
Insertion and skew at FF (ps)      200.4/46.6 --         224.7/59.1 195.1/42.0
Setup WNS, flow's extraction       +130.0     --         --         +174.2
================================== ========== ========== ========== ==========

The tree builder's skew bound did not bind (the trees below the taps were
already within 3 ps on the estimates), so trial qe changed nothing and was
stopped after global routing. Repeaters every 100 um (trial qb) lengthened
every branch and broke the clock report. A buffer of its own at the start
of each branch (trial qa) left the root three short stubs, cut the
north-east tap's lead at FF from 31 to 22 ps over the south-west tap, and
brought the count within the budget.

Decision
========

``trunk_branch_buffers`` is 1 in Q's settings, and 0 in 2.0's, whose path
is unchanged. route-q-3 is trial qa rebuilt in Q's own folder, with its
DEF byte-equal to the trial's (a9d2f5ca).

The 2.0 layout was rebuilt from the floorplan on in a scratch folder with
the layout scripts of commit 0ed5814, which carry this change and the
whole split into two layouts. Its ``8_eco.def`` and ``8_eco.v`` were
byte-equal to those of route-2.0-4 (591a990a and cad0717f), as they were
in an earlier rebuild made before the branch buffers.

Not checked
===========

The trace from each hold buffer to its register was made by a scratch
script on the routed netlists, not kept. Trials qe and qb were not taken
to sign-off.
