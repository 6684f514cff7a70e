==========================================
009 Hold repair: scan chains by clock gate
==========================================

.. sectnum::

This record holds the hold repair of the routed design, from run route-6
to the two runs after the fix, hold-1 and hold-2. Both were made by
``make eco`` on 2026-12-20 over commit ecd2db7 with the layout scripts in
the working tree, from the netlist of route-6. Placement to the ECO took
3.5 minutes on 8 threads. The slacks are those of the flow's own
extraction unless the sign-off is named. Hold-2 was also judged by
``signoff run signoff/lif.toml --only slack,clocks -j 8`` (19 minutes).

Cause
=====

The flow repairs hold after the tree, after global routing and in the
ECO, each time to 10 ps past the constraints' 8 ps of hold uncertainty and
with ``scan_en`` free, so that the shift paths are repaired with the
functional ones. In route-6 the three repairs added 4,470, 1,497 and 1,432
buffers, 7,399 in all, or 16% of the 46,449 cells. Each buffer was traced
forward to the ends it feeds and counted under the one with the least
slack at FF, as the next table gives. A buffer on a shared net is counted
once, and the ends on the macros' bus pins are not counted. The slack is
that of route-6 after the ECO.

=========================================== ====== ====== ======== ====== ========
Path class                                  Mode   Ends   Buffers  ECO    Worst
=========================================== ====== ====== ======== ====== ========
Scan link, one tap, two clock gates         shift  3,806  3,984    1,019  +14.6 ps
Scan link between two taps                  shift  872    1,397    284    +17.2 ps
Scan link, ungated registers of one tap     shift  6      7        1      +16.6 ps
``scan_in`` to the first register           shift  7      23       0      +18.6 ps
Register to register, one tap               func   219    1,056    57     +18.0 ps
Register to register, two taps              func   168    459      48     +19.6 ps
Register to macro input                     func   13     252      12     +18.6 ps
``desc_data`` to register                   func   65     193      0      +18.2 ps
``cfg_clk`` input to register               func   26     28       11     +17.3 ps
Macro output to register                    func   0      0        0
=========================================== ====== ====== ======== ====== ========

Three quarters of the buffers stood on scan links. The chains were cut by
location alone, and 10,027 of the 14,010 links joined the registers of
two clock gates. No link within one gate needed a buffer. The registers
of one gate arrive within 2.3 ps of each other (median at FF), but the
gates' trees arrive between 168 and 210 ps, and the clock path that two
gates share ends high in the tap's tree, so the derates stay on most of
both branches. One link in the north tap, with the buffer that it got:

::

  11.1   81.3 ^ clock_north_tap/Y (BUFx16f_ASAP7_75t_L)
  19.8  115.2 ^ clkbuf_leaf_0_clock_north_tap_net/Y (BUFx12f_ASAP7_75t_L)
   0.8  158.5 ^ u_control/u_engine/g_queue[1].u_queue/g_entry_store[7].u_entry/value[85]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  34.2  192.8 v u_control/u_engine/g_queue[1].u_queue/g_entry_store[7].u_entry/value[85]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
  14.4  207.2 v hold13788/Y (BUFx2_ASAP7_75t_R)
  28.7  139.0 ^ clkbuf_leaf_1_clock_north_tap_net/Y (BUFx16f_ASAP7_75t_L)
   0.5  193.3 ^ u_control/u_engine/g_queue[1].u_queue/g_entry_store[2].u_entry/value[40]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  201.3   clock uncertainty
 -14.9  186.4   clock reconvergence pessimism
   6.2  192.6   library hold time
         14.6   slack (MET)

Without the buffer the link has 0.2 ps. A link between two registers of
one gate in the same queue has 25.9 ps of pessimism removed and 18.4 ps
of slack with no buffer.

Most of the ECO's buffers went where hold was already met. The repair
found 9 ends under the margin (+2.4 ps at worst), but the layout tool also
pads ends that meet it, to keep slack in hand for wires still to come. Of
the 1,402 ends that the ECO's buffers feed, 1,088 had between 10 and 16 ps
before it.

The functional buffers sit on short paths between registers of two clock
gates in one unit, most in the bank tiles (write data into the forward
compare), the member map and the sideband stages. Their capture clock is a
median 1.1 ps later than their launch clock, so there too the pessimism
of the unshared branches makes the difference. The buffers behind
``desc_data`` meet the port budgets' minimum input delay of 0 ps at the
mean clock arrival, which the sign-off limits do not let rise.

