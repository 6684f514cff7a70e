==========================================================
015 Release 1.3 metal-only ECO: miss-counter freeze
==========================================================

.. sectnum::

Release 1.3 adds ``CONTROL`` bits 5 and 6 (``FREEZE_MISSES``,
``THAW_MISSES``), ``STATUS`` bit 9 (``MISSES_FROZEN``) and
``CONFIG.REVISION`` 0x13 (interface document, sections Commands, Status,
Counters and the collisions table) as a metal-only change on the 1.2
layout. No cell is added, removed, resized or moved, and only V1 and M2 to
M7 change. ``rtl/``, ``tb/``, the constraints, the flow and 1.2's files in
``eco/`` stay as released. The 1.3 change is a patch pair of its own
(``eco/rtl_1.3.patch``, ``eco/tb_1.3.patch``) that make applies on top of
1.2's patches to a copy in ``build/eco13``, and it is signed off with
``signoff/lif_13.toml``.

Start
=====

``make eco-start-check eco-gds`` on commit 300137f in an empty build
folder (start-1.3) rebuilt 1.1 equal to its release by md5 sum, and 1.2
on top of it. The release commit of 1.2 (e894318, tag ``v1.2``) was built
in a worktree of its own in another empty folder, and its ``11_repair.def``
and ``11_repair.v`` gave the md5 sums that ``eco/start_1.2.md5`` now holds.
The rebuild equals them, and ``make metal-start-check`` compares them::

  11_repair.def: OK
  11_repair.v: OK

Change
======

``eco/metal_netlist.tcl`` takes ten spares and moves 36 pins. Every start
net is found by a register's or gate's pin. The state flop is the spare
flop nearest the leaf buffer of ``MULTI_HIT`` bit 0, whose clock the
script traces to the ``clk`` port through buffers alone (design review,
finding 19). It is ``spare_36_sdf_1``, 5.7 um from the buffer. The freeze
logic (NOR2, INV, OAI21, AOI21) forms
``next = ~(reset | thaw) & (frozen | freeze)`` in cluster 36. The reset
term comes from an inverter of the core reset tree beside the register
block whose polarity the script checks by tracing it to the
synchronizer. An INV and a NAND2 of cluster 33 turn the SDT valid bit
into ``valid & ~frozen``, which both of 1.2's miss gates take in place of
the valid bit. An INV, a NOR2 and an AO22 of cluster 36 OR ``STATUS`` bit 9
into the read data outside a slot access. ``REVISION`` bit 0 moves to the
tie-high net of bit 1. The script fails on any input of a taken gate left
on a tie net at its controlling level, and on a product or sum term left
whole on tie nets (finding 22). The flop joined chain 3 between bits 9 and
7 of ``u_subif_row``.

The first trial stopped twice on the database's dont_touch marks (ODB-0370
on the spare cells, ODB-0372 on their tie nets). A taken spare now loses
the mark, and a tie net loses it only while a pin moves.

Routing
=======

Routing the changed nets in the routed 1.2 database would let the router
rip up and move neighbouring wires and the clock trunk. The nets are
therefore routed in a scratch session (``eco/13_route.tcl``) in which
every other net with wiring becomes a special net whose wires and vias are
special shapes, so the router sees them as fixed obstructions. Of 40,333
nets, 27 were routed, on M2 to M7, in 15 s with no violation, and
``scripts/splice_nets.py`` replaced those 27 entries in the changed DEF
with the routed ones. The spliced DEF differs from 1.2's in those 27 nets
alone, and its component, special-net, pin and via sections are
byte-equal to 1.2's. ``drt::check_drc`` found no violation, and the
flow's timing on its own extraction (the new paths among them) was:

============== ========= ========= ===================================
Layout         Setup SS  Hold FF   Worst new path
============== ========= ========= ===================================
eco-1 (1.2)    +77.4 ps  +10.1 ps
metal-1 (1.3)  +77.4 ps  +9.9 ps   hold into the taken flop's ``SI``
============== ========= ========= ===================================

The frozen flop's paths have 614 ps of setup and 54 ps of hold, the miss
counters through the gated valid bit 219 ps of setup, and the read data
of bit 9 220 ps. No repair was needed.

Frozen check
============

