=============================
Bowness-LIF specification
=============================

.. sectnum::

Bowness-LIF is the ingress logical-interface resolver of one pipeline of a
data-center switch ASIC. Every cycle of its core clock it accepts a
64-bit descriptor from the parser, maps the physical port to its
link-aggregation bundle, looks the bundle and both VLAN tags up in a
four-bank hash table with a flop stash beside it, reads the matching row of
the subinterface table and returns a 96-bit result to the forwarding stage.
A member-change engine rewrites the tables under traffic without taking a
lookup slot, so throughput stays at one lookup per cycle during a change.
The block is implemented flat as one level, ``lif`` (top module
``lif_top``), in ASAP7 with eleven SRAM macros. One layout is signed off in
two speed grades, a fast grade with the core clock at 1.2 GHz and a base
grade at 1.0 GHz.

What is seen at the ports and registers, with the outcome of every case in
which requests meet, is specified in the Bowness-LIF interface and register
map, called the interface document below. This specification gives the
structure behind it, the floorplan and the budgets.

Function
========

A lookup passes four steps:

1. The physical port reads one row of the member map (one 64x64 macro). The
   row has two slots, and the slot that matches the lookup's epoch gives the
   bundle and the port VLAN ID.
2. The bundle and both tags form a 34-bit key, which is hashed to one row in
   each of four banks. A bank is two 128x64 macros holding 256 tagged
   entries.
3. A flop stash of ``STASH_DEPTH`` entries (48, set from the first
   synthesis as section `Size`_ describes), for keys that fit in no bank,
   is searched in parallel with the banks. The hit gives an 11-bit
   pointer.
4. The pointer reads one row of the subinterface table, 2,048 rows of 78
   bits in two 2048x39 macros. The 1,024 subinterfaces have two rows each,
   so that a new version can be written beside the old one.

Configuration arrives over a request and acknowledge register port on its
own clock. Subinterface writes and every table read take one lookup slot.
Member changes are staged through the register port and committed by the
engine, which writes the new version of every affected entry beside the old
one, flips a two-bit epoch, waits for lookups of the old epoch to drain and
then frees the old entries.

Clocks, resets and modes
========================

The block has two clocks, which are asynchronous to each other. The speed
grades differ only in the period of ``clk`` in ``func`` mode, and the
register port and scan shift run at the same rates in both. The next table
gives the clocks in ``func`` mode at each grade and in ``shift`` mode.

============= ===================================== ============ ============ ===========
Name          Use                                   Fast grade   Base grade   ``shift``
============= ===================================== ============ ============ ===========
``clk``       core clock, pipeline, engine, tables  0.833 ns     1.000 ns     10 ns
``cfg_clk``   register port                         5.000 ns     5.000 ns     10 ns
``scan_en``   mode select                           0            0            1
============= ===================================== ============ ============ ===========

Each clock has its own active-low reset (``rst_n``, ``cfg_rst_n``). A reset
is asserted asynchronously and released through a two-flop synchronizer in
its own domain. Every register is reset synchronously from its domain's
synchronizer output, because ASAP7 has no scan flop with an asynchronous
reset. The synchronizer output also acts asynchronously on the few signals
that must never pass a transfer at the first edge of a reset: it forces
``desc_ready`` low after its flop, forces every macro enable low inside the
macro wrappers, and on the register side forces ``cfg_ack`` low.

Lookup pipeline
===============

The pipeline has ten stages, named by the register that captures their
work. The next table gives the edge at which each stage captures, counted
from the edge at which the descriptor is accepted, and the work done in the
cycle before it.

====== ====== ===========================================================
Stage  Edge   Work in the cycle before the edge
====== ====== ===========================================================
ACC    0      descriptor and current epoch registered at the west pins
MMR    1      member-map read address presented to the macro
MMS    2      member-map row out, slot of the lookup's epoch selected,
              port VLAN ID applied, 34-bit key formed
HSH    3      four XOR folds give the four bank indices, registered in
              the bank tiles with a copy of the key
BRD    4      bank read address at the macros, write-collision compare
CMP    5      bank read data, half select, collision forward, tag and
              epoch compare, per-bank hit and pointer, stash compare
MRG    6      priority merge of four banks and the stash, multiple-hit flag
SRD    7      subinterface address, or a slot's write, at both macros
SDT    8      78-bit row captured in the subinterface table channel
RES    9      result registered at the east pins
====== ====== ===========================================================

``res_valid`` is therefore high after edge 9, a latency of 9 cycles against
the limit of 13 cycles. Up to four transport stages may be added
where placement shows a wire that does not fit a cycle, and the latency
stays within the limit with all four. No stage ever stalls, because the
result has no ready and engine writes never block a read.

A slot is a bubble that ingress makes by holding ``desc_ready`` low for one
cycle. ACC then captures a slot flag with its operation instead of a
descriptor, and the flag travels with the stage valid bits. The slot's
access happens at the stage where a lookup would use that table (MMR for the
member map, BRD and CMP for the banks and stash, SRD for the subinterface
table). Read data is captured where a lookup would capture it and returned
over a 64-bit read-back path to the register block. That path is loaded
only on read slots and stays off the compare path.

The bundle and metadata of a lookup travel beside it in side-band stage
registers from HSH to SDT, behind the stage clock gates. Bundle 0 is
a legal bundle, so the bundle alone cannot show whether the port had a
slot. A slot-found bit, set at MMS when a slot of the lookup's epoch
matched, travels beside the bundle in the same stage registers. At RES the
register block counts the result with its valid bit, as a table miss when
the bit is set and no entry hit, and as a port miss when the bit is clear.
Neither is counted while the register ``MISSES_FROZEN`` (``STATUS`` bit 9)
is set, which ``FREEZE_MISSES`` and ``THAW_MISSES`` change at the edge at
which their ``CONTROL`` write is performed.

Units
=====

Each unit lies in one region of the floorplan (section `Floorplan`_). The
next table lists them.

============================= ================================================ ==========================
Unit                          Content                                          Region
============================= ================================================ ==========================
Ingress                       ACC registers, ``desc_ready``, slot insertion    west edge
Member map                    64x64 macro, slot select, key (MMR, MMS)         west edge
Hash                          four XOR folds of the key                        in the bank tiles
Bank tiles (4)                two 128x64 macros, index and key registers,      bank column and its west
                              write registers, collision forward, compare      side
Stash                         ``STASH_DEPTH`` entries, write register,         south edge
                              parallel compare
Merge                         priority merge, multiple-hit count, table        below the bank column
                              address (MRG, SRD)
Subinterface table            two 2048x39 macros, row capture (SDT)            east side
Result                        RES registers                                    east edge, below the table
Engine and staging queues     ten queues, phase control, engine write          west half
                              registers
Register block                handshake, clock-domain crossing, registers,     west centre, read-back
                              miss counters, read-back capture                 below the bank column
Clock, reset and scan         clock entry, reset synchronizers                 pins at the south-west
                                                                               corner
============================= ================================================ ==========================

The staging queues are the largest block of standard-cell area. A bank
item holds two 45-bit entries, two 7-bit rows and two present bits (106
bits), and the 80 items come to about 8,200 scan flops, or about 3,000 um2
of cells.

Each bit of ``CONFIG.REVISION`` comes from a tie cell of its own
(``u_revision``), which synthesis keeps, so that a later revision change
can be made in metal alone. Releases 1.3 and 2.0 read 0x13. In 1.3, a
metal-only change on the 1.2 layout, bit 0 is rewired to the tie-high cell
of bit 1, and the tie-low cell of bit 0 stays in place without a load. In
2.0 the cell of every bit holds that bit's level.

Tables and key
==============

Every table is written a full row at a time, since software supplies both
the old and the new contents of a change, so no write needs a read port.
The storage of each table is given in the next table. The fields of a slot,
an entry and the key are in the interface document, section 3.1.

================== ============================ ==========================================
Table              Storage                      Row
================== ============================ ==========================================
Member map         1 x 64x64, row = port        slot 0 in bits 31:0, slot 1 in bits 63:32
Bank entry         2 x 128x64 per bank          48-bit entry in bits 47:0, bits 63:48 zero,
                                                index bit 7 selects the macro and bits 6:0
                                                the row
Stash entry        ``STASH_DEPTH`` x 48 flops   the bank entry's 48 bits
Subinterface row   2 x 2048x39, row = pointer   attributes 38:0 in one macro and 77:39 in
                                                the other
================== ============================ ==========================================

An entry matches a lookup of epoch ``e`` when it is valid, its key is equal
and its epoch is 0 or ``e``. More than one match is a software fault. The
merge then takes the lowest bank, then the stash in entry order, and counts
the event in ``MULTI_HIT``. A lookup with no match is counted in
``MISS_COUNT`` instead, unless the counters are frozen, as a table miss or
a port miss by its slot-found bit (section `Lookup pipeline`_).

The key is {bundle, outer present, outer VID, inner present, inner VID}.
The untagged-frame rule and the zeroing of an absent VID are given in the
interface document, section 3.1. They make the key depend only on the tags
that the frame carries, so stray field contents never cause a miss.

Hash
====

Index bit ``j`` of bank ``b`` is the XOR of the key bits set in mask
``HASH_MASK[b][j]``, so each bank has a 34 x 8 matrix over GF(2). The 32
masks are given in the interface document, section 3.1, and in the RTL
package. Index bit 7 selects the bank's macro and bits 6:0 its row.

Rules
-----

The masks meet the rules of the next table. The mask check verifies every
rule on the package's masks.

================================== ===========================================
Rule                               Effect
================================== ===========================================
every mask has an odd number of    complementary keys give complementary
key bits (7, 9 or 11)              indices in every bank, so every index bit
                                   toggles under the power virus
in every bank the outer VID bits,  each field alone reaches every row of every
the inner VID bits and the bundle  bank
bits each have rank 8
in every bank the low 8 bits of    256 VLANs of one bundle that differ only in
each VID have rank 8               the low byte of one VID (an aligned block
                                   such as 256 to 511) fill 256 distinct rows
any two banks stacked have rank    keys that share a row in one bank share a
16, and all four have rank 32      row in another only as often as with
                                   independent hashes (1 in 256), and a key
                                   shares its row in all four banks with at
                                   most three other keys
any two banks stacked have rank    keys of neighbouring bundles with
11 on the low three bundle bits    contiguous VLANs never collide in two
and the low byte of either VID     banks at once
================================== ===========================================

Note that the low-byte rule covers aligned blocks only. A run of 256 VLANs
that crosses a multiple of 256 changes bit 8 as well. Outer VIDs 100 to 355
on one bundle, for example, fill between 156 and 228 distinct rows,
depending on the bank. A rotation of one
fold cannot meet the stacked-rank rule, because key bits that do not wrap
collide alike in every bank.

Choice of masks
---------------

The masks come from a seeded random search (``tests/hash_masks.py``). Each
candidate bank has eight masks of 7, 9 or 11 key bits and is kept only if it
meets the rules alone and stacked with the banks already kept. Each seed's
four banks are then tried in a cuckoo placement (random-walk insertion, up
to 5,000 moves for a key) of the key sets of the next table, 38 in all, each
of which must leave no more than ``STASH_DEPTH`` keys for the stash. Seed 30
is the first seed below 40 that leaves none in any set, and its masks are
the ones in the package. The first masks, from seed 3, met the first four
rules and a smaller selection of six sets, but left 104 keys for the stash
when the testbench's placement run loaded eight bundles of 125 inner VLANs
from 1. The pair rule on the low bundle bits and the low VID byte was added
for that case, and the family of contiguous sets below was widened to
cover it.

============================ ==================================================
Set                          Keys
============================ ==================================================
1,000 random                 34-bit keys drawn from seed 99
4 x 250 outer                bundles 0 to 3, outer VIDs 100 to 349
2 x 500 outer                bundles 3 and 9, outer VIDs 1 to 500
8 x 125 inner                bundles 0 to 7, outer VID 10, inner VIDs 200 to 324
1 x 1000 outer               bundle 5, outer VIDs 1 to 1000
4 x 250 double-tagged        bundles 0 to 3, outer VIDs 300 to 549 with inner
                             VIDs 2000 to 2249
contiguous family (32 sets)  4 x 250, 2 x 500, 8 x 125 and 1 x 1000 keys,
                             bundles from 0 or from 1, VIDs from 1 or from 100,
                             on the outer tag or on the inner tag under outer
                             VID 10
============================ ==================================================

These sets were used to choose the masks, so they are not held out, and the
testbench's placement sets are members of the family. That they need no
stash entry shows only that the chosen masks meet their own selection test.

Member changes
==============

Epochs
------

The current epoch E is two bits and runs 1, 2, 3, 1. It is never 0, because
epoch 0 marks a stable entry that every lookup matches. Every lookup carries
the E at which its descriptor was accepted and keeps it to the end of the
pipeline. A commit at epoch E runs the phases of the next table. The
register view of the same phases is in the interface document, section 5.1.

