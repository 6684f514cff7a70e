======================================
008 Clock tree: gates split by cluster
======================================

.. sectnum::

This record takes ``clk`` from the 352.6 ps of insertion at SS on route-6
to route-7. The trials ran the clock-tree stage alone (``make cts``) on the
placement of route-6 and were judged by ``scripts/clock_report.tcl`` on
``4_cts.def`` with placement parasitics (``CLOCK_SPEF=estimate``). Only the
adopted structure was routed. The figures are late arrivals with the
constraints' 5% derate, at every register and macro clock pin.

Cause
=====

The clock report of route-6 gave the longest branch through the north tap
to a read-back register of bank 1:

::

  clock_north_tap_pad_0/Y                          124.8
  clock_north_tap/Y                                145.9
  clkbuf_0_clock_north_tap_net/Y                   174.4
  clkbuf_leaf_6_clock_north_tap_net/Y              220.3
  clkbuf_2_3_0_clock_north_tap_net/Y               258.5
  clkbuf_3_4__f_clock_north_tap_net/Y              300.9
  clkbuf_leaf_23_clock_north_tap_net/Y             346.4
  u_lookup/g_bank[1].u_tile/readback2_q$_SDFF_PP0_/CLK   352.6

That register has no clock gate. Four registers hang on a chain of four
buffers below a leaf of the tap's tree. The tree builder balances each
branch behind a gate against the rest of the tree, and the gated branches
were deep: a gate of a bank tile drove 37 to 49 registers spread over up to
117 um of the bank column, through a tree of two levels of its own, and
reached its last register up to 90 ps after the tap's tree reached the
gate (the builder's warning CTS-0927 gave 77 to 90 ps for each tap). The
builder then delayed the ungated registers to match, which gave the north
tap a spread of 60 ps.

Two smaller causes added to it. The tap balancing padded a tap whenever
its mean arrival lay more than 12 ps before the latest tap's mean, and one
delay buffer moves a tap by about 20 ps. In route-6 every tap but the
middle one was padded, the north tap once, 25 ps, although its last
register was already the latest. Legalization after the tree ran with hard
blockages over the bank-tile channels, so it moved every cell out of the
channels, registers and clock gates included, by up to 60 um.

The denser M7 straps of the IR fix were suspected to slow the north spine.
The spine reaches the north tap's output in 129.6 ps routed against 132.0
ps at the placement estimate on route-7, and the trunk of route-6 took
145.9 ps with the 25 ps pad. The straps do not slow the spine, so the M7
grid was left as it is.

Fix
===

The clock-tree stage now gives every clock gate a copy for each cluster of
at most 24 of its registers within 30 um (``gate_split_sinks`` and
``gate_split_span``), with the same clock, enable and test inputs, and
places every gate at the middle of its cluster. A copy drives its cluster
directly, as a leaf buffer would: 24 registers over 35 um of wire took 22
ps with a 49 ps slew at the estimate. On route-7, 673 copies were added to
the 203 gates, so 876 gated nets. A tap gets a delay buffer only where the
buffer brings the tap's mean nearer the latest mean and leaves the tap's
last register no later than the latest register, and a buffer that fails
this is taken out again. Legalization after the tree runs without the
channel blockages, and a clock buffer that it moves into a channel goes to
the channel's nearer end. The blockages still stand while the trees are
built.

The trials at the tree stage are given in the next table.

======== ================================================== ========= ======= =======
Trial    Change                                             Copies    Ins.    Skew
======== ================================================== ========= ======= =======
route-6  before (tree stage, estimate)                      0         358.0   not read
cts-a    split at 40 um only                                160       354.0   83.6
cts-b    at most 24 registers within 30 um                  673       326.0   70.6
cts-c    as cts-b, gates held in place                      673       failed  failed
cts-d    as cts-b, no blockages when legalizing             673       302.3   46.8
cts-e    as cts-d, every gate at its cluster's middle       673       301.4   48.6
cts-f    as cts-e, gates held, blockages when legalizing    673       316.0   62.9
cts-g    as cts-e, buffers moved out of channels by name    673       301.8   48.7
======== ================================================== ========= ======= =======

In cts-b a copy for bank 2 stood 38 um from its registers, which the
blockages had moved it away from. In cts-c the upsized gates, held in
place, overlapped tap cells and legalization failed (DPL-0033). In cts-e
two tree buffers were legalized into a channel, which the stage counts as
an error. cts-f moved cells up to 59.8 um out of the channels. cts-g was
routed as route-7.

Result
======

The routed figures before and after are given in the next table, from
``make clock-report`` on the ECO's database with its extracted parasitics.

=============================== ============ ============
Figure                          route-6      route-7
=============================== ============ ============
Insertion, SS                   352.6 ps     292.5 ps
Skew, SS                        76.0 ps      49.2 ps
Earliest, SS                    276.6 ps     243.3 ps
Insertion, FF                   214.9 ps     181.2 ps
Skew, FF                        47.5 ps      31.7 ps
Registers' spread, SS           276.6-352.6  248.0-285.0
Hold buffers, tree stage        4,470        2,347
Hold buffers, ECO               1,432        1,467
Setup WNS after the ECO (SS)    +104.0 ps    +143.7 ps
Hold WNS after the ECO (FF)     +11.5 ps     +12.2 ps
=============================== ============ ============

The insertion now has 57.5 ps of margin and the skew 30.8 ps. The latest
and earliest sinks at SS are macros (the member map at 292.5 ps and a bank
macro at 243.3 ps), whose buffers are hung on the register tree at the
net that comes nearest the registers' mean, one level at a time.

Not checked
===========

The macro clock pins' arrivals rest on their typical-only views and are
estimates. The split settings were set once from the estimate above and
not varied. The enable nets of the gates now fan out to their copies; the
setup and clock-gating checks of the whole sign-off run cover them.