Fix
===

The chain order takes the registers of each clock gate in one run. Gates
are cut by their mean place into vertical slabs of about equal count, and
each slab is walked north and back south as before. Within a gate the
walk steps to the nearest register left. The walk is then cut into chains
of equal length, so the chain lengths are unchanged. Links between gates
fell from 10,027 to 204, and the links grew from 22.7 to 33.2 mm in all
at placement (hold-1).

In hold-2 the ECO pads only the ends that miss the margin. The option is
the layout tool's own and stands with its other options in ``tools``. The
margin and the uncertainty are unchanged.

The figures of the three runs are given in the next table. The modes are
timed as sign-off times them, one mode and one corner a session, on the
flow's extraction.

=============================== ================ ================ ================
Figure                          route-6          hold-1           hold-2
=============================== ================ ================ ================
Hold buffers, clock-tree stage  4,470            1,489            1,489
Hold buffers, global routing    1,497            430              430
Hold buffers, ECO               1,432            604              3
Hold buffers in all             7,399            2,523            1,922
Of them on scan links           5,411            183              111
Cells, fill and taps aside      46,449           41,684           41,083
Cell area                       8,689.8 um2      8,313.3 um2      8,267.5 um2
Hold WNS at FF, flow            +11.5 ps         +13.2 ps         +10.9 ps
Hold WNS at FF, func and shift  +6.6 ps          +13.2 ps         +10.9 ps
Worst scan link at FF           +6.9 ps          +15.4 ps         +11.4 ps
Setup WNS at SS, flow           +104.0 ps        +115.0 ps        +128.9 ps
Setup slack, sign-off           +115.9 ps        not run          +141.8 ps
Hold slack at FF, sign-off      +9.4 ps          not run          +9.0 ps
Chain lengths on clk            1,991 to 1,992   1,991 to 1,992   1,991 to 1,992
Chain length on cfg_clk         79               79               79
Links between clock gates       10,027           204              204
Scan links at placement         22.7 mm          33.2 mm          33.2 mm
Routed wire                     417.3 mm         406.0 mm         405.4 mm
Clock at SS, insertion, skew    352.6, 76.0 ps   not measured     342.9, 67.1 ps
Clock at FF, insertion, skew    214.9, 47.5 ps   not measured     210.5, 45.9 ps
=============================== ================ ================ ================

The sign-off figures of route-6 are those of signoff-2. In hold-2 the
slack and clock checks pass in both modes, and the worst hold end is a
link between two gates in two taps (``u_member_map/map_readback[42]`` into
``g_bank[0].u_tile/cmp_pointer[9]``). Without the ECO's padding sign-off
reads 0.4 ps less hold slack than in route-6, with the flow's margin kept.

The scan shift through every chain passes on the ECO netlists of hold-1
and hold-2, the floorplan check passes, and the placed netlist is proved
equivalent to the RTL. The repairs left 26 SLVT cells (0.1%) in hold-2,
against none in route-6. Setup at placement, with ideal clocks, fell from
+32.1 to +16.4 ps, now on a reset path into the engine. The tree scripts
are unchanged, so the lower insertion of hold-2 comes from the new
placement. The project's clock report reads it, and sign-off's clock
checks pass, but the open clock item waits for a whole sign-off run.

Open points
===========

The 1,811 functional buffers left are for the tree. The gates of one tap
hang on different leaves of its tree and arrive up to 35 ps apart. In the
north tap the write gates of banks 0 and 1 arrive at 185 to 194 ps at FF,
and their readback and hash gates at 203 to 210 ps. If each unit's gates
hung on one buffer of the tap's tree, the paths between them would share
the clock down to it. The 204 links between gates would gain as much.

Not checked
===========

Sign-off was not run on hold-1, and only its slack and clock checks on
hold-2. In the session per corner the clock gates' enable
conditions were taken off their clock arcs, as sign-off does, since
otherwise shift mode clocks no gated register. That session reads route-6
at +6.6 ps on a ``desc_data`` path, where the flow read +11.5 ps and
signoff-2 +9.4 ps on a scan link. Port paths hang on the reference
register that the port budgets pick in each session, and that was not
traced. The scan shift runs without delays and checks the links, not
their hold. Power and IR drop were not rerun.