========= ================================== =============== ===============
Phase     Engine action                      Old entry       New entry
========= ================================== =============== ===============
idle      none                               valid, epoch 0  not present
prepare   one write a cycle on each port     valid, E        valid, E+1
flip      E becomes E+1 once every prepare   valid, E        valid, E+1
          write has reached its macro
drain     waits until no stage register      valid, E        valid, E+1
          from ACC to SRD holds a valid
          lookup of epoch E
retire    one write a cycle on each port     invalid         valid, epoch 0
idle      ``RESULT`` reads complete          invalid         valid, epoch 0
========= ================================== =============== ===============

A lookup of epoch E therefore matches the old entry and never the new one,
and a lookup of E+1 matches the new entry and never the old one. Entries
outside the change list keep epoch 0 and match both. A descriptor accepted
at the flip edge still carries E. An engine write reaches its table two
edges after the engine registers it (one edge into the tile or stash write
register, one into the macro or entry), so the flip follows the last prepare
write by two cycles. Drain lasts at most as long as the pipeline from ACC to
SRD. Old subinterface rows may be reused once the commit reads complete.

Same-edge collisions
--------------------

A macro that reads and writes one row at the same edge gives unknown read
data in the wrapper models, since no datasheet promises otherwise. Each bank
tile and the member map compare the write row with the read row in the
cycle before the edge, register the outcome with the write word, and in the
next cycle replace the macro's read data with that word. A lookup therefore
reads the new word of a row that the engine writes at its read edge. The
stash compare sees an entry as it was before its write edge.

The compare sits beside the macro and feeds nothing back into the engine,
and the engine never waits on a lookup. The check of new lookups against
in-flight writes is thus one cycle of logic, from the two row addresses to a
register. The protocol tolerates old or new data in every phase, so the
forward is needed only to avoid unknown data, not for ordering.

The epoch protocol is model-checked at the smallest size at which a lookup
and a change collide, at message level for the register commands and engine
phases and cycle by cycle for the pipeline with the collision forward. Both
models run with ``make model``.

Change items and staging
------------------------

Software stages a change list in ten queues of eight items, one queue for
each write port: the member map, the eight bank macros and the stash. An
item holds a new entry and its place and an old entry and its place, each
with a present bit. Queue numbers, place formats and the push registers are
in the interface document, section 5. The engine supplies the valid and
epoch fields. For a member-map item each phase writes the whole row once,
with the old entry in the slot that the place names and the new entry in the
other slot.

Each bank row or stash entry must appear at most once in a commit, since a
row written twice in one phase would hold only its last version while
lookups of both epochs still need it. A key's new version therefore goes to
another bank or to the stash, never to the row that holds its old version.
The register block enforces this by refusing a push to a bank or stash
queue in which the place of a present entry equals the place of the item's
other present entry or of a present entry already in that queue. In the
member-map queue an item's one row is compared only with the rows of the
items already queued, so an item whose old and new entries share a row,
which changes one port's slot make-before-break, is accepted (the
interface document, section 5). A refused push sets
``STAGE_ERROR``, changes no queue, and makes a later ``COMMIT`` read
rejected.

Resets and initialization
=========================

Each domain can be reset alone. The outcomes seen at the ports, including
those of an access cut by either reset, are given in the interface document,
section 8.

A core reset drops every lookup in flight and clears the stash valid bits,
the engine, the staging queues, ``MULTI_HIT``, ``MISS_COUNT`` and
``MISSES_FROZEN``, and sets E to 1. Every macro enable is held low while
the reset is asserted. After ``rst_n`` is released, the engine writes an
all-zero, and so invalid, word into every row of the member map and of each
of the eight bank macros in parallel, which takes 128 cycles.
``desc_ready`` stays low, register requests are held, and ``PHASE`` reads
init. Both ports then open.

The subinterface table is not swept. Its enables are forced low
asynchronously, so a reset asserted during a slot write can leave a row
with mixed data. The table's content is therefore undefined after a core
reset, and software must rewrite every row before an entry points at it.
The reference model fills the table with random data at each core reset.

Every core reset sets ``STATUS.CORE_RESET``, which stays set until software
clears it, and sets ``RESULT`` to aborted. A ``COMMIT`` while
``CORE_RESET`` is set is acknowledged and not run, and ``RESULT`` keeps
reading aborted. An access still in flight at a core reset, a ``COMMIT``,
``CLEAR_RESET`` or ``FREEZE_MISSES`` among them, is completed by the
register-port side with read data 0 and is never performed by the core
after the reset, for the ``cfg_clk`` periods of the interface document,
section 4 (section 8.1 gives the rule). The exception is a request raised
just after a register-port reset, which a core reset beginning within three
``cfg_clk`` cycles of that release can hold instead of cut, so that the core
performs it after initialization (section 8.2).

A register-port reset ends only the transfer in progress from that side.
An access that the core had already started completes without an
acknowledge, the read-data register that crosses back is not reset, and no
lookup or commit is disturbed.

Register-port crossing
======================

The register port uses a four-phase handshake (the interface document,
section 4). The request level crosses into ``clk`` through a two-flop
synchronizer, and the held address and data cross as qualified data,
sampled only after the request has crossed. The core raises its acknowledge
only while the synchronized request is high and holds it until the request
falls, and the acknowledge level returns through a two-flop synchronizer in
``cfg_clk``. A write takes about five ``cfg_clk`` cycles, about 25 core
cycles at the base grade and 30 at the fast grade. Every path between the
two clocks, and every asynchronous reset input, is bounded to one core
period of the grade (833 ps or 1000 ps), so the held fields settle well
before the synchronized level that qualifies them.

Memories
========

The eleven macros are ASAP7 fakeram views, each behind a wrapper of the
project's own that ties both clocks of a register file to ``clk``, holds
every write mask high and ANDs every enable with the reset synchronizer
output. The next table lists them with the estimated power of one macro at
one access per port every cycle. That power scales with the access rate, so
it is given at each grade's core clock.

================== ====================== ===== ============= ===== =================== ======== ========
Use                Macro                  Count Size (um)     Ports Wrapper             1.2 GHz  1.0 GHz
================== ====================== ===== ============= ===== =================== ======== ========
Member map         ``fakeregfile_64x64``  1     8.36 x 28.0   1R1W  ``lif_rf64x64``     1.8 mW   1.5 mW
Hash banks         ``fakeregfile_128x64`` 8     8.36 x 33.6   1R1W  ``lif_rf128x64``    3.0 mW   2.5 mW
Subinterface table ``fakeram7_2048x39``   2     20.33 x 166.6 1RW   ``lif_sram2048x39`` 4.8 mW   4.0 mW
================== ====================== ===== ============= ===== =================== ======== ========

The macros cover 9,255 um2. All signal pins lie on the left edge on M4. The
register files have read data at the bottom and clocks at the top. The
2048x39 has read data in its lower 68 um and address and clock in its upper
25 um. The subinterface table has one port, which slot writes share with
lookups without conflict because a write uses the bubble of its slot.

The behavioral models are the project's own, since the kit's models do not
match the views' pins. A read is synchronous, and a read of a row written at
the same edge gives unknown data. The views are characterized at one corner
(TT, 0.70 V, 25 C), so every macro arc carries a 10% derate (218 ps
clock-to-output becomes 240 ps), and every figure that rests on the views,
timing and power alike, is an estimate.

Floorplan
=========

Outline
-------

The die is twice as tall as it is wide. Utilization is 54%, counted as the
standard-cell area after scan insertion plus the macro area, over the core
area at the floorplan, before taps, clock tree and repair. The core area is
therefore (cell area + 9,255 um2 of macros) / 0.54, and with H = 2W the core
side is W = sqrt(core area / 2). The outline is fixed at RTL freeze from the
netlist of that time. Until then the floorplan must fit every outline in the
likely range, whose ends the next table derives at about 0.13 um2 a cell.

================= =============== ================= ===================== ==================
Cells             Cell area (um2) Core area (um2)   W x H (um)            Use
================= =============== ================= ===================== ==================
about 20,000      2,600           21,954            104.8 x 209.5         small outline
about 50,000      6,500           29,176            120.8 x 241.6         planned outline
================= =============== ================= ===================== ==================

Macro groups
------------

Macro footprints are the LEF sizes with a 2 um halo on every side. The two
macros of a face-to-face pair are 8 um apart at their pin edges, and after
their halos that channel leaves 4 um of width for cells. The groups are
given in the next table.

================== ================================================ ============== ===============
Group              Arrangement                                      Footprint (um) Channel (um2)
================== ================================================ ============== ===============
Subinterface table two ``fakeram7_2048x39`` face to face, west one  52.7 x 170.6   666
                   mirrored (MY)
Bank tile          two ``fakeregfile_128x64`` face to face, west    28.7 x 37.6    134
                   one mirrored (MY)
Bank column        four tiles stacked, at least 4 um between        28.7 x 150.4   538
                   macros
Member map         ``fakeregfile_64x64``, mirrored (MY) so its      12.4 x 32.0
                   pins face east
================== ================================================ ============== ===============

The tiles stand in one column beside the table at every outline. A 2 x 2
block of tiles is 57.4 um wide, which beside the table leaves no room for
the merge in a 121 um core and does not fit a 105 um one at all.

Regions
-------

The placer is not fenced. The macros are fixed by the floorplan script, and
every unit of standard cells settles where its nets pull it, so the
regions below are measured from the layout and not imposed. Timing,
congestion and IR drop meet their limits without fences. In um from the
core's south-west corner of the frozen outline (123.66 x 247.32, section
`RTL freeze`_), the table covers x 72.95 to 121.63 and y 77.79 to 244.39,
the bank column x 44.23 to 68.95 and y 95.04 to 245.28 with tile 0 at the
top and a tile pitch of 38.88, and the member map x 2.05 to 10.41 and
y 79.92 to 107.92.

A unit holds the cells under its instances. Synthesis leaves the gates of
the smaller modules unnamed in ``u_lookup`` and ``u_control``. Each such
gate is counted in the unit of its own module whose registers its output
cone reaches most, or else the unit whose registers feed it most. Buffers
that the flow adds belong to no unit (267 um2 at placement, 1,267 um2 with
the clock tree after the ECO).