The frozen check (metal-check-1) kept base layers, pins, pin order,
outline, the clock tree with the taken flop excepted, and the layers V0,
V7, M8, V8, M9, V9 and Pad, and gave cells added, removed, resized and
moved 0 and 27 nets rerouted. It failed the M1 layer::

  fail layer/M1: 23 changes: clknet_leaf_72_clock_middle_tap_net (VIA12 new
  at 29.538 99.405), net8938 (VIA12 new at 32.157 97.551), spare_33_lo
  (VIA12 new at 98.955 93.537), ... and 18 more

Each item is a net whose new V1 via (VIA12, between M1 and M2) lands on a
pin. The command counts such a via as an M1 change, so no metal-only
change that connects a pin can pass it, although the via's M1 enclosure
lies inside the pin. The layout holds no M1 wire or patch, and the mask
list (mask-1) from an XOR of the 1.2 and 1.3 GDS finds the M1 mask
unchanged, with 8 more M1 shapes (the enclosures) and an XOR area of 0.
The item stands in ``signoff/pending`` with a reason that starts with
"tool:", and the mask list is the check that stands in for it.

The mask list was seen to fail on bad input twice: on a generated pair of
GDS that differ on the Active layer (``make mask-list-selftest``, also in
``make ci``), and on the 1.1 and 1.2 GDS, a real pair with new cells,
which it refused in 50 s on 13 base and M1 layers (Active, Gate, GCut,
LIG, LISD, V0, M1 among them).

Equivalence
===========

The routed netlists give the equivalence checker no answer (run record
013), so the change is proved on the placed 1.1 netlist with the 1.2
change (``eco/netlist.tcl``), the spares as 1.2 placed and tied them, and
the 1.3 change by the same script (``eco/metal_placed.tcl``). The first
proof (metal-eq-1) ended without an answer after 12 minutes, because the
checker pairs registers by name and the taken flop keeps its spare name::

  registers without partner (none found): golden _9297_[0], candidate spare_36_sdf_1

In the proof copy alone the flop now takes the name that resynthesis
gives ``misses_frozen``, and metal-eq-2 proved the netlist EQUIVALENT to
the 1.3 RTL in 25 s, with ``scan_en`` held at 0. This proves the logic of
the change and its pins. It does not prove the routed 1.3 netlist, the
clock that the flop takes from the leaf (the placed netlist has no tree),
or the scan link, which rest on sign-off's ``equiv`` and ``rtl`` checks
and on the scan shift.

Sign-off
========

``signoff run signoff/lif_13.toml`` on metal-1 (metal-full-1) passed 29
checks, with the frozen check open on its pending M1 item and the record
check failing for want of a recorded row. The bench then gained a thaw
inside a running commit and a freeze and a thaw held behind commits, which
found a fault of the bench's commit tracking (``tb/README.rst``); the 12
runs took 17.0 s, and bench and faults passed again (bench-1.3-2).

The whole run with ``--record`` (signoff-8, commit 19eda9f) ended so::

  OPEN  frozen       13 of 14 items passed, 482 s
  PASS  equiv        6 of 6 items passed, 554 s
  PASS  rtl          6 of 6 items passed, 651 s
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        14 of 14 items passed, 0 s
  PASS  faults       2 of 2 items passed, 191 s
  SIGNOFF OPEN lif_13 (not signed off): 29 passed; open: frozen; not
  applicable: antenna, rebuilt, levels, record

==================================== =================== ===================
Figure                               1.2, signoff-7      1.3, signoff-8
==================================== =================== ===================
setup at SS, func and shift          +78.5 and +720.4 ps +78.5 and +720.4 ps
hold at FF, both modes               +10.1 ps            +10.0 ps
cell power at virus load             17.0 mW             17.0 mW
total power at virus load            102.1 mW            102.1 mW
IR drop, VDD and VSS                 1.75% and 1.57%     1.75% and 1.57%
cells added, removed, resized, moved 1,038, 0, 0, 0      0, 0, 0, 0
nets rerouted                        664                 27
==================================== =================== ===================

The worst hold path of 1.3 is the scan link from bit 9 of ``u_subif_row``
into the taken flop's ``SI``, at +10.0 ps against the 9 ps kept. No other
figure of 1.2 moved.

Not checked
===========

The untaken spares of the two clusters, and every other cluster, are not
exercised by any check but the frozen one, which keeps them. Mutant 110
(the SRD data enable's reset term, an idle RAM address only) survives as
in 1.2. A ``FREEZE_MISSES`` write cut by a core reset is not tested, and
the specification's sentence that a held freeze acts again after the reset
rests on the held-write rule of the interface document.
