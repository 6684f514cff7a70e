==========================================
027 D: arrangement trial and clock taps
==========================================

.. sectnum::

Two arrangements of D's bank tiles were laid out from D's netlist
(fdc0ccfe) on 2026-12-22 with the layout scripts of the working tree over
commit 36d2659, each in a folder of its own, side by side on 4 threads
each (``FLOW_THREADS=4``) and from a copy of the netlist so that an RTL
edit could not restart them. Both keep the table pair standing at the
east edge and two columns of four tiles. Paired (``build/flow_d_a``) sets
both columns side by side beside the table, which leaves a 23.8 um strip
west of them. Split (``build/flow_d_b``) sets the west column at the west
edge, with a 26.6 um logic channel between the columns.

IR drop on a placed design
==========================

Finding 36 asks that each trial be judged on the IR drop of its placed
design. Sign-off's IR check does not run on a placed DEF::

  ERROR power        0 of 1 items passed, 337 s
          error run: extraction found no routed net

so both trials were taken to the finished design with the same flow, and
``signoff run signoff/lif_d.toml --only power,ir -D flow=...`` judged each
finished DEF, placed where the configuration expects its DEF. The split
trial ended::

  PASS  power        4 of 4 items passed, 874 s
  PASS  ir           2 of 2 items passed, 1260 s
  drop/VDD  1.3499 % (at most 2.4), 9.45 mV at u_lookup/g_bank[0].u_tile/g_macro[2].u_bank/u_macro (7.312, 248.064)
  drop/VSS  1.6551 % (at most 2.4), 11.6 mV at u_lookup/u_member_map/u_map/u_macro (7.312, 96)

and the paired trial::

  drop/VDD  1.7154 % (at most 2.4), 12 mV at clkbuf_2_0__f_clock_north_east_tap_net (47.628, 189.27)
  drop/VSS  1.6134 % (at most 2.4), 11.3 mV at u_lookup/u_member_map/u_map/u_macro (7.312, 96)

Figures
=======

Timing is at SS, with placement parasitics before routing and extracted
ones after, read in a scratch session on each stage's database. The
congestion counts come from the global router's reports.

================================================ ============== ==============
Figure                                           Paired         Split
================================================ ============== ==============
Setup WNS at placement                           -3.6 ps        +53.3 ps
Bank read data to compare, placement             +138.3 ps      +254.6 ps
Bank read data to compare, after the tree        +102.4 ps      +236.1 ps
Paths into the bank macros, after the tree       +230.1 ps      +272.5 ps
Table read data to row register, after the tree  +613.0 ps      +625.9 ps
Result registers to ``res_*``, after the tree    +219.9 ps      +268.4 ps
Edges over adjusted capacity, placement          9 (6 in tile   12 (3 in tile
                                                 channels)      channels)
Edges over adjusted capacity, global route       14 (9)         36 (4)
Edges short of tracks                            0              0
Global-route wire length                         584.5 mm       560.6 mm
Routed setup WNS at SS                           +108.7 ps      +127.4 ps
Routing violations                               0              0
Clock insertion and skew at SS, routed           408.2, 109.4   341.6, 70.1
Hold buffers, routed before the ECO              1,064          779
Power at virus load                              110.09 mW      109.01 mW
IR drop, VDD and VSS                             1.715%, 1.613% 1.350%, 1.655%
================================================ ============== ==============

Split is D's arrangement. The paired block of eight tiles and the table
is 110 um wide with free rows only in the tile channels, so the north
taps' trees reached registers 30 to 60 um inside it. Its north-east tap
spread 130 ps, the routed skew broke the 80 ps limit, and the hold
buffers passed the budget. In the split arrangement each bank's compare
stands in the channel between its two tiles, which doubles the read
path's slack, and the worst drop on either rail is lower. Both
arrangements placed within 5% of the period, so the choice rests on the
clock tree and the IR drop. One placement of each arrangement was made,
and the trial figures rest on the macros' typical-only views.

Clock taps
==========

Q's plan of four taps at weighted medians did not serve D's taller die.
The north-east tap took the whole east column, the merge and the table
channel, its tree spread 220 ps, and the tree stage's estimate put every
tap's registers late::

  round 0: clock_north_east_tap     mean arrival  383.5 ps, last  486.7 ps

A tap whose sinks' mean fell in a tile channel also stopped the stage
(the tap buffer was a fixed instance that the legalizer had to move), so
a tap now stands at the nearest x clear of the macros and their channels,
as the spines do. The plan went to six taps and then eight, with the
north half in three bands, and the bank macros' own clock gates were
hung on their taps' chains so that the macros lead the registers that
launch into them. The split trial gave the figures of the next table
(routed, SS).

================================ ============ ========== ============
Tap plan                         Insertion    Skew       Hold buffers
================================ ============ ========== ============
Four taps                        486.7 ps     --         --
                                 (estimate)
Six taps                         349.9 ps     65.4 ps    1,003
Eight taps                       341.6 ps     70.1 ps    779
Eight taps, macro gates hung     342.0 ps     70.7 ps    713
================================ ============ ========== ============