A region is the box that holds 90% of its unit's cell area, bounded by
equal area quantiles of the cell centres in x and in y. It was measured on
the placement of route-6 and on the ECO database of route-6, and the two
boxes are joined and rounded outward to whole um. Release 2.0 is
synthesized and placed again at the fast grade's period, and its units
settle in the same arrangement with other spreads, so the table now gives
the boxes measured on the placement and on the ECO database of run
route-2.0-3, joined and rounded outward in the same way. Against the 1.x
table, which stands in the earlier releases' commits, 12 units of the
first 2.0 placement with spares (route-2.0-2) had less than 85% of their
area in their regions (the staging
queues, the register block, the merge, the bank tile 3 and both reset
synchronizers). The floorplan check reads
the regions from this table and requires at least 85% of every unit's cell
area within its region grown by 1 um. The pull of a unit is the number of
its nets, through the flow's buffers and without scan inputs or nets of
more than 64 pins, that reach a macro, a port group or another unit, also
on the placement of route-6. ``make region-report`` repeats the
measurement. The regions are given in the next table, with the cell area
and its centroid at placement and after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 13 22 8 8 9 12 28

   * - Region
     - Instances
     - x (um)
     - y (um)
     - Area (um2)
     - Centroid (um)
     - Reason
   * - Ingress
     - ``u_lookup/u_ingress``
     - 0 to 35
     - 42 to 78
     - 26.5 and 27.5
     - (5.3, 57.4) and (5.4, 57.4)
     - ACC registers at the descriptor pins (64 nets, west edge at y 46.2
       to 77.7), feeding the key (35) and the stage flags (40).
   * - Member map and key
     - ``u_lookup/u_member_map``
     - 6 to 60
     - 43 to 83
     - 122.8 and 127.2
     - (22.0, 71.7) and (21.9, 71.6)
     - 205 nets to the member map, whose pins face east at x 10.4, and 72
       write nets from the map queue. The key registers reach east toward
       the tiles.
   * - Stage control
     - ``u_lookup/u_sideband``
     - 40 to 111
     - 42 to 107
     - 160.4 and 162.8
     - (86.8, 59.5) and (87.0, 59.6)
     - Valid bits and slot flags of MMR to SDT, strung along the pipeline
       from the ingress (40 nets) to the result stage (52) below the
       column and the table, so the region is a band and not a block.
   * - Bank tile 0
     - ``u_lookup/g_bank[0].u_tile``
     - 37 to 64
     - 89 to 237
     - 183.5 and 188.5
     - (49.8, 209.8) and (49.7, 209.7)
     - 384 nets to its two macros and 112 write nets from its queues. The
       write registers stand west of the column and the key, forward and
       compare registers in the tile channel, while the pointer and part
       of the read-back run down the column to the merge.
   * - Bank tile 1
     - ``u_lookup/g_bank[1].u_tile``
     - 35 to 59
     - 95 to 197
     - 182.3 and 186.7
     - (47.8, 177.9) and (47.7, 177.7)
     - As tile 0, beside its macros at y 172 to 206 (384 and 112 nets),
       with the pointer and read-back down to the merge.
   * - Bank tile 2
     - ``u_lookup/g_bank[2].u_tile``
     - 33 to 59
     - 84 to 157
     - 182.4 and 185.9
     - (50.2, 130.0) and (50.2, 129.6)
     - As tile 0, beside its macros at y 133 to 167 (384 and 112 nets).
       After the ECO the region reaches east to the merge.
   * - Bank tile 3
     - ``u_lookup/g_bank[3].u_tile``
     - 48 to 71
     - 69 to 118
     - 183.9 and 187.6
     - (58.6, 83.8) and (58.7, 83.7)
     - 382 nets to the lowest pair of macros (y 95 to 129) and 112 write
       nets from its queues, which lie south of it, so the whole tile sits
       at and below the column's south end, beside the merge.
   * - Stash
     - ``u_lookup/u_stash``
     - 39 to 105
     - 2 to 45
     - 1516.7 and 1557.0
     - (74.3, 21.2) and (74.3, 21.2)
     - No macro or port pulls it. Its nets go north to the stash queue
       (57 write nets), the read-back capture (52), the merge and the
       tiles, and as the largest lookup unit it fills the free band along
       the south edge.
   * - Merge
     - ``u_lookup/u_merge``
     - 50 to 97
     - 78 to 108
     - 9.5 and 9.0
     - (85.8, 92.8) and (85.1, 93.9)
     - Hits and pointers of the four tiles (12 nets each) and the stash
       (13) meet below the column, next to the table's address pins at
       its south end (y 86 to 104 in MX).
   * - Subinterface table
     - ``u_lookup/u_subif_table``
     - 96 to 99
     - 111 to 146
     - 29.0 and 29.9
     - (97.2, 129.4) and (97.2, 129.5)
     - Row capture in the table channel, 39 nets from each macro and 78
       on to the result stage and 79 to the read-back capture.
   * - Result stage
     - ``u_lookup/u_result``
     - 96 to 119
     - 60 to 106
     - 65.1 and 67.5
     - (108.3, 74.7) and (108.3, 74.6)
     - RES registers at the result pins (128 nets, east edge at y 61.7 to
       75.8) below the table, with 78 nets from the row capture.
   * - Read-back capture
     - ``u_lookup/u_readback``
     - 41 to 98
     - 75 to 118
     - 62.4 and 63.6
     - (60.6, 97.0) and (60.7, 97.3)
     - Between its sources and the register block: 85 nets to the
       register block, 79 to the row capture, 66 to the member map and
       about 53 to each tile.
   * - Map queue
     - ``u_control/u_engine/g_queue[0].u_queue``,
       ``u_control/u_engine/u_map_walker``
     - 2 to 21
     - 30 to 67
     - 297.1 and 306.0
     - (9.9, 48.1) and (9.8, 47.9)
     - 72 write nets to the member map, south of the macro on the west
       edge.
   * - Tile 0 queues
     - ``u_control/u_engine/g_queue[1].u_queue``,
       ``u_control/u_engine/g_queue[2].u_queue``,
       ``u_control/u_engine/g_bank[0].u_bank_walker``,
       ``u_control/u_engine/g_bank[1].u_bank_walker``
     - 7 to 37
     - 122 to 238
     - 904.0 and 935.0
     - (24.1, 195.8) and (24.1, 196.3)
     - 112 write nets to tile 0, whose write registers face them from
       the west side of the column at the tile's height.
   * - Tile 1 queues
     - ``u_control/u_engine/g_queue[3].u_queue``,
       ``u_control/u_engine/g_queue[4].u_queue``,
       ``u_control/u_engine/g_bank[2].u_bank_walker``,
       ``u_control/u_engine/g_bank[3].u_bank_walker``
     - 2 to 29
     - 138 to 208
     - 904.1 and 929.3
     - (13.4, 176.3) and (13.4, 176.6)
     - 112 write nets to tile 1 and 39 item nets from the register
       block, below the tile 0 queues.
   * - Tile 2 queues
     - ``u_control/u_engine/g_queue[5].u_queue``,
       ``u_control/u_engine/g_queue[6].u_queue``,
       ``u_control/u_engine/g_bank[4].u_bank_walker``,
       ``u_control/u_engine/g_bank[5].u_bank_walker``
     - 13 to 82
     - 62 to 130
     - 907.6 and 940.9
     - (36.3, 89.9) and (36.5, 89.9)
     - 112 write nets to tile 2 and 60 item nets from the register block.
       The queues above push them south of the tile.
   * - Tile 3 queues
     - ``u_control/u_engine/g_queue[7].u_queue``,
       ``u_control/u_engine/g_queue[8].u_queue``,
       ``u_control/u_engine/g_bank[6].u_bank_walker``,
       ``u_control/u_engine/g_bank[7].u_bank_walker``
     - 22 to 103
     - 42 to 79
     - 906.8 and 936.3
     - (63.2, 57.9) and (63.6, 58.0)
     - 112 write nets to tile 3, whose write registers lie below the
       column, so the queues spread east in a band under the column and
       the table, north of the stash.
   * - Stash queue
     - ``u_control/u_engine/g_queue[9].u_queue``,
       ``u_control/u_engine/u_stash_walker``
     - 14 to 42
     - 15 to 50
     - 460.8 and 457.7
     - (26.8, 31.7) and (26.9, 32.0)
     - 57 write nets to the stash, on its north side.
   * - Engine control
     - ``u_control/u_engine``
     - 25 to 41
     - 71 to 102
     - 17.0 and 16.7
     - (31.7, 86.2) and (31.7, 86.3)
     - Phase control of all ten queues (33 nets to the tile 3 queues, 20
       to the register block), in the middle of the queues' stack.
   * - Register block
     - ``u_control/u_regs``, ``u_control/u_cfg_port``
     - 28 to 42
     - 93 to 169
     - 253.6 and 256.6
     - (36.5, 119.9) and (36.6, 120.1)
     - 85 nets to the read-back capture, 99 item nets to the tile 1 and
       tile 2 queues and 78 write nets to the table hold it in the middle
       of the west half, with its centroid about 130 um south of its pins
       on the north edge (x 29.1 to 42.0).
   * - Core reset
     - ``u_core_reset``
     - 12 to 14
     - 88 to 89
     - 0.8 and 0.8
     - (13.5, 88.8) and (13.5, 88.8)
     - Its output fans out over the whole ``clk`` domain, and the
       placer put the four cells beside the ingress, about 70 um north of
       ``rst_n``.
   * - Register reset
     - ``u_cfg_reset``
     - 34 to 36
     - 241 to 243
     - 0.8 and 0.8
     - (35.2, 242.1) and (35.5, 242.1)
     - At ``cfg_rst_n`` on the north edge.

The lookup units follow the data flow from the west pins to the east
pins below the bank column, and the ten staging queues stack down the west
half in tile order, each level with or just south of the write registers
of its tile. Regions
overlap where units share space, chiefly under the column's south end,
where the tile 3 logic, the merge, the read-back capture and the stage
flags meet. The member map stands against the west edge at y 79.92 to
107.92, inside the band of 30 to 110 um that the floorplan keeps for it,
and the clock and reset pins lie within 10 um of the south-west corner. The
floorplan script derives every macro place from the outline and the LEF
sizes by query.

The fit of the macro groups at both ends of the range is shown in the next
table, which the floorplan check repeats on every run.

================================= ================ ================
Check                             104.8 x 209.5    120.8 x 241.6
================================= ================ ================
table and column side by side     83.0 of 104.8    83.0 of 120.8
width west of the bank column     21.8             37.8
table height with 2 um top margin 172.6 of 209.5   172.6 of 241.6
height below the table            36.9             69.0
height below the bank column      57.1             89.2
================================= ================ ================

Pins are placed by edge: descriptor ports on the west, result ports on the
east, the register port with ``cfg_clk`` and ``cfg_rst_n`` on the north,
and ``clk``, ``rst_n`` and the scan ports on the south, with the clock and
reset at the west corner. Signals route on M1 to M7, and M8 and M9 carry
power only.

Orientation and blockages
-------------------------

Every macro has its pins facing logic, lies on the placement grid, and is
placed R0 or MY. The table may take MX and R180 instead, as the orientation
trial decides. In R0 the table's read data leaves from the south of each
macro, toward the result corner, and its address and clock pins are at the
north end. Flipped (MX), the clock and address pins move to the south end,
about 160 um closer to the block's clock pin and beside the merge, and the
read data leaves from the north end. The trial placement compared the two
on insertion delay and on the read-data path, and the table is placed MX
(east macro) and R180 (west macro) with no transport stage.

Soft placement blockages cover only the gaps between tiles and between the
bank column and the table. The tile channels and the table channel hold the
addressing, compare and read capture, so no blockage may overlap them.

Clocking and test
=================

Clock tree
----------

``clk`` enters at the south-west corner. Its farthest sinks are the table's
clock pins, about 100 um east and 230 um north of the pin in R0, and the
result registers in the south-east. The trunk therefore splits at the pin.
An east branch runs along the south on M6 to taps south-west and
south-east of the table, and a north spine runs on M7 to taps at the
middle and the north of the bank column. Both are buffered and routed at
double width and spacing. The tree below each tap is built with a skew
bound. The macro clock pins hang on the register tree, aimed 30 ps ahead
of the registers that launch into each macro at SS, because the macros'
write and address inputs have over 200 ps of setup slack and a 50 ps hold
time. Clock buffers are kept out of the bank-tile channels, where the
virus load is densest.

Every clock gate drives at most 24 registers within 30 um and stands among
them. A gate whose registers are more, or spread wider, gets a copy for
each such cluster, with the same enable and test inputs. A gate then
drives its registers as a leaf buffer would, so the tree below a tap needs
no delay to balance its ungated registers against the gated ones. A tap
gets delay buffers ahead of it only where they bring its mean arrival
nearer the latest tap's without making its last register the latest.
The gates are ICGx5 cells in LVT, which the tree builder may size, though
not into the DC cells, which are over twice as large. The descriptor
registers' gates, and those of the register port's input registers, are
hung high enough in the tree that their registers arrive no later than
their clock's mean, since the inputs' minimum delay counts from the mean.

Insertion delay must stay within 350 ps at SS from the pin, and skew within
80 ps over every sink, macro clock pins included. The next table shares the
insertion limit along the longest branch.

==================================== ============
Segment                              Budget (ps)
==================================== ============
trunk, pin to tap                    150
tree below the tap                   120
clock gate and leaf net              60
margin                               20
total                                350
==================================== ============

Clock buffers and clock gates are LVT or SLVT cells. ``cfg_clk`` enters on
the north edge beside the register block and drives a small local tree.
Insertion delay and skew are measured from the routed database by the
project's own script, which comes with the clock tree.

Clock gates
-----------

Clock gates sit behind a wrapper around the kit's ICG cell, with the test
enable on ``scan_en``. The domain's reset is ORed into every enable, so that
the synchronous reset is clocked in. The enables are given in the next
table.

=================================== ==============================================
Registers                           Enable
=================================== ==============================================
stage data registers                incoming valid bit or slot flag, or reset
stash entry                         its write, or reset
staging-queue entry                 its write, or reset
configuration registers             their write, or reset
read-back registers                 their read slot, or reset
=================================== ==============================================

Valid bits, slot flags, state machines and status registers are never
gated.

Scan
----

Eight scan chains are stitched by location after global placement,
taking the registers of one clock gate in one run, so that a shift path
between neighbours mostly shares their clock down to the gate. Chains 0 to
6 hold ``clk`` registers and chain 7 the ``cfg_clk`` registers, so no
chain crosses domains, and no chain ends on a synchronizer's first stage.
Synchronizers and reset synchronizers sit behind their own wrappers. Shift
runs at 100 MHz on both clocks, and ``scan_en`` gets its own buffer tree.

Power
=====

Grid
----

The standard-cell rails on M1 and M2 are strapped by M5 and M6 at a fine
pitch, then by M7. M8 and M9 carry power only. The macros are joined by M5
straps across their M4 power pins. Power enters through a bump array at a
50 um pitch over the whole block, VDD and VSS alternating in a checkerboard,
so each rail's nearest bumps are 70.7 um apart. The array is registered with
a VDD bump at (25, 25) um from the die's south-west corner, and each bump
feeds the M9 straps under its 16 um landing pad.

IR budget
---------

Static drop must be at most 3% per rail at 1.25 times the virus power of
the grade. Drop is linear in load current, so the limit at the virus run's
own power is 3% / 1.25 = 2.4%, which is 16.8 mV of the 0.70 V typical
supply. The limit is the same at both grades. The bumps feed the block's
own M9, so no drop of a higher level adds to it and the whole limit belongs
to this block. Drop is analysed at the typical corner on the virus run's
power window (section `Power virus`_) at the grade's period, with the
macros' estimated power at the grade's rate added per instance. IR maps are
kept before and after each hot-spot fix.

The macro load at one access per port every cycle is
2 x 4 mW + 8 x 2.5 mW + 1.5 mW = 29.5 mW, or 42 mA at 0.70 V, at the base
grade, and 2 x 4.8 mW + 8 x 3.0 mW + 1.8 mW = 35.4 mW, or about 51 mA, at
the fast grade. The next table shares it out. The shares are the same at
both grades.

================== ===== ========= ========= ========== ==================
Group              Count 1.2 GHz   1.0 GHz   Share      Region
================== ===== ========= ========= ========== ==================
Hash banks         8     24.0 mW   20.0 mW   67.8%      bank column
Subinterface table 2     9.6 mW    8.0 mW    27.1%      east side
Member map         1     1.8 mW    1.5 mW    5.1%       west edge
total              11    35.4 mW   29.5 mW   100%
================== ===== ========= ========= ========== ==================

The bank column carries two thirds of the macro power on 15% of the core,
beside the four 64-bit read buses and the compare. It is the expected hot
spot, and the north clock spine passes it.

Power virus
-----------

The virus is the testbench run ``+test=virus``. It offers a descriptor
every cycle and meets these rules:

* Consecutive descriptors alternate between two whose keys are bitwise
  complements, on ports that are complements of each other and with
  complementary metadata. For example, bundle ``b`` double-tagged with both
  VIDs 4095, and bundle ``255 - b`` untagged on a port without a port VLAN
  ID. With every mask odd, every index bit of every bank and the macro
  select toggle on every lookup.
* In every bank the two rows that the keys read hold entries that are
  complements except for their valid and epoch bits, and one bank holds the
  two keys themselves. Every read-data bit and every compare input then
  toggles, both lookups hit, and their pointers and subinterface rows are
  complements. The stash is full.
* The staged change list fills all ten queues, and every item has an old
  and a new entry, with complementary words on consecutive writes.

Staging through the register port costs about 25 core cycles a register
write at the base grade and five writes an item, so the 80 items take
about 10,000 cycles, against 8 to 16 cycles of writes on each port in each of prepare and retire.
Activity averaged over the whole run would leave the write ports idle over
99% of the time and nearly omit the engine. The power window is therefore
one full commit, from the cycle of its first prepare write to that of its
last retire write, 45 cycles in all. Every bank macro and the stash are
written for 16 cycles of each phase and the member map for 8, because a
member-map row holds both slots, while lookups run every cycle. No port
writes in the 13 cycles of flip and drain between the phases. The first
prepare write comes 11 cycles after the edge at which the commit's request
is sampled. Only register slots write the subinterface table, so it is only
read in the window. The run prints the window's ends as
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, and sign-off's power
and IR checks take that window by name. The run also prints
``FIGURE lookup_rate_pct``, results per cycle over the same window in
percent, which must be 100, and every run prints ``FIGURE latency_cycles``,
its longest latency.

The testbench fixes this schedule in cycles, and sign-off counts the virus
run's writes against it. An RTL change, for timing or for any other reason,
must therefore keep the engine's write schedule as well as the cycle
behaviour at the ports. A walker that gains a register stage must win the
cycle back inside the commit's start, because a late first write fails the
write count and leaves an idle cycle in the power window. Every testbench
run, and with it the virus window, power and IR, is made at the core period
of the grade being signed off.

Power and area budget
---------------------

Sign-off reports the power of the virus window in groups. The clock,
sequential and combinational groups are the cells that the layout
controls. The macro group holds two parts. One is the internal power of
the kit's macro Liberty views, which sign-off reads as it reads any
cell's. The other is the estimate of section `IR budget`_ at the grade's
rate (29.5 mW at the base grade, 35.4 mW at the fast grade), which
sign-off adds to each instance. Both count the same accesses, so their sum
overstates the macros' power. IR drop is judged at that sum, which is
pessimistic, and the integration notes give the power at the estimate
alone beside it.

The budgets of the next table hold for every layout after release 1.0, at
both grades. They were set from the breakdown of the release-1.0 run at
1.0 GHz. The fast grade's power budget is the base grade's at the same
energy per cycle (18.0 mW x 1.2 = 21.6 mW), and its hold-buffer and
cell-area budgets are not eased. Cell area counts the placed cells without
fill, taps and macros, spares included, from their LEF sizes.

Releases 1.0 to 1.3 ran at 1.0 GHz. Release 1.1 was measured in
run signoff-6 (run record 011) and release 1.2, whose ECO adds its cells
and the spare clusters to the 1.1 layout, in run signoff-7 (run record
013). Release 1.3 adds the freeze of the miss counters as a metal-only ECO
on the spare cells of the 1.2 layout, measured in run signoff-8 (run
record 015). It places no new cell, so its cell area and hold buffers are
those of release 1.2. Release 2.0 is laid out again and signed off
against the budgets of both grades (section `Speed grades`_), in runs
signoff-10 (fast grade) and signoff-9 (base grade) on route-2.0-4.
Derivative Q is held to the base grade's budgets, in run signoff-11 on
route-q-3.

=========================================== ============ ============ ============= ============= ============= ============= ============= ============= =============
Item                                        Budget, fast Budget, base Release 1.0   Release 1.1   Release 1.2   Release 1.3   2.0 fast      2.0 base      Q
=========================================== ============ ============ ============= ============= ============= ============= ============= ============= =============
Clock, sequential and combinational power   21.6 mW      18.0 mW      20.1 mW       16.9 mW       17.0 mW       17.0 mW       20.6 mW       17.4 mW       17.3 mW
Hold buffers                                1,000        1,000        2,803         618           672           672           832           832           972
Cell area                                   8,300 um2    8,300 um2    8,501.6 um2   7,939.4 um2   8,068.0 um2   8,068.0 um2   8,127.9 um2   8,127.9 um2   8,099.5 um2
=========================================== ============ ============ ============= ============= ============= ============= ============= ============= =============

Timing
======

Every mode is timed at the corners of the next table, with 5% OCV on cells
and nets and 10% on the macros.

========= ================= ========== ===============================
Corner    Supply, junction  RC         Checks
========= ================= ========== ===============================
SS        0.63 V, 100 C     maximum    setup and hold
FF        0.77 V, 0 C       minimum    setup and hold
TT        0.70 V, 25 C      typical    power and IR only
========= ================= ========== ===============================

Clock uncertainty is 30 ps for setup and 8 ps for hold. Port budgets are
relative to the mean clock arrival at the registers, and they are absolute
figures that stay the same at both grades. The fast grade therefore leaves
167 ps less inside the block on the descriptor and result ports. Scan ports
take 30% of their chain's clock period. The next table gives the budgets
with the time that is left inside the block after the budget and the setup
uncertainty at each grade.

.. list-table::
   :header-rows: 1
   :widths: 36 8 20 18 18

   * - Ports
     - Dir
     - Budget
     - Left, fast grade
     - Left, base grade
   * - ``desc_valid``, ``desc_data``
     - in
     - 400 ps
     - 403 ps
     - 570 ps
   * - ``desc_ready``
     - out
     - 400 ps
     - 403 ps
     - 570 ps
   * - ``res_valid``, ``res_hit``, ``res_data``, ``res_meta``
     - out
     - 450 ps
     - 353 ps
     - 520 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 2.5 ns
     - 2.47 ns
     - 2.47 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 2.5 ns
     - 2.47 ns
     - 2.47 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 3 ns (30% of the shift period)
     - 6.97 ns
     - 6.97 ns

The tightest stage is CMP, whose budget at the base grade is given in the
next table. The read buses of the two macros of a tile meet in the tile
channel, so the wire from the read pins to the compare is short.

=================================================== ============
Item                                                Time (ps)
=================================================== ============
period less 30 ps uncertainty and capture setup     about 900
macro clock-to-output, derated                      240
two 2:1 selects (half, collision forward), 34-bit   about 660
equality, epoch and valid terms, pointer select
=================================================== ============

At the fast grade the period is 167 ps shorter, and the structure of the
stage, with the half select and the collision forward ahead of the compare,
is the same. That structure is a fixed point of the architecture. A change
to it lies outside release 2.0 and needs a review of its own.

The stash compare of the key against every entry, and the five-way merge in
MRG, are the other wide paths. SLVT cells are held to 25% of the cells and
are spent first on CMP, the stash compare and MRG. Long paths found in the
trial netlist are mended in the RTL until placed slack at SS, with scan
flops, clock gates, OCV and uncertainty included, is within 5% of the
period. Every timing exception has a written reason in the constraints.

Speed grades
============

Releases 1.3 and 2.0 share the function and differ in implementation.
Release 1.2 was a functional ECO on the 1.1 layout, and 1.3 a metal-only
change on the 1.2 layout. The RTL of release 2.0 carries the 1.3 function
directly, with the register block's assertions, and the block is laid out
again from it. The layout flow closes timing at the fast grade's period,
and the one layout is signed off at both grades. The outline, pins, bumps
and power grid are those of release 1.3, and spare cells are sown by the
layout flow after detailed placement. Software sees no difference between
1.3 and 2.0, nor between the grades.

The constraints take the core period in ps from ``LIF_CORE_PERIOD`` (833
for the fast grade, 1000 by default). The crossing and asynchronous-input
bound follows the period, while the port budgets of section `Timing`_ and
the ``cfg_clk`` and shift rates do not.

The targets of the next table are judged on the one layout at each grade.
None of them eases a limit of this specification. Hold is judged on the
same layout at both grades, so its target is the same. The power,
hold-buffer and cell-area budgets of both grades are given in section
`Power and area budget`_.

=============================================== ================ ================
Item                                            Fast grade       Base grade
=============================================== ================ ================
Setup slack at SS, ``func`` and ``shift``       +15 ps or more   +50 ps or more
Hold slack at FF, ``func`` and ``shift``        +9 ps or more    +9 ps or more
Clock insertion delay at SS (limit 350 ps)      340 ps or less   340 ps or less
Clock skew at SS (limit 80 ps)                  72 ps or less    72 ps or less
Static IR drop per rail at the virus power      2.4% or less     2.4% or less
SLVT share of cells                             25% or less      25% or less
Latency                                         9 cycles         9 cycles
Lookup rate over the virus window               100%             100%
=============================================== ================ ================

Derivative Q
============

Derivative Q is the 2.0 netlist laid out a second time for the square slot
of a four-pipeline chip, whose core runs at 1.0 GHz. The parser abuts the
slot from the south, the forwarding stage from the north, and the register
ring runs down its west side. Q shares the RTL, the testbench, the
synthesized netlist and the function checks with 2.0. Synthesis runs once,
at the fast grade's period of 833 ps, and Q's layout reads that netlist
and never writes it. Q's layout flow repairs toward the base grade's
period of 1,000 ps, its only grade. Everything physical is Q's own, and
the layout of 2.0 stays as released.

One flow serves both layouts. ``LAYOUT`` selects ``flow/layout_lif.tcl``
or ``flow/layout_q.tcl``, which hold every setting that places the design
in its outline: the outline, the macro slots and the fit of the macro
plan, the pin plan, the bump array, the clock taps and trunk, the
hand-off grade and the spare regions. Each layout builds in its own folder
(``build/flow`` and ``build/flow_q``), and Q's placed netlist has its own
equivalence proof (``build/eq_q``).

Outline of Q
------------

The die is a square of 178.47 um. With the margins of 2.0 (1.08 um east
and west, 2.16 um north and south) its core is 176.31 x 174.15 um, which
is 3,265 sites by 645 rows. The 2.0 netlist has 7,320.4 um2 of cells
after scan and 9,255.2 um2 of macros, so utilization is 16,575.6 /
30,704.4 = 54.0%. A square die of 2.0's die area would have given a
173.61 um core and 54.9%, outside the floorplan check's band of 54 ± 0.5%.

Macro plan of Q
---------------

The data flow runs from the south edge to the north edge. Descriptors
arrive in the south, the member map, key and hash follow, the four bank
tiles are read and compared, the merge and the stash join, the table is
read and the result leaves in the north. The engine and the register block
sit toward the west edge, beside the register ring. The macro plan is
given in the next table, in um from the core's south-west corner.

==================== ============================================= ==================== =============
Group                Place                                         x (um)               y (um)
==================== ============================================= ==================== =============
Subinterface table   pair at the east edge, standing, flush with   125.60 to 174.28     4.35 to 170.95
                     the north edge, east macro MX, west R180
Bank column          four tiles west of the table, 4 um from it,   96.88 to 121.60      21.60 to 171.84
                     tile 0 at the north
Member map           above the south edge, east of the descriptor  66.04 to 74.40       6.48 to 34.48
                     and scan pins, MY so that its pins face east
==================== ============================================= ==================== =============

The table is 166.6 um tall (170.6 um with its halos), so it fits the
174.15 um core only standing, along one edge, with 3.5 um to spare. It
stands at the east edge because the west edge belongs to the register
port and the engine, and the bank column stands beside it as in 2.0, so
that the compare, the merge and the table address meet at the table's
south end. West of the column the logic has a strip of 95 um over the
full height (about 16,400 um2), and the 19.6 um below the column hold the
merge and the bank tile 3 logic. The map stands 6.48 um above the core's
south edge, because the rows below it carry the clock trunk along the
south edge. Soft blockages cover the gaps between tiles and between the
column and the table, as in 2.0.

Table orientation of Q
----------------------

In MX each table macro has its address and clock pins at the south end
and its read data at the north end, toward the result pins. In R0 they
trade ends. The two were placed and given a clock tree with the same
settings, and measured at SS with propagated clocks and placement
parasitics (run record 021). The next table gives the figures.

=================================== ============ ============
Figure                              MX           R0
=================================== ============ ============
Read data to the row register       +627.0 ps    +622.5 ps
Result registers to ``res_*``       +282.9 ps    +206.0 ps
Setup WNS after the tree            +115.5 ps    +92.4 ps
Table clock pins, late arrival      296.3 ps     266.7 ps
Latest register, late arrival       342.2 ps     295.8 ps
=================================== ============ ============

The read data to the north pins is 77 ps better in MX. The insertion
delay was worse in MX because its placement put the stash in the
north-west quarter, farthest from the clock pin, while the R0 placement
put it in the south-west. Which quarter the stash takes is not set by the
table, so the clock plan below was changed to serve any quarter, and with
it the MX placement's latest register arrives at 284.8 ps. MX is therefore
kept (``table_orient``), as in 2.0.

Pins of Q
---------

Each interface holds one edge, in bit order, as the next table gives. The
pin plan ``flow/pin_plan_q.tcl`` is generated from the pin table
``flow/pin_table_q.txt`` by ``scripts/pin_plan.py``, and ``make
pin-plan-table`` checks that they agree. Positions are in um along the
edge from its west or south end, snapped to the pin layer's tracks. The
interface document gives the pin map in full.

============== ======== ====== ============================== ===========================
Group          Edge     Layer  Order                          Span (um)
============== ======== ====== ============================== ===========================
Clock, reset   south    M5     ``clk``, ``rst_n``             3.0 and 5.0
Descriptor     south    M5     ``desc_valid``, data 0 to 63,  12.0 to 49.4
                               ``desc_ready``
Scan           south    M5     ``scan_en``, in 0 to 7, out 0  54.0 to 63.2
                               to 7
Register port  west     M4     clock, reset, request, write,  60.0 to 106.1
                               address, write data, ack,
                               read data
Result         north    M5     ``res_valid``, ``res_hit``,    55.0 to 104.5
                               data 0 to 95, meta 0 to 31
============== ======== ====== ============================== ===========================

The clock and reset lie within 10 um of the south-west corner. The
descriptor pins face the parser's outputs over 37.5 um at a pitch of
0.576 um, and the scan pins follow east of them. The result pins stand
over the west half of the column's top, where the result registers
settle between the row registers at the table's north end and the pins.
The register port's pins lie beside the register block at about a third
of the west edge's height.

Regions of Q
------------

The regions of Q are measured as those of 2.0 (section `Regions`_), on the
placement and on the ECO database of run route-q-2, joined and rounded
outward to whole um. The floorplan check reads them from the next table
when it checks Q.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 8 10 16 18

   * - Region
     - Instances
     - x (um)
     - y (um)
     - Area (um2)
     - Centroid (um)
     - Strongest pulls (nets)
   * - Ingress
     - ``u_lookup/u_ingress``
     - 26 to 53
     - 0 to 56
     - 26.4 and 27.6
     - (36.6, 7.5) and (36.6, 7.3)
     - port desc_data 64, unit Stage control 40, unit Member map and key
       35
   * - Member map and key
     - ``u_lookup/u_member_map``
     - 29 to 80
     - 3 to 81
     - 123.7 and 127.0
     - (67.7, 26.5) and (67.5, 26.3)
     - macro u_member_map/u_map 205, unit Map queue 71, unit Read-back
       capture 64
   * - Stage control
     - ``u_lookup/u_sideband``
     - 39 to 86
     - 39 to 169
     - 157.4 and 164.5
     - (60.5, 113.2) and (60.5, 113.7)
     - unit Result stage 53, unit Ingress 40, unit Bank tile 3 21
   * - Bank tile 0
     - ``u_lookup/g_bank[0].u_tile``
     - 86 to 111
     - 90 to 163
     - 183.7 and 187.6
     - (97.6, 144.4) and (97.4, 144.3)
     - macro g_bank[0].u_tile/g_macro[1].u_bank 192, macro
       g_bank[0].u_tile/g_macro[0].u_bank 191, unit Tile 0 queues 112
   * - Bank tile 1
     - ``u_lookup/g_bank[1].u_tile``
     - 86 to 111
     - 89 to 126
     - 182.3 and 186.3
     - (98.9, 110.7) and (98.9, 110.7)
     - macro g_bank[1].u_tile/g_macro[0].u_bank 192, macro
       g_bank[1].u_tile/g_macro[1].u_bank 192, unit Tile 1 queues 113
   * - Bank tile 2
     - ``u_lookup/g_bank[2].u_tile``
     - 84 to 111
     - 52 to 87
     - 182.6 and 186.2
     - (98.2, 68.8) and (98.2, 68.7)
     - macro g_bank[2].u_tile/g_macro[0].u_bank 192, macro
       g_bank[2].u_tile/g_macro[1].u_bank 191, unit Tile 2 queues 112
   * - Bank tile 3
     - ``u_lookup/g_bank[3].u_tile``
     - 91 to 116
     - 14 to 84
     - 184.3 and 188.7
     - (104.3, 32.2) and (104.3, 32.1)
     - macro g_bank[3].u_tile/g_macro[0].u_bank 192, macro
       g_bank[3].u_tile/g_macro[1].u_bank 192, unit Tile 3 queues 112
   * - Stash
     - ``u_lookup/u_stash``
     - 2 to 36
     - 72 to 151
     - 1513.3 and 1549.6
     - (17.5, 113.1) and (17.5, 113.1)
     - unit Stash queue 56, unit Read-back capture 52, unit Bank tile 1
       46
   * - Merge
     - ``u_lookup/u_merge``
     - 74 to 91
     - 77 to 89
     - 9.5 and 9.6
     - (86.9, 85.5) and (87.4, 85.7)
     - unit Stage control 15, unit Stash 14, unit Bank tile 1 13
   * - Subinterface table
     - ``u_lookup/u_subif_table``
     - 85 to 150
     - 107 to 174
     - 28.9 and 30.8
     - (109.7, 151.4) and (110.4, 152.2)
     - unit Read-back capture 79, unit Result stage 68, macro
       u_subif_table/u_table_high 39
   * - Result stage
     - ``u_lookup/u_result``
     - 56 to 91
     - 165 to 174
     - 65.1 and 67.1
     - (78.1, 170.3) and (78.2, 170.4)
     - port res_data 96, unit Read-back capture 78, unit Subinterface
       table 68
   * - Read-back capture
     - ``u_lookup/u_readback``
     - 67 to 110
     - 74 to 101
     - 63.1 and 64.1
     - (83.4, 86.7) and (83.5, 86.7)
     - unit Register block 86, unit Subinterface table 79, unit Result
       stage 78
   * - Map queue
     - ``u_control/u_engine/g_queue[0].u_queue``,
       ``u_control/u_engine/u_map_walker``
     - 42 to 61
     - 1 to 35
     - 309.9 and 307.4
     - (51.8, 18.1) and (51.8, 17.7)
     - unit Member map and key 71, unit Tile 3 queues 23, unit Tile 2
       queues 21
   * - Tile 0 queues
     - ``u_control/u_engine/g_queue[1].u_queue``,
       ``u_control/u_engine/g_queue[2].u_queue``,
       ``u_control/u_engine/g_bank[0].u_bank_walker``,
       ``u_control/u_engine/g_bank[1].u_bank_walker``
     - 32 to 84
     - 66 to 168
     - 905.0 and 931.5
     - (59.0, 133.9) and (59.2, 134.4)
     - unit Bank tile 0 112, unit Register block 31, unit Stash queue 28
   * - Tile 1 queues
     - ``u_control/u_engine/g_queue[3].u_queue``,
       ``u_control/u_engine/g_queue[4].u_queue``,
       ``u_control/u_engine/g_bank[2].u_bank_walker``,
       ``u_control/u_engine/g_bank[3].u_bank_walker``
     - 49 to 86
     - 77 to 133
     - 905.1 and 940.8
     - (67.6, 105.5) and (67.8, 105.8)
     - unit Bank tile 1 113, unit Register block 40, unit Tile 2 queues
       24
   * - Tile 2 queues
     - ``u_control/u_engine/g_queue[5].u_queue``,
       ``u_control/u_engine/g_queue[6].u_queue``,
       ``u_control/u_engine/g_bank[4].u_bank_walker``,
       ``u_control/u_engine/g_bank[5].u_bank_walker``
     - 21 to 88
     - 36 to 72
     - 915.0 and 944.2
     - (57.6, 50.9) and (57.9, 51.0)
     - unit Bank tile 2 112, unit Register block 54, unit Tile 3 queues
       34
   * - Tile 3 queues
     - ``u_control/u_engine/g_queue[7].u_queue``,
       ``u_control/u_engine/g_queue[8].u_queue``,
       ``u_control/u_engine/g_bank[6].u_bank_walker``,
       ``u_control/u_engine/g_bank[7].u_bank_walker``
     - 20 to 126
     - 0 to 36
     - 911.2 and 933.4
     - (69.7, 15.5) and (70.6, 15.2)
     - unit Bank tile 3 112, unit Tile 2 queues 34, unit Tile 0 queues
       25
   * - Stash queue
     - ``u_control/u_engine/g_queue[9].u_queue``,
       ``u_control/u_engine/u_stash_walker``
     - 34 to 51
     - 77 to 153
     - 439.3 and 450.4
     - (41.8, 119.9) and (41.8, 120.2)
     - unit Stash 56, unit Tile 0 queues 28, unit Register block 26
   * - Engine control
     - ``u_control/u_engine``
     - 34 to 51
     - 48 to 62
     - 17.2 and 16.9
     - (43.3, 55.7) and (43.3, 55.7)
     - unit Tile 0 queues 27, unit Tile 3 queues 24, unit Tile 2 queues
       23
   * - Register block
     - ``u_control/u_regs``, ``u_control/u_cfg_port``
     - 17 to 66
     - 46 to 78
     - 253.1 and 256.4
     - (47.2, 64.6) and (47.4, 64.5)
     - unit Read-back capture 86, unit Tile 2 queues 54, unit Tile 1
       queues 40
   * - Core reset
     - ``u_core_reset``
     - 14 to 16
     - 44 to 45
     - 0.8 and 0.8
     - (15.1, 44.3) and (15.1, 44.3)
     - port rst_n 1
   * - Register reset
     - ``u_cfg_reset``
     - 14 to 16
     - 58 to 59
     - 0.8 and 0.8
     - (15.1, 58.8) and (15.1, 58.8)
     - unit Register block 2, port cfg_clk 1, port cfg_rst_n 1

Clock tree of Q
---------------

``clk`` enters at the south-west corner. In 2.0 the south taps take the
sinks below the table, but in Q the table stands from 6.5 um to 173 um,
so that split would leave the south taps almost empty. Q's sinks are
split at the median y of the registers, and each half at its own median
x, a clock gate counting as the registers that it drives, which gives
four taps of about equal load. The east branch runs along the south edge
on M6 to the two south taps. Each north tap has a spine of its own on M7,
straight from the clock pin to its x and up. With one spine shared by both
north taps, as in 2.0, the north-west tap had a junction and a repeater
more ahead of it and arrived 60 ps after the south taps. The tree below
the taps, the gate splits, the lifted gates and the macro clock lead are
those of 2.0. ``cfg_clk`` enters on the west edge and its root buffer
stands beside the pin. The insertion and skew budgets are those of 2.0.

Power grid of Q
---------------

The grid is that of 2.0, drawn over Q's core. The bumps form a 4 x 4
array at a 50 um pitch, centred on the die so that the outer bumps lie
14.235 um from each edge, VDD and VSS alternating in a checkerboard. Every
row and every column of the array then holds both rails, and each rail's
eight bumps reach every part of the square. Each bump feeds the M9 straps
under its 16 um pad, at feed points every 2 um along each strap
(``scripts/power_sources.py``), which gives 192 points a rail. The IR
budget is that of 2.0's base grade.

Spares of Q
-----------

Spares are sown by the flow after detailed placement, as in 2.0, with the
regions of the control and register-port units measured on route-q-1
(``spare_region_boxes``), each of which holds that unit's box of the table
above, so that every point of those regions lies within 15 um of a
cluster, every point of the core outside the macros within 30 um, and
every spare flop within 20 um of a scan register. Sown for every unit of
the table, the plan finds no free room within 15 um of the bank-tile
channels and stops, so the rule keeps to the units of 2.0.

Derivative D
============

Derivative D serves a chip of the same family for aggregation routers,
which maps up to two tag pairs to each subinterface and so needs 2,048
keys for the same 1,024 subinterfaces. D doubles every hash bank to four
``fakeregfile_128x64`` macros, so a bank holds 512 entries and D has 19
macros: the member map, 16 bank macros and the subinterface table pair.
The member map, the stash (``STASH_DEPTH`` 48), the subinterface table,
the result, every port, the register protocol, the latency of 9 cycles
and the lookup rate of one a cycle, member changes included, are those of
the base block. D runs at 1.0 GHz, its only grade.

D is a configuration of the same RTL. The define ``LIF_DERIVATIVE_D``
selects D's sizes and hash masks in the package, and the logic that D
adds stands in named generate blocks or conditional branches, so that
the base configuration elaborates exactly as before and synthesizes to a
netlist byte-equal to release 2.1's. D's design file (``design_d.json``)
gives the define to sign-off, which passes it to the RTL, the testbench
and the mutants, and D's netlist is synthesized in a folder of its own.
The reference model and the testbench take D's sizes and masks from the
same define, and with the define absent they run exactly as before.

Banks of D
----------

A bank index is nine bits. Index bits 8:7 select one of the bank's four
macros and bits 6:0 its row. A lookup still reads one entry in each bank,
from the macro that its index selects, and compares tag and epoch in the
same cycle as the bank read, so the four read buses, the compare, the
merge and the stash are unchanged in count. The tile selects one of four
read words where the base block selects one of two. Each macro keeps its
own same-row compare, so an engine write and a lookup read of the same
row of the same macro at one edge give the lookup the new word, as in
the base block.

A bank macro is clocked only in the cycles that access it. Its read clock
runs when a lookup or a window read selects that macro, and its write
clock when the engine writes it. Sign-off charges every edge at a macro
clock pin, so this removes most of the views' clock energy. The base
block keeps its clocks as released.

Hash of D
---------

In derivative D every bank has 512 rows in four 128x64 macros, so a bank
index has nine bits and each bank has a 34 x 9 matrix over GF(2). Index bit
``j`` of bank ``b`` is the XOR of the key bits set in mask
``HASH_MASK[b][j]``, index bits 8:7 select the bank's macro and bits 6:0
its row. The 36 masks are given in the next table in hexadecimal, bit ``i``
of a mask standing for key bit ``i``, and in the D branch of the RTL
package.

====== ========= ========= ========= ========= ========= ========= ========= ========= =========
Bank   bit 0     bit 1     bit 2     bit 3     bit 4     bit 5     bit 6     bit 7     bit 8
====== ========= ========= ========= ========= ========= ========= ========= ========= =========
0      180111a74 0da41024c 208280205 220a0a4a0 005002c09 000065860 02500481b 01203781c 05225030d
1      151730440 0d8d02411 016a1a111 1168a9050 02c1000b9 01c770104 352010092 0c0ac5118 062831420
2      012621008 308448c0b 0c2110509 029900024 240c40382 083105b50 00340e040 0972002b8 3004c1281
3      04c306185 225280010 210104a40 2800c43a0 2071008d5 008170880 021c0e022 01a620878 112256001
====== ========= ========= ========= ========= ========= ========= ========= ========= =========

Mask rules of D
---------------

The D masks meet the rules of the next table. The mask check verifies every
rule on the D branch of the package when it is run with
``--derivative d``.

====== ================================== ===========================================
Rule   Condition                          Effect
====== ================================== ===========================================
1      every mask has an odd number of    complementary keys give complementary
       key bits (7, 9 or 11)              indices in every bank, so every index bit,
                                          bit 8 included, toggles under the power
                                          virus
2      in every bank the outer VID bits   each VID alone reaches every row of every
       and the inner VID bits each have   bank, and 256 bundles with equal VIDs fill
       rank 9, and the bundle bits have   256 distinct rows
       rank 8
3      in every bank the low 9 bits of    512 VLANs of one bundle that differ only in
       each VID have rank 9               the low nine bits of one VID (an aligned
                                          block such as 512 to 1023) fill every row
                                          of the bank once
4      in every bank the low three        eight neighbouring bundles with VLANs in
       bundle bits with the low 8 bits    one aligned block of 256 (2,048 keys)
       of either VID have rank 9          reach every row of every bank
5      any two banks stacked have rank    keys that share a row in one bank share a
       18, any three rank 27 and all      row in another only as often as with
       four rank 34                       independent hashes (1 in 512), and no two
                                          keys share their rows in all four banks
6      any two banks stacked have rank    keys of neighbouring bundles with VLANs in
       12 on the low three bundle bits    one aligned block of 512 never collide in
       and the low 9 bits of either VID   two banks at once
====== ================================== ===========================================

Rule 1 is the base rule unchanged, because the weight of a mask does not
depend on the width of the index.

Rules 2 and 3 take the base block's ranks from 8 to 9 where a field allows
it. A VID has 12 bits, so it always holds nine independent columns, and its
4,096 values form eight aligned blocks of 512, each the size of a bank.
Rule 3 replaces the base rule on the low VID byte, which follows from it.
The bundle field has only 8 bits and stays at rank 8, so bundles alone
reach half the rows of a bank. As in the base block, a run of VLANs that
crosses a multiple of 512 changes a higher VID bit and is covered only by
the selection below.

Rule 4 is new. In the base block the low-byte rule alone gave full index
rank on the low three bundle bits and the low VID byte. In D the low byte
gives eight of the nine index bits, and the bundle bits must supply the
ninth. A search without this rule gave masks (seed 0) in which banks 1 and
3 reach only rank 8 there, and they left 464 keys of eight bundles of 250
outer VIDs from 1 for the stash. Those masks are kept as the check's bad
case.

Rule 5 is the stacked-rank rule at nine bits. Four banks have 36 rows over
34 key bits, so rank 34 is the most they can reach. Full rank of the four
then no longer implies full rank of every three, and three banks are
checked on their own. At rank 34 the four indices determine the key, where
the base rule allowed three other keys with the same four rows.

Rule 6 widens the base pair rule from the low VID byte to the low nine VID
bits (12 columns over 18 index bits). The base form on the low byte follows
from it.

Choice of masks of D
--------------------

The D masks come from the base block's seeded search with nine masks a
bank (``tests/hash_masks.py --derivative d``). A candidate bank is kept
only if it meets rules 1 to 4 alone and rules 5 and 6 stacked with the
banks already kept. Each seed's four banks are then tried in the cuckoo
placement (random-walk insertion, up to 5,000 moves for a key) of the key
sets of the next table. Each set is placed alone and again with a full
commit on top, and each of the 76 runs must leave no more than
``STASH_DEPTH`` (48) keys for the stash, stash items included.

============================ ==================================================
Set                          Keys
============================ ==================================================
2,000 random                 34-bit keys drawn from seed 99
4 x 500 outer                bundles 0 to 3, outer VIDs 100 to 599
2 x 1000 outer               bundles 3 and 9, outer VIDs 1 to 1000
8 x 250 inner                bundles 0 to 7, outer VID 10, inner VIDs 200 to 449
1 x 2000 outer               bundle 5, outer VIDs 1 to 2000
4 x 500 double-tagged        bundles 0 to 3, outer VIDs 300 to 799 with inner
                             VIDs 2000 to 2499
contiguous family (32 sets)  4 x 500, 2 x 1000, 8 x 250 and 1 x 2000 keys,
                             bundles from 0 or from 1, VIDs from 1 or from 100,
                             on the outer tag or on the inner tag under outer
                             VID 10
============================ ==================================================

These are the base block's sets with every per-bundle run doubled in
length. A commit on top adds a full commit's entries to the set as placed.
Its 64 bank items are new versions of 64 keys of the set, drawn from seed
7, eight for each bank queue, so that each bank receives 16 split eight
and eight by index bit 7. Each new version goes to a bank other than the
one that holds its old version. No two items share a place, and no new
version goes where an old version of the commit stands, because neither
version can move while the commit runs. An entry that a new version
displaces is placed again by the random walk, which never moves an entry
of the commit. The 8 stash items take 8 stash entries. With 2,000 keys in
2,048 rows the 64 new versions leave at least 16 keys over, so a commit on
top needs at least 24 stash entries.

No mask set can hold the 2,000 random keys with a commit on top (section
`Capacity of D`_), so that run is left out of the choice and reported as a
miss. Seed 16 is the first seed that meets every other run, and its masks
are the ones in the package. Seeds 0 to 15 each left more than 48 keys in
at least one run, most often in 4 x 500 double-tagged (alone or with a
commit) and in 8 x 250 inner. Of seeds 0 to 199, only 16, 138 and 175 meet
the selection. A seed stops at its first run over the limit and took 1 to
21 s, so the 200 seeds took 3.7 minutes in four processes.

The stash need of seed 16's masks is given in the next table.

============================ ============ ==================
Set                          Alone        With commit
============================ ============ ==================
2,000 random                 1            70 (miss)
4 x 500 outer                0            24
2 x 1000 outer               0            24
8 x 250 inner                0            24
1 x 2000 outer               0            32
4 x 500 double-tagged        0            24
contiguous family            0            24 to 44
============================ ============ ==================

The worst run is 2 x 1000 inner VIDs from 1 on bundles 1 and 2 with a
commit, at 44 of 48 entries. Over eight commit draws and three further
walk seeds (407 runs with a commit, the selection's own included) no set
other than 2,000 random needed more than 45. These sets were used to choose the masks, so they are not
held out, and that they fit shows only that the chosen masks meet their
own selection test.

Capacity of D
-------------

Random sets at D's full size were placed with the chosen masks, 16 sets of
each size drawn from seeds 1001 to 1016, alone and with a commit on top.
The next table gives their stash need and the rows that no key of the set
reaches, as minimum, mean and maximum over the 16 sets.

======== ================== =================== ==================
Keys     Alone              With commit         Rows unreached
======== ================== =================== ==================
2,048    32, 41.6, 49       104, 113.4, 121     26, 36.7, 43
2,000    0, 1.6, 8          62, 70.5, 79        30, 40.5, 48
1,970    0, 0, 0            36, 44.7, 53        33, 42.8, 50
1,960    0, 0, 0            29, 36.1, 48        35, 43.7, 52
1,950    0, 0, 0            19, 26.7, 39        35, 44.2, 52
======== ================== =================== ==================

A row that no key reaches stays empty, so every key beyond the other rows
goes to the stash. At 2,048 keys the need follows the 37 unreached rows and
rises toward the four-way load threshold (0.977), and one set of 16 needs
49 entries. The selection's 2,000 random keys reach 2,007 of the 2,048
rows, so with a commit on top no placement can leave fewer than 65 keys for
the stash, and the walk leaves 70.

``STASH_DEPTH`` stays 48, because a deeper stash is a change of
architecture. D's usable capacity is therefore 1,950 random keys with a
full commit in flight, at which 16 sets need 19 to 39 entries, and 2,000
random keys at rest, at which they need up to 8. The margin closes fast
above 1,950 keys, and at 1,960 one set already needs all 48 entries.
Contiguous VLANs place better than random keys, since rules 3, 4 and 6
spread them over distinct rows, and every structured set of the selection
holds 2,000 keys with a commit in flight.

Member changes of D
-------------------

The ten queues and their numbering stay. Queue ``q`` from 1 to 8 serves
bank ``(q-1)>>1`` at index bit 7 = ``(q-1)&1``, and its write port reaches
the two macros that index bit 8 then selects, one write a cycle. A bank
place is 8 bits in the place fields of the item registers: place bit 7
is index bit 8 and place bits 6:0 are index bits 6:0. A push into a bank
queue is refused when one of its places equals another place of the same
item or of an item already in that queue, all 8 bits compared.

Initialization is the one exception to one write a cycle. It writes the
same row of both macros behind each queue in the same cycle, so every
row of the member map and of all 16 bank macros is written in 128 cycles,
as in the base block.

The register map of D differs from the base block's only in the
registers of the next table. The interface document, section Registers,
gives them in full.

=========== ================ ===================================================
Address     Register         D
=========== ================ ===================================================
0x000       ``ID``           0x4C49_4602 (base block 0x4C49_4601)
0x006       ``CONFIG``       15:12 bank index width, 9 (0 in the base block);
                             ``REVISION`` 0x30
0x008       ``BANK_PAGE``    bit 0 gives index bit 8 of a ``BANK`` window read
0x800-0xFFF ``BANK``         bank ``a[10:9]``, index ``{BANK_PAGE[0], a[8:1]}``,
                             half ``a[0]``
=========== ================ ===================================================

``cfg_addr`` stays 12 bits. The ``BANK`` window already fills 2,048 of
its 4,096 words, and D's banks would need 4 x 512 x 2 = 4,096 words, so
the window keeps its size and decode and the page register supplies
index bit 8.

Power virus of D
----------------

D's virus follows the rules of section `Power virus`_. With every mask
odd, index bit 8 toggles on every lookup with the other index bits. Each
bank queue's eight items split four and four by index bit 8, so every one
of the 16 bank macros is written in every window, 8 cycles in each of
prepare and retire. The virus write count expects 16 writes per bank
macro per window, where the base block's expects 32.

Netlist of D
------------

D's netlist is synthesized from D's configuration in its own folder
(``build/synth_d``) at 833 ps, the period of 2.0's netlist, so that the
two compare unit by unit and D keeps 2.0's margin at 1.0 GHz for the
deeper read select. D's layout repairs toward 1,000 ps, its only grade.
The first synthesis of D is compared with 2.0's netlist in the next
table (run record "026 D: first synthesis").

============================== ============ ============ ============
Figure                         2.0          D            Change
============================== ============ ============ ============
Cells, macros included         34,303       35,466       +1,163
Registers                      14,068       14,231       +163
Clock gates                    203          235          +32
Standard-cell area             6,295.6 um2  6,498.7 um2  +203.1 um2
Cell area after scan           7,320.4 um2  7,535.4 um2  +215.0 um2
============================== ============ ============ ============

The bank tiles add 785 cells (four compares, the one-hot select, index
bit 8 and the macro clock gates), the register and engine control 247
(the 8-bit place compares, the write-enable decode and ``BANK_PAGE``)
and the engine's registers 137 (place bit 7 of 128 staged items, the
walkers' row bits and the initialization of both macros). The ratio of
D's cell area after scan to 2.0's is 1.029, which scales the budgets of
section `Targets of D`_.

Outline of D
------------

The die is twice as tall as it is wide at 54% utilization, counted as for
2.0 (section `RTL freeze`_), with 2.0's margins of 1.08 um east and west
and 2.16 um north and south. The next table derives it from D's netlist.

================================== ================= ===============================
Figure                             Value             Derivation
================================== ================= ===============================
Cell area after scan               7,535.4 um2       floorplan stage, 14,221 scan
                                                     flops, freeze netlist
Macro area                         11,502.4 um2      2 x 20.33 x 166.6, 16 x 8.36
                                                     x 33.6, 8.36 x 28.0
Core area at 54%                   35,255 um2        (7,535.4 + 11,502.4) / 0.54
Core side W                        132.84 um         sqrt(35,255 / 2) = 132.77, on
                                                     the site and track grid
Core                               132.84 x 265.68   H = 2 W, 2,460 sites by 984
                                                     rows, 35,292.9 um2
Die                                135.00 x 270.00   core with 2.0's margins
Die area                           36,450 um2
Utilization                        53.94%            (7,535.4 + 11,502.4) /
                                                     35,292.9
================================== ================= ===============================

The plan's estimate of 7,570 um2 gave a core of about 132.9 x 265.8 um.
The flow sizes the core from the frozen cell area (``frozen_cell_area``
in ``flow/layout_d.tcl``), so that the die, the grid and the bump feed
points stay fixed through repair and ECOs.

Macro plan of D
---------------

The data flow runs as in 2.0 from the west pins to the east pins.
Descriptors enter on the west edge below the member map, the key and
hash are formed beside it, the four banks are read and compared in the
channel between the bank columns, the merge and the stash join below the
columns beside the table's south end, and the result stage stands below
the table at the east pins. A tile is two bank macros face to face, as in
2.0. Tile 2b holds bank b's macros 0 and 1 (index bit 8 = 0), and tile
2b + 1 its macros 2 and 3. The next table gives the plan in um from the
core's south-west corner.

==================== ============================================== =================== ================
Group                Place                                          x (um)              y (um)
==================== ============================================== =================== ================
Subinterface table   pair at the east edge, standing, north-        82.13 to 130.81     95.07 to 261.67
                     justified, east macro MX, west R180
East bank column     tiles 0, 2, 4 and 6 (index bit 8 = 0), 4 um    53.41 to 78.13      112.32 to 262.56
                     west of the table, bank 0 at the north
West bank column     tiles 1, 3, 5 and 7 (index bit 8 = 1), at the  2.05 to 26.77       112.32 to 262.56
                     west edge, bank 0 at the north
Logic channel        between the columns, 26.6 um from macro to     26.77 to 53.41      full height
                     macro, 22.6 um between the halos
Member map           west edge, top of the ingress band, MY so      2.05 to 10.41       79.92 to 107.92
                     that its pins face east
==================== ============================================== =================== ================

The table pair with its halos (52.7 x 170.6 um) and eight tiles (28.7 x
37.6 um each) do not fit as one column, since eight tiles stacked are
300.8 um tall against a 265.7 um core. Each bank queue writes the two
macros that index bit 8 selects, one in each column, and each bank's 4:1
read select gathers the read buses of both its tiles in the channel
between the columns. Soft blockages cover the gaps between the tiles of
each column and between the east column and the table, and the logic
channel carries none.

Arrangement of D
----------------

Two arrangements of the tiles were placed and routed with the same flow
on D's netlist, each in a folder of its own (run record "027 D:
arrangement trial"): paired, both columns side by side beside the table
with a 23.8 um strip west of them, and split, the west column at the
west edge with the logic channel between the columns. Sign-off's IR
check does not run on a placed design (extraction finds no routed net),
so each trial's IR drop was judged by sign-off on its routed design. The
next table gives the figures (SS, 1.0 GHz).

================================================ ============== ==============
Figure                                           Paired         Split
================================================ ============== ==============
Setup WNS at placement                           -3.6 ps        +53.3 ps
Bank read data to compare, after the tree        +102.4 ps      +236.1 ps
Table read data to row register, after the tree  +613.0 ps      +625.9 ps
Result registers to ``res_*``, after the tree    +219.9 ps      +268.4 ps
Edges over adjusted capacity, global route       14             36
Edges short of tracks                            0              0
Clock insertion and skew, routed                 408.2, 109.4   341.6, 70.1
Hold buffers, routed                             1,064          779
Power at virus load                              110.09 mW      109.01 mW
IR drop, VDD and VSS                             1.715%, 1.613% 1.350%, 1.655%
================================================ ============== ==============

The split arrangement is D's. The paired block of eight tiles and the
table is 110 um wide with free rows only in the tile channels, so the
north taps' trees had to reach registers 30 to 60 um inside it, its
skew broke the 80 ps limit and its hold buffers the budget. In the split
arrangement the compare of each bank stands between its two tiles, which
doubles the read path's slack, and the worst drop on either rail is
lower. Its 36 global-route edges over the adjusted capacity lie in one
gcell row over the MY macro of bank 0's east tile, all with free tracks.

Pins of D
---------

Each interface keeps 2.0's edge, in bit order, as the next table gives.
``flow/pin_plan_d.tcl`` is written from ``flow/pin_table_d.txt`` by
``scripts/pin_plan.py``. Spans are in um along the edge from its west or
south end.

============== ======== ====== ============================== ================
Group          Edge     Layer  Order                          Span (um)
============== ======== ====== ============================== ================
Clock, reset   south    M5     ``clk``, ``rst_n``             3.0 and 5.0
Scan           south    M5     ``scan_en``, in 0 to 7, out 0  12.0 to 21.2
                               to 7
Descriptor     west     M4     ``desc_valid``, data 0 to 63,  48.0 to 79.2
                               ``desc_ready``
Register port  north    M5     clock, reset, request, write,  31.0 to 46.6
                               address, write data, ack,
                               read data
Result         east     M4     ``res_valid``, ``res_hit``,    55.0 to 92.2
                               data 0 to 95, meta 0 to 31
============== ======== ====== ============================== ================

The descriptor pins stand south of the member map, and the result pins
below the table. The register port lies over the west end of the logic
channel, clear of the west column's halo.

Clock tree of D
---------------

``clk`` enters at the south-west corner. The registers are split at the
weighted median y, a clock gate counting as the registers that it drives,
the north half again into three bands at its weighted tertiles, and each
of the four bands at its own weighted median x, which gives eight taps of
about equal load. The east branch runs along the south edge on M6 to the
two south taps. Every other tap has a spine of its own on M7, at the
nearest x clear of the macros' halos and channels, and every branch
starts at a buffer of its own beside the root, as in Q. The tree below
the taps, the gate splits, the lifted gates and the macro clock lead are
those of 2.0, and each bank macro's clock gates hang on their tap's chain
so that the macro pins arrive ahead of the registers that launch into
them. ``cfg_clk`` enters on the north edge, and its root buffer stands
two rows below its pin.

Q's four taps did not serve D's taller die. The north-east tap took the
whole east column, the merge and the table channel, and the tree stage's
estimate put registers at up to 487 ps. The plan was found in three
steps on the split arrangement, as the next table gives (routed, SS).

================================ ============ =========== ============
Tap plan                         Insertion    Skew        Hold buffers
================================ ============ =========== ============
Four taps, as Q                  487 ps       --          --
                                 (estimate)
Six taps, two north bands        349.9 ps     65.4 ps     1,003
Eight taps, three north bands    341.6 ps     70.1 ps     779
Eight taps, macro gates hung     342.0 ps     70.7 ps     713
================================ ============ =========== ============

Power grid of D
---------------

The grid is 2.0's, drawn over D's core, with M8 and M9 for power alone.
The bumps form a 3 x 6 array at a 50 um pitch, centred on the die, 17.5
um from the west and east edges and 10.0 um from the south and north
edges to the nearest bump centre, VDD at the south-west and the rails
alternating in a checkerboard. 2.0's registration would leave the north
45 um without a bump. Each bump feeds the M9 straps under its 16 um pad
at points every 2 um along each strap (``scripts/power_sources.py``),
207 points a rail.

Power and IR of D
-----------------

Sign-off's power holds the cells' clock, sequential and combinational
power and the macros. A macro's power is its Liberty view's own, 1.345 pJ
at each edge of each clock pin with its read and write energy, plus the
estimate that the configuration adds to each instance (2.5 mW a bank
macro, 4.0 mW a table macro, 1.5 mW the map). D clocks a bank macro only
in the cycles that access it, so the views give 1.75 mW a bank macro at
virus load, against about 5.4 mW for a register file clocked every
cycle. The next table gives D's power by part as sign-off computed it on
the split arrangement's routed design, and the IR budget that each part's
share of the power takes of the locked 2.4%.

============================ =========== ======= ================ =============
Part                         Power (mW)  Share   IR budget (mV)   IR budget (%)
============================ =========== ======= ================ =============
Bank macros, views           28.01       25.7%   4.32             0.62
Bank macros, estimate        40.00       36.7%   6.16             0.88
Table macros, views          6.02        5.5%    0.93             0.13
Table macros, estimate       8.00        7.3%    1.23             0.18
Member map, view             5.52        5.1%    0.85             0.12
Member map, estimate         1.50        1.4%    0.23             0.03
Clock (cells)                5.51        5.1%    0.85             0.12
Sequential                   6.50        6.0%    1.00             0.14
Combinational                7.96        7.3%    1.23             0.18
Total                        109.01      100%    16.80            2.40
============================ =========== ======= ================ =============

With every bank macro clocked in every cycle the views alone would add
about 58 mW, which the review's estimate of 165 mW in all and a drop near
2.8% rested on. The bank macros carry 62% of the power, spread over the
two columns, and the member map, clocked every cycle in one 8.36 x 28 um
macro at the west edge, is the worst spot on VSS in both arrangements.
The figures rest on the macros' typical-only views and the estimates, so
they are estimates.

Spares of D
-----------

Spares are sown by the flow after detailed placement, as in 2.0 and Q,
for the control and register-port units of D's region table
(``spare_region_boxes``), so that every point of those regions lies
within 15 um of a cluster, every point of the core outside the macros
within 30 um, and every spare flop within 20 um of a scan register. The
first full pass sowed 34 clusters of 496 cells (58.3 um2). The farthest
point of the core lies 29.15 um from a cluster, the farthest point of a
region 13.0 um, and the farthest spare flop 14.49 um from a scan
register.

Regions of D
------------

The regions of D are measured as those of 2.0 (section `Regions`_), on the
placement and on the ECO database of the first full pass of D, joined and
rounded outward to whole um. The floorplan check reads them from the next
table when it checks D.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 8 10 16 18

   * - Region
     - Instances
     - x (um)
     - y (um)
     - Area (um2)
     - Centroid (um)
     - Strongest pulls (nets)
   * - Ingress
     - ``u_lookup/u_ingress``
     - 0 to 62
     - 50 to 80
     - 26.4 and 27.6
     - (17.7, 64.3) and (17.6, 64.3)
     - port desc_data 64, unit Stage control 41, unit Member map and key
       34
   * - Member map and key
     - ``u_lookup/u_member_map``
     - 2 to 83
     - 55 to 90
     - 123.3 and 127.6
     - (27.4, 78.4) and (27.3, 78.3)
     - macro u_member_map/u_map 205, unit Map queue 71, unit Read-back
       capture 66
   * - Stage control
     - ``u_lookup/u_sideband``
     - 64 to 116
     - 75 to 90
     - 158.2 and 161.5
     - (95.5, 82.7) and (95.6, 82.7)
     - unit Result stage 53, unit Ingress 41, unit Stash 21
   * - Bank tile 0
     - ``u_lookup/g_bank[0].u_tile``
     - 16 to 71
     - 104 to 256
     - 218.8 and 223.5
     - (49.0, 220.6) and (49.1, 220.1)
     - macro g_bank[0].u_tile/g_macro[0].u_bank 194, macro
       g_bank[0].u_tile/g_macro[1].u_bank 194, macro
       g_bank[0].u_tile/g_macro[2].u_bank 194
   * - Bank tile 1
     - ``u_lookup/g_bank[1].u_tile``
     - 16 to 70
     - 109 to 217
     - 219.8 and 224.3
     - (46.2, 189.1) and (46.2, 188.8)
     - macro g_bank[1].u_tile/g_macro[0].u_bank 194, macro
       g_bank[1].u_tile/g_macro[1].u_bank 194, macro
       g_bank[1].u_tile/g_macro[2].u_bank 194
   * - Bank tile 2
     - ``u_lookup/g_bank[2].u_tile``
     - 16 to 71
     - 107 to 179
     - 219.2 and 224.0
     - (43.9, 151.9) and (43.9, 151.7)
     - macro g_bank[2].u_tile/g_macro[0].u_bank 194, macro
       g_bank[2].u_tile/g_macro[1].u_bank 194, macro
       g_bank[2].u_tile/g_macro[2].u_bank 194
   * - Bank tile 3
     - ``u_lookup/g_bank[3].u_tile``
     - 12 to 74
     - 77 to 140
     - 219.9 and 225.0
     - (41.0, 109.4) and (40.8, 109.2)
     - macro g_bank[3].u_tile/g_macro[0].u_bank 194, macro
       g_bank[3].u_tile/g_macro[2].u_bank 194, macro
       g_bank[3].u_tile/g_macro[3].u_bank 194
   * - Stash
     - ``u_lookup/u_stash``
     - 83 to 128
     - 19 to 79
     - 1514.8 and 1560.1
     - (104.9, 47.8) and (104.9, 47.9)
     - unit Stash queue 55, unit Read-back capture 51, unit Bank tile 3
       44
   * - Merge
     - ``u_lookup/u_merge``
     - 71 to 80
     - 90 to 106
     - 9.7 and 9.7
     - (77.6, 103.2) and (77.5, 102.8)
     - unit Stage control 14, unit Stash 13, unit Bank tile 0 12
   * - Subinterface table
     - ``u_lookup/u_subif_table``
     - 102 to 111
     - 86 to 103
     - 29.1 and 30.2
     - (106.8, 92.8) and (106.9, 92.8)
     - unit Read-back capture 78, unit Result stage 71, macro
       u_subif_table/u_table_high 39
   * - Result stage
     - ``u_lookup/u_result``
     - 112 to 131
     - 65 to 88
     - 64.9 and 67.2
     - (123.6, 78.0) and (123.7, 77.9)
     - port res_data 96, unit Read-back capture 78, unit Subinterface
       table 71
   * - Read-back capture
     - ``u_lookup/u_readback``
     - 48 to 91
     - 82 to 135
     - 63.7 and 64.8
     - (69.4, 98.6) and (69.2, 98.7)
     - unit Register block 83, unit Result stage 78, unit Subinterface
       table 78
   * - Map queue
     - ``u_control/u_engine/g_queue[0].u_queue``,
       ``u_control/u_engine/u_map_walker``
     - 15 to 51
     - 57 to 76
     - 298.1 and 307.5
     - (33.7, 66.9) and (33.6, 66.9)
     - unit Member map and key 71, unit Tile 0 queues 27, unit Tile 1
       queues 24
   * - Tile 0 queues
     - ``u_control/u_engine/g_queue[1].u_queue``,
       ``u_control/u_engine/g_queue[2].u_queue``,
       ``u_control/u_engine/g_bank[0].u_bank_walker``,
       ``u_control/u_engine/g_bank[1].u_bank_walker``
     - 30 to 62
     - 22 to 264
     - 930.3 and 972.3
     - (45.4, 163.1) and (45.3, 164.1)
     - unit Bank tile 0 114, unit Tile 1 queues 37, unit Tile 2 queues
       33
   * - Tile 1 queues
     - ``u_control/u_engine/g_queue[3].u_queue``,
       ``u_control/u_engine/g_queue[4].u_queue``,
       ``u_control/u_engine/g_bank[2].u_bank_walker``,
       ``u_control/u_engine/g_bank[3].u_bank_walker``
     - 29 to 69
     - 18 to 220
     - 930.0 and 967.0
     - (50.6, 131.4) and (50.6, 132.0)
     - unit Bank tile 1 114, unit Register block 39, unit Tile 0 queues
       37
   * - Tile 2 queues
     - ``u_control/u_engine/g_queue[5].u_queue``,
       ``u_control/u_engine/g_queue[6].u_queue``,
       ``u_control/u_engine/g_bank[4].u_bank_walker``,
       ``u_control/u_engine/g_bank[5].u_bank_walker``
     - 19 to 56
     - 40 to 140
     - 930.7 and 956.7
     - (37.6, 88.4) and (37.5, 88.7)
     - unit Bank tile 2 114, unit Register block 53, unit Tile 0 queues
       33
   * - Tile 3 queues
     - ``u_control/u_engine/g_queue[7].u_queue``,
       ``u_control/u_engine/g_queue[8].u_queue``,
       ``u_control/u_engine/g_bank[6].u_bank_walker``,
       ``u_control/u_engine/g_bank[7].u_bank_walker``
     - 2 to 42
     - 15 to 71
     - 928.5 and 965.5
     - (20.4, 40.1) and (20.2, 40.2)
     - unit Bank tile 3 114, unit Tile 1 queues 31, unit Register block
       27
   * - Stash queue
     - ``u_control/u_engine/g_queue[9].u_queue``,
       ``u_control/u_engine/u_stash_walker``
     - 64 to 85
     - 20 to 75
     - 440.5 and 458.7
     - (74.9, 47.5) and (74.9, 47.7)
     - unit Stash 55, unit Tile 0 queues 26, unit Tile 1 queues 25
   * - Engine control
     - ``u_control/u_engine``
     - 55 to 74
     - 66 to 79
     - 17.1 and 17.3
     - (65.2, 73.5) and (65.2, 73.5)
     - unit Tile 0 queues 26, unit Tile 2 queues 21, unit Tile 1 queues
       20
   * - Register block
     - ``u_control/u_regs``, ``u_control/u_cfg_port``
     - 45 to 84
     - 76 to 104
     - 252.6 and 256.5
     - (66.7, 93.0) and (66.7, 93.0)
     - unit Read-back capture 83, unit Tile 2 queues 53, macro
       u_subif_table/u_table_high 39
   * - Core reset
     - ``u_core_reset``
     - 8 to 10
     - 69 to 71
     - 0.8 and 0.8
     - (9.3, 69.9) and (9.3, 69.9)
     - port rst_n 1
   * - Register reset
     - ``u_cfg_reset``
     - 29 to 31
     - 261 to 263
     - 0.8 and 0.8
     - (30.5, 262.3) and (30.6, 262.3)
     - unit Register block 2, port cfg_clk 1, port cfg_rst_n 1

Targets of D
------------

D is held to the targets of 2.0's base grade (section `Speed grades`_).
The cell-power, cell-area and hold-buffer budgets are 2.0's scaled by the
ratio of D's freeze netlist's cell area after scan to 2.0's, 7,535.4 /
7,320.4 = 1.029, as the next table gives. No larger hold figure was
derived by endpoint class before D's first routed run, so the hold
budget follows the same ratio. The die area of the freeze outline is a
goal of D's limits, so that sign-off fails a layout whose die differs
from the one that the bumps, the grid's feed points and the pins rest on.

=============================================== ==================
Item                                            D at 1.0 GHz
=============================================== ==================
Setup slack at SS, ``func`` and ``shift``       +50 ps or more
Hold slack at FF, ``func`` and ``shift``        +9 ps or more
Clock insertion delay at SS (limit 350 ps)      340 ps or less
Clock skew at SS (limit 80 ps)                  72 ps or less
Static IR drop per rail at the virus power      2.4% or less
Cell power at virus load, spares included       18.53 mW
Cell area, spares included                      8,544 um2
Hold buffers                                    1,029
Die area (135.00 x 270.00 um)                   36,449.5 to 36,450.5 um2
SLVT share of cells                             25% or less
Latency                                         9 cycles
Lookup rate over the virus window               100%
=============================================== ==================

RTL freeze of D
---------------

D's RTL is frozen as it stands at commit 36d2659, as run record "029 D:
RTL freeze and the base kept" declares, with D's masks of seed 16, ``STASH_DEPTH`` at 48 and every
bank macro clocked only in the cycles that access it. From then on an
RTL change of D needs a reason from a report, a review or a failing
test, written in its commit. The freeze netlist has 35,466 cells, 14,231
registers and 7,535.4 um2 of cells after scan (14,221 scan flops), and
the outline of section `Outline of D`_ follows from it: die 135.00 x
270.00 um (36,450 um2), core 132.84 x 265.68 um, 2,460 sites by 984 rows,
53.94% utilization.

A tile that picks the read macro's word first and compares it once, one
tag and epoch compare a bank, was tried before the freeze and not taken.
It saved 0.46 mW in the tiles, but with the tree and repair of another
placement the cell power fell by only 0.16 mW, while its smaller netlist
lowered the scaled budget by 0.20 mW (run record 029).

Size
====

The block is planned at about 50,000 standard cells, half of them in the
pipeline, the bank compare and the stash. The widths of this specification
give about 8,500 cells there, mostly about 1,700 flops, 1,300 data-path
cells and 150 cells for each stash entry (4,800 at a depth of 32). The first
synthesis may therefore come in well under 50,000. ``STASH_DEPTH`` is set
after that synthesis, within 16 to 48, to come nearest 50,000 logic cells,
counted without buffers and ties, as sign-off counts it. The range moves the count by about 4,800
cells. If no setting reaches 50,000, the planned size is corrected to the
measured count. Nothing is added to reach a size.

The first synthesis at full size gave the counts of the next table, each
depth from the same RTL otherwise (run record "Bowness-LIF first
synthesis").

============= =========== ========== ==================
Depth         Logic cells Flip-flops Cell area (um2)
============= =========== ========== ==================
16            29,392      12,460     5,420
32            31,747      13,244     5,845
48            33,976      14,028     6,257
============= =========== ========== ==================

No depth in the range reaches 50,000, so ``STASH_DEPTH`` is set to 48, the
depth nearest it, and the planned size is corrected to 34,000 logic cells.
Each stash entry costs about 143 cells, so 50,000 would need about 160
entries. The staging queues, not the pipeline, hold most of the cells
(about 8,150 of the 14,028 flip-flops). The specification's cell ceiling
of 100,000 is unchanged and holds the corrected size with room.

RTL freeze
==========

The RTL is frozen at the commit that declares it in the run records and
the README, with ``STASH_DEPTH`` at 48, the LVT clock gates and the hash
masks of seed 30. From then on an RTL change needs a reason from a report,
a review or a failing test, written in its commit.

The outline is fixed from the frozen netlist, as the next table derives. The
cell area is the standard-cell area after every flop but the synchronizers
is swapped for its scan twin (14,018 scan flops), before taps, tree and
repair.

================================== ================= ===========================
Figure                             Value             Derivation
================================== ================= ===========================
Logic cells                        about 34,100      synthesis, buffers and ties
                                                     left out
Cell area after scan               7,282.0 um2       floorplan stage
Macro area                         9,255.2 um2       2 x 20.33 x 166.6, 8 x 8.36
                                                     x 33.6, 8.36 x 28.0
Core area at 54%                   30,624 um2        (7,282.0 + 9,255.2) / 0.54
Core side W                        123.66 um         sqrt(30,624 / 2), on the
                                                     site and track grid
Core                               123.66 x 247.32   H = 2 W, 30,584 um2, so 54.07%
Die                                125.82 x 251.64   core with 1.08 um margins east
                                                     and west and 2.16 um north
                                                     and south, so still 2 to 1
Die area                           31,661 um2
================================== ================= ===========================

The flow sizes the core from the frozen cell area (``frozen_cell_area`` in
the flow settings), so that the die, the power grid and the bump feed
points stay fixed through later repair and ECOs.
