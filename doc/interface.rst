==========================================
Bowness-LIF interface and register map
==========================================

.. sectnum::

Bowness-LIF resolves the logical interface of one ingress descriptor every
cycle of ``clk``. This document gives what is seen at its ports and
registers, in enough detail to build a model and a testbench from it. The
internal structure is in the specification.

This document holds for releases 1.3 and 2.0, for both speed grades of
2.0, for derivative Q, the 2.0 netlist laid out in a square die at
1.0 GHz, and for derivative D, which holds 2,048 keys in banks of four
macros at 1.0 GHz. They present the same ports and cycle behaviour. The
grades differ only in the frequency of ``clk``, and Q differs from 2.0
only in its outline and pin places. Releases 1.3 and 2.0 and Q read
``REVISION`` 0x13. D differs from them in its bank size, in the
registers ``ID``, ``CONFIG`` and ``BANK_PAGE`` and in the ``BANK``
window, as sections `Resolution`_, `Registers`_ and `Member changes`_
give it.

Ports
=====

The ports are listed in the next table. Every port is synchronous to the
clock named. The edges of the pins are given in section `Pin edges`_.

============== ===== ===== ======= ==================================================
Port           Dir   Width Clock   Use
============== ===== ===== ======= ==================================================
``clk``        in    1             core clock, 1.2 GHz or 1.0 GHz by speed grade, 1.0 GHz in D
``rst_n``      in    1             core reset, active low, asynchronous assertion
``desc_valid`` in    1     clk     descriptor offered
``desc_data``  in    64    clk     descriptor
``desc_ready`` out   1     clk     descriptor taken at this edge if valid is high
``res_valid``  out   1     clk     result present
``res_hit``    out   1     clk     a subinterface was found
``res_data``   out   96    clk     result
``res_meta``   out   32    clk     flow metadata of the descriptor, unchanged
``cfg_clk``    in    1             register-port clock, 200 MHz (period 5 to 20 ns), asynchronous to clk
``cfg_rst_n``  in    1             register-port reset, active low
``cfg_req``    in    1     cfg_clk access request
``cfg_write``  in    1     cfg_clk 1 for a write, 0 for a read
``cfg_addr``   in    12    cfg_clk register address, in 32-bit words
``cfg_wdata``  in    32    cfg_clk write data
``cfg_ack``    out   1     cfg_clk access complete
``cfg_rdata``  out   32    cfg_clk read data, valid while ``cfg_ack`` is high
``scan_en``    in    1             scan shift enable, 0 in functional mode
``scan_in``    in    8             scan chain inputs
``scan_out``   out   8             scan chain outputs
============== ===== ===== ======= ==================================================


Pin edges
---------

The die edge of each interface in the three layouts is given in the next
table. ``clk`` and ``rst_n`` lie within 10 um of the south-west corner in
all three.

=================================================== ========= ================ =========
Ports                                               2.0       Q                D
=================================================== ========= ================ =========
``desc_valid``, ``desc_data``, ``desc_ready``       west      south            west
``res_valid``, ``res_hit``, ``res_data``,           east      north            east
``res_meta``
``cfg_*``                                           north     west             north
``clk``, ``rst_n``                                  south     south            south
``scan_en``, ``scan_in``, ``scan_out``              south     south, east of   south
                                                              the descriptor
                                                              pins
=================================================== ========= ================ =========

Pin map of Q
------------

Q places the pins of each interface in bit order along its edge, a fixed
pitch apart, as the next table gives. Positions are the pin centres in um
from the die's south-west corner, along the edge, on a die of 178.47 x
178.47 um. Each pin is a 0.024 um wide and 0.084 um deep rectangle at the
die edge, on the layer given. The 2.0 pin map is that of release 1.3 and
is given in the integration notes.

============== ====== ===== ================================================== ========== ========
Group          Edge   Layer Order                                              First (um) Pitch
============== ====== ===== ================================================== ========== ========
Clock, reset   south  M5    ``clk``, ``rst_n``                                 2.988      2.016
Descriptor     south  M5    ``desc_valid``, ``desc_data[0]`` to ``[63]``,      12.012     0.576
                            ``desc_ready``
Scan           south  M5    ``scan_en``, ``scan_in[0]`` to ``[7]``,            54.012     0.576
                            ``scan_out[0]`` to ``[7]``
Register port  west   M4    ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,           60.012     0.576
                            ``cfg_write``, ``cfg_addr[0]`` to ``[11]``,
                            ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``,
                            ``cfg_rdata[0]`` to ``[31]``
Result         north  M5    ``res_valid``, ``res_hit``, ``res_data[0]`` to     55.020     0.384
                            ``[95]``, ``res_meta[0]`` to ``[31]``
============== ====== ===== ================================================== ========== ========

The south and north pins run west to east and the west pins south to
north. ``scan_in[n]`` and ``scan_out[n]`` belong to chain n.

Pin map of D
------------

D places the pins of each interface in bit order along its edge, as the
next table gives, in the same terms as Q's map, on a die of 135.00 x
270.00 um.

============== ====== ===== ================================================== ========== ========
Group          Edge   Layer Order                                              First (um) Pitch
============== ====== ===== ================================================== ========== ========
Clock, reset   south  M5    ``clk``, ``rst_n``                                 3.000      2.016
Scan           south  M5    ``scan_en``, ``scan_in[0]`` to ``[7]``,            12.000     0.576
                            ``scan_out[0]`` to ``[7]``
Descriptor     west   M4    ``desc_valid``, ``desc_data[0]`` to ``[63]``,      48.000     0.480
                            ``desc_ready``
Register port  north  M5    ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,           31.000     0.192
                            ``cfg_write``, ``cfg_addr[0]`` to ``[11]``,
                            ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``,
                            ``cfg_rdata[0]`` to ``[31]``
Result         east   M4    ``res_valid``, ``res_hit``, ``res_data[0]`` to     55.000     0.288
                            ``[95]``, ``res_meta[0]`` to ``[31]``
============== ====== ===== ================================================== ========== ========

The south and north pins run west to east and the west and east pins
south to north. The first position and pitch are those of the pin table,
and the generated plan snaps each position to its layer's tracks.

Descriptor link
===============

A descriptor is accepted at a rising edge of ``clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_valid`` may be held
high while ``desc_ready`` is low, and the descriptor is then taken at the
next edge at which ``desc_ready`` is high. ``desc_ready`` is low for one
cycle for each register access that takes a lookup slot
(section `Lookup slots`_), during reset and during the table initialization
that follows it. It is high at every other edge.

The descriptor fields are given in the next table.

====== ====================================================
Bits   Field
====== ====================================================
5:0    physical port
6      outer tag present
7      inner tag present
19:8   outer VLAN ID
31:20  inner VLAN ID
63:32  flow metadata, returned unchanged on ``res_meta``
====== ====================================================

Result
======

Each accepted descriptor gives exactly one result, in order of acceptance.
A descriptor accepted at edge 0 gives ``res_valid`` high after edge 9, so
the latency is 9 cycles. The block never stalls and the result has no
ready. ``res_valid`` is low in every cycle that carries no result.

The result fields are given in the next table.

=========== ====== ==============================================================
Port        Bits   Field
=========== ====== ==============================================================
res_data    7:0    bundle from the member map, 0 if the port has no valid slot
res_data    17:8   subinterface index, pointer bits 10:1, 0 on a miss
res_data    95:18  subinterface attributes, the 78-bit table row, 0 on a miss
res_meta    31:0   descriptor bits 63:32
res_hit     --     1 when the port has a valid slot and a table entry matched
=========== ====== ==============================================================

Resolution
----------

A lookup carries the epoch that was current at the edge at which its
descriptor was accepted. A stored entry (member-map slot, bank entry or
stash entry) matches a lookup of epoch ``e`` when its valid bit is set and
its epoch field is 0 or ``e``.

The port indexes the member map. Slot 0 (row bits 31:0) is used if it
matches, else slot 1 (bits 63:32). With neither, the result is a miss with
bundle 0. The member-map slot format is given in the next table.

====== =============================================
Bits   Field
====== =============================================
31     valid
30:29  epoch
28:21  bundle
20:9   port VLAN ID
8      use port VLAN ID
7:0    reserved, stored and returned as written
====== =============================================

The outer tag is taken from the descriptor. If the descriptor has no outer
tag and the slot sets ``use port VLAN ID``, the outer tag is made present
with the port VLAN ID as its VID. A VID whose present bit is then low is
taken as zero, whatever the descriptor carried in its field. The 34-bit key
is formed as follows.

====== ========================
Bits   Key field
====== ========================
33:26  bundle
25     outer present
24:13  outer VID
12     inner present
11:0   inner VID
====== ========================

The key is looked up in four hash banks and the stash. Bank ``b`` (0 to 3)
holds 256 entries. Its index is ``h_b(key)``, eight bits, in which bit
``j`` is the XOR of the key bits set in mask ``HASH_MASK[b][j]`` of the
next table. Index bit 7 selects the bank's macro and bits 6:0 its row.
In D a bank holds 512 entries and its index is nine bits, with D's
masks, given after the base block's.

====== ========= ========= ========= ========= ========= ========= ========= =========
Bank   bit 0     bit 1     bit 2     bit 3     bit 4     bit 5     bit 6     bit 7
====== ========= ========= ========= ========= ========= ========= ========= =========
0      1263c1201 021819884 01847aa08 110160082 184031c04 244520290 0c0c201c2 20d204962
1      2100780c8 004d1b008 0440145ab 020250106 2800d0641 20084a01d 088624980 15104048c
2      208421bc8 348350902 0d04d4508 060052014 28000c811 007830828 0a088c632 080418882
3      050146460 140088c20 07e04060c 2208830b9 1840a0185 0404c0206 08d749008 0924d0021
====== ========= ========= ========= ========= ========= ========= ========= =========

The masks are given in hexadecimal, bit ``i`` of a mask standing for key
bit ``i``. In D, bank ``b`` holds 512 entries, and its index has nine
bits from D's masks in the next table. Index bits 8:7 select one of the
bank's four macros and bits 6:0 its row.

====== ========= ========= ========= ========= ========= ========= ========= ========= =========
Bank   bit 0     bit 1     bit 2     bit 3     bit 4     bit 5     bit 6     bit 7     bit 8
====== ========= ========= ========= ========= ========= ========= ========= ========= =========
0      180111a74 0da41024c 208280205 220a0a4a0 005002c09 000065860 02500481b 01203781c 05225030d
1      151730440 0d8d02411 016a1a111 1168a9050 02c1000b9 01c770104 352010092 0c0ac5118 062831420
2      012621008 308448c0b 0c2110509 029900024 240c40382 083105b50 00340e040 0972002b8 3004c1281
3      04c306185 225280010 210104a40 2800c43a0 2071008d5 008170880 021c0e022 01a620878 112256001
====== ========= ========= ========= ========= ========= ========= ========= ========= =========

Bank ``b`` at index ``i`` and the stash hold entries of the format in the
next table. A bank row is 64 bits wide, and bits 63:48 are written zero.

====== =============================================
Bits   Field
====== =============================================
47     valid
46:45  epoch
44:11  key
10:0   pointer, the subinterface table row
====== =============================================

The stash holds ``STASH_DEPTH`` entries (48) and is searched in parallel
with the banks. When several entries match, the lowest bank wins, then the
stash, and within the stash the lowest entry. Such a lookup is a software
fault and increments ``MULTI_HIT``. The pointer of the winning entry reads
row ``pointer`` of the subinterface table, whose 78 bits are the
attributes. The subinterface index is pointer bits 10:1, and pointer bit 0
is the row's version. A lookup that finds no match, or whose port has no
valid slot, gives ``res_hit`` low and zero attributes and index.

Register port
=============

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds all four until it has seen ``cfg_ack`` high at a rising
edge of ``cfg_clk``. It then lowers ``cfg_req``, and raises it for the
next access only after it has seen ``cfg_ack`` low. ``cfg_rdata`` is
valid in every cycle in which ``cfg_ack`` is high, for reads and writes
alike (for a write, the register as it stands after the write). A write to
a read-only window (``MAP``, ``STASH``, ``BANK``) or to ``SUBIF_READk``
takes no lookup slot, and its ``cfg_rdata`` is 0. An access takes at least
five ``cfg_clk`` cycles, counted from the ``cfg_clk`` edge after which
``cfg_req`` rises to the first edge at which ``cfg_ack`` is high, and
longer when it takes a lookup slot or waits for the member-change engine.
An access cut by a core reset can be acknowledged sooner.

``cfg_clk`` runs at 200 MHz. Its period in functional mode must be at least
5 ns and at most 20 ns. The upper bound comes from a short core reset: the
core reopens about 131 ``clk`` cycles after ``rst_n`` falls, and an access
in flight is cut (section `Core reset`_) only if the register-port side,
which takes up to three ``cfg_clk`` cycles to see the core closed, drops
the request before the core reopens.

One access is performed at a time, in the order in which they are made.
Two accesses never meet inside the block, since the next request is only
raised after the acknowledge of the previous one has fallen.

Registers
---------

Addresses are in 32-bit words. The registers are given in the next table.
Reserved bits read 0 and are ignored on writes. An address that the table
does not give reads 0 and ignores writes, and its access is acknowledged.

=========== ================ ====== ====================================================
Address     Name             Access Content
=========== ================ ====== ====================================================
0x000       ``ID``           R      0x4C49_4601, in D 0x4C49_4602
0x001       ``CONTROL``      W      command bits, section `Commands`_; reads 0
0x002       ``STATUS``       R      section `Status`_
0x003       ``MULTI_HIT``    R      15:0 lookups with more than one match, saturating
0x004       ``QUEUE_LEVEL0`` R      items in queues 0 to 7, 4 bits each, queue 0 in 3:0:
                                    the staged count, kept while a commit runs and 0
                                    once it reads complete
0x005       ``QUEUE_LEVEL1`` R      items in queues 8 and 9, queue 8 in 3:0, as
                                    ``QUEUE_LEVEL0``
0x006       ``CONFIG``       R      5:0 ``STASH_DEPTH``, 11:8 ``QUEUE_DEPTH`` (8),
                                    15:12 bank index width (9 in D, 0 in the
                                    base block), 31:24 ``REVISION`` (0x13, in
                                    D 0x30)
0x008       ``BANK_PAGE``    R/W    D only: bit 0 gives index bit 8 of a ``BANK``
                                    read; in the base block the address is
                                    not given
0x007       ``MISS_COUNT``   R      15:0 table misses, 31:16 port misses, section
                                    `Counters`_
0x010       ``ITEM_NEW0``    R/W    new entry bits 31:0
0x011       ``ITEM_NEW1``    R/W    12:0 new entry bits 44:32, 23:16 new place, 31 new present
0x012       ``ITEM_OLD0``    R/W    old entry bits 31:0
0x013       ``ITEM_OLD1``    R/W    12:0 old entry bits 44:32, 23:16 old place, 31 old present
0x014       ``PUSH``         W      3:0 queue number; pushes the item registers; reads 0
0x020       ``SUBIF_ROW``    R/W    10:0 subinterface table row
0x021       ``SUBIF_DATA0``  R/W    attributes 31:0 for a row write
0x022       ``SUBIF_DATA1``  R/W    attributes 63:32
0x023       ``SUBIF_DATA2``  R/W    13:0 attributes 77:64
0x024       ``SUBIF_WRITE``  W      writes ``SUBIF_DATA*`` to row ``SUBIF_ROW``; reads 0
0x025-0x027 ``SUBIF_READk``  R      word k of row ``SUBIF_ROW``, as ``SUBIF_DATAk``
0x100-0x17F ``MAP``          R      member-map row ``(a-0x100)>>1``, bits 31:0 at an even
                                    address, 63:32 at an odd one
0x200-0x25F ``STASH``        R      stash entry ``(a-0x200)>>1``, bits 31:0 or 63:32
0x800-0xFFF ``BANK``         R      bank ``a[10:9]``, index ``a[8:1]``, half ``a[0]``;
                                    in D index ``{BANK_PAGE[0], a[8:1]}``
=========== ================ ====== ====================================================

Writes to the read-only windows and to ``ID``, ``STATUS`` and the other
read-only registers are acknowledged and ignored. A stash address beyond
``STASH_DEPTH`` reads 0. The item registers, ``SUBIF_ROW`` and
``SUBIF_DATA*`` reset to 0 with the core. ``REVISION`` gives the function
of the release, 0x13 for releases 1.3 and 2.0 (0x12 for release 1.2) and
0x30 for D.

``BANK_PAGE`` exists in D alone. Its bit 0 resets to 0 with the core, as
the item registers do, and bits 31:1 read 0. A write takes effect at the
edge at which it is performed and takes no lookup slot. A ``BANK`` read
in D returns the entry of bank ``a[10:9]`` at index ``{BANK_PAGE[0],
a[8:1]}``, so page 0 reads the bank's macros 0 and 1 (index bit 8 = 0)
and page 1 its macros 2 and 3. A read after a page write uses the new
page. ``cfg_addr`` stays 12 bits, and D's banks would fill the whole
address space as one window, so the window keeps its 2,048 words and its
decode.

Commands
--------

``CONTROL`` takes the command bits of the next table. Bits 1 to 6 act
first, and bit 0 is then judged on the state that they leave.

=== ================= =====================================================
Bit Name              Action
=== ================= =====================================================
0   ``COMMIT``        starts a commit of the staged queues
1   ``CLEAR_RESET``   clears ``STATUS.CORE_RESET``
2   ``FLUSH``         empties every queue and clears ``STATUS.STAGE_ERROR``
3   ``CLEAR_HITS``    clears ``MULTI_HIT``
4   ``CLEAR_MISSES``  clears both fields of ``MISS_COUNT``
5   ``FREEZE_MISSES`` sets ``STATUS.MISSES_FROZEN``, which stops both fields
                      of ``MISS_COUNT``
6   ``THAW_MISSES``   clears ``STATUS.MISSES_FROZEN``, and wins over
                      ``FREEZE_MISSES`` in the same write
=== ================= =====================================================

A write of ``CONTROL`` with ``COMMIT`` or ``FLUSH`` set, and every write of
``PUSH``, waits while the engine is not idle, and is performed and
acknowledged when the engine returns to idle. Reads and other writes are
not held.

``CLEAR_HITS``, ``CLEAR_MISSES``, ``FREEZE_MISSES`` and ``THAW_MISSES``
act at one ``clk`` edge, the edge at which the write is performed. For a
write that also sets ``COMMIT`` or ``FLUSH``, that edge comes only once the
engine is idle and the write is taken. ``MISSES_FROZEN`` changes at that
edge, and a result registered at the same edge is counted under the state
before the write.

Status
------

``STATUS`` holds the fields of the next table.

====== ================= ====== ===================================================
Bits   Field             Reset  Meaning
====== ================= ====== ===================================================
1:0    ``EPOCH``         1      current epoch E, running 1, 2, 3, 1
4:2    ``PHASE``         5      0 idle, 1 prepare, 2 flip, 3 drain, 4 retire, 5 init
6:5    ``RESULT``        2      last commit: 0 running, 1 complete, 2 aborted, 3 rejected
7      ``CORE_RESET``    1      set by every core reset, cleared by ``CLEAR_RESET``
8      ``STAGE_ERROR``   0      a push was refused since the last ``FLUSH``
9      ``MISSES_FROZEN`` 0      ``MISS_COUNT`` is frozen, set by ``FREEZE_MISSES``
                                and cleared by ``THAW_MISSES`` and every core reset
====== ================= ====== ===================================================

Counters
--------

``MISS_COUNT`` counts the results that miss, in the two fields of the next
table. Its read is an ordinary read, as for ``MULTI_HIT``, and takes no
lookup slot.

====== ================ ===================================================
Bits   Field            Counts results
====== ================ ===================================================
15:0   table misses     whose port has a valid slot and that match no bank
                        or stash entry
31:16  port misses      whose port has no valid slot
====== ================ ===================================================

A result is counted in at most one field, at the ``clk`` edge that
registers its ``res_valid``. The port's slot decides the field, not the
bundle, because bundle 0 is a legal bundle. A table miss on bundle 0 and a
port miss therefore give the same result and differ only in the field they
count in. A lookup accepted during a commit counts against the list that it
saw. Each field is 16 bits wide and saturates at 0xFFFF. Both fields are
cleared by a core reset and by ``CLEAR_MISSES``, and they go on counting
through member changes.

``MULTI_HIT`` counts a lookup at edge 7 from its acceptance. A lookup
whose port has no valid slot matches no entry and is not counted in
``MULTI_HIT``.

While ``STATUS.MISSES_FROZEN`` is 1, neither field counts. A result that
would have been counted in that time is lost and is not counted after the
thaw. ``CLEAR_MISSES`` still clears both fields while they are frozen, and
leaves ``MISSES_FROZEN`` as it is.

Member changes
==============

Software stages a change list in ten queues, one for each write port, and
then commits it. The queues are numbered as the next table gives. Each
holds ``QUEUE_DEPTH`` (8) items.

====== ======================== =============================================
Queue  Target                   Place
====== ======================== =============================================
0      member map               6:0, row in 5:0, slot of the old entry in 6
1-8    bank ``(q-1)>>1``, macro 6:0, row; the macro is index bit 7; in
       ``(q-1)&1``              D, 7 is index bit 8, which selects one of
                                the two macros at that index bit 7
9      stash                    5:0, entry
====== ======================== =============================================

An item has a new entry and its place, an old entry and its place, and a
present bit for each. Software writes the item registers and then ``PUSH``
with the queue number. A member-map item uses the old place when its old entry is
present, else the new place. Place bits above those that the table gives
are ignored, except that a stash place is judged on all eight bits against
``STASH_DEPTH``. A bank or stash entry in an item is its key in bits
44:11 and pointer in bits 10:0. A member-map entry is a slot's bits 28:0.
The engine supplies the valid and epoch fields.

In D the two macros behind a bank queue share its write port, one write
a cycle, and a push compares all 8 bits of a bank place with the other
places, where the base block compares bits 6:0.

A push is refused, and sets ``STATUS.STAGE_ERROR``, when the queue is full,
the queue number is over 9, a stash place is not below ``STASH_DEPTH``, or,
in a bank or stash queue, the place of a present entry of the item equals
the place of its other present entry or of a present entry of an item
already in that queue. Only the places of present entries are compared. A
member-map item has one row, which is compared only with the rows of the
items already in the queue, whatever entries those items hold; an item
whose old and new entries share its row is accepted, which is how one
port's slot is changed make-before-break. A refused push changes no
queue. A key's new version must therefore go to
another bank or to the stash, and each row or stash entry appears once in a
commit.

Commit
------

``COMMIT`` starts a commit when the engine is idle, ``CORE_RESET`` is clear
and ``STAGE_ERROR`` is clear. With ``CORE_RESET`` set, the commit is not
run and ``RESULT`` reads aborted. With ``STAGE_ERROR`` set it is not run and
``RESULT`` reads rejected. With both set, ``RESULT`` reads aborted. In each
case no table is written, the epoch is
unchanged and the queues keep their items.

A commit with current epoch E runs the phases of the next table.

========= ================================================================
Phase     Action
========= ================================================================
prepare   each old entry is written valid with epoch E, and each new entry
          valid with epoch E+1, at most one write a cycle on each port
flip      once every prepare write has reached its table, E becomes E+1;
          a descriptor accepted at the flip edge still carries the old E
drain     waits until no lookup of the old epoch is ahead of the
          subinterface read
retire    each old entry is written invalid (all zero), and each new entry
          valid with epoch 0
idle      ``RESULT`` reads complete, the queues are empty, and rows that
          the old entries pointed to may be reused
========= ================================================================

``EPOCH`` reads E in prepare and flip and E+1 from drain on.

A commit with every queue empty runs all phases, so it flips the epoch
and reads complete.

For a member-map item, each phase writes the whole row once. The old entry
goes to the slot that the place names and the new entry to the other slot.
An absent entry's slot is written all zero. Rows, bank entries and stash
entries outside the change list are never written by a commit.

A lookup accepted before the flip matches old entries and stable entries,
and one accepted after it matches new entries and stable entries, so every
lookup sees either the whole old list or the whole new list. No lookup
slot is taken by a commit, and ``desc_ready`` stays high throughout.

Lookup slots
============

The accesses of the next table take one lookup slot each: ``desc_ready`` is
low for one cycle, and the access reaches its table in the bubble that this
leaves, a fixed number of cycles later. Other accesses take no slot, a
read of ``SUBIF_WRITE`` and a write of ``SUBIF_READk`` among them.

====================== ==========================================================
Access                 Effect
====================== ==========================================================
``SUBIF_WRITE`` write  writes the row in the slot
``SUBIF_READk`` read   reads the row in the slot
``MAP`` read           reads the member-map row in the slot
``BANK`` read          reads the bank row in the slot
``STASH`` read         reads the stash entry in the slot
====================== ==========================================================

A read returns the row as it stands at the edge at which the slot reads
it. A row that the engine writes at that same edge reads as the new word.
A lookup accepted after the slot's bubble sees a subinterface row that the
slot wrote.

Collisions
==========

Requests that can meet on one address or resource have the outcomes of the
next table.

=============================================== ==================================================
Case                                            Outcome
=============================================== ==================================================
engine write and lookup read of one row at      the lookup reads the new word (member map, banks);
one edge                                        the stash compare sees the entry as it was before
                                                that edge
commit in progress and a table read             the read returns the row before or after its
                                                write, as the edge of its slot falls
commit in progress and a push, flush or commit  the access waits, then acts when the engine is idle
two register accesses                           never meet, the port performs one at a time
slot write and lookup of that row               lookups accepted after the slot read the new row
two matches for one lookup                      lowest bank, then stash, counted in ``MULTI_HIT``
``CLEAR_HITS`` or ``CLEAR_MISSES`` and a count  the counter reads 0 after that edge, and the count
at one edge                                     is lost
``FREEZE_MISSES`` and ``THAW_MISSES`` in one    ``THAW_MISSES`` wins, and ``MISSES_FROZEN`` reads 0
write                                           after that edge
``FREEZE_MISSES`` or ``THAW_MISSES`` and a      the count follows the state before that edge, so
count at one edge                               it is made at a freeze and lost at a thaw
``CLEAR_MISSES`` while ``MISSES_FROZEN`` is 1,  both fields read 0 after that edge and stay at 0
or with ``FREEZE_MISSES`` in one write          until a thaw
``MISSES_FROZEN`` at a core reset               the reset clears it with both fields, and counting
                                                resumes once the ports open
both member-map slots match                     slot 0 is used
=============================================== ==================================================

Resets
======

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain. Either reset may be asserted alone.

Core reset
----------

While ``rst_n`` is low and its synchronizer's output is asserted,
``desc_ready`` is low, the core starts and acknowledges no register access
(an access cut by the reset is acknowledged by the register-port side, even
while ``rst_n`` is still low), and every macro enable is held low, so that no table is read or written. A core
reset drops every lookup in flight, so that no result is given for a
descriptor accepted before it. It clears the stash, the engine, the queues,
``MULTI_HIT``, ``MISS_COUNT``, ``MISSES_FROZEN``, the item and
subinterface registers and, in D, ``BANK_PAGE``, and sets the epoch to 1, ``RESULT`` to aborted and
``CORE_RESET`` to 1.

After release, the engine writes all-zero rows into the member map and
every bank in 128 cycles, with ``desc_ready`` low and register requests
held, and ``PHASE`` reads init. In D each bank queue's port writes the
same row of both its macros in each of those cycles. Both ports then open. The subinterface
table is not written and its content is undefined after a core reset, so
software must write every row before an entry points at it.

A register access that is in flight when the core is reset is completed by
the register-port side once it sees the core in reset: ``cfg_ack`` rises
with ``cfg_rdata`` equal to 0, even while ``rst_n`` is still low. Whether the core performed the access before
the reset is not defined, and the reset clears every state that such an
access can change, except subinterface rows, whose content is undefined
after a core reset anyway. A request made while the core is in reset or
initialization is held, and is performed once both have ended. A request
made in the two or three ``cfg_clk`` cycles before the register-port side
sees the core in reset is cut in the same way. Software
learns of the reset from ``CORE_RESET``, which no access made before the
reset can clear while the ``cfg_clk`` period is within the range of section
`Register port`_. Within that range the core never performs after the
reset an access requested before it. Both hold except for a request raised just after a
register-port reset, which a core reset can hold instead of cut (section
`Register-port reset`_).

Register-port reset
-------------------

While ``cfg_rst_n`` is low and its synchronizer's output is asserted,
``cfg_ack`` is low and no request is seen by the core. An access that the
core has already started is completed, without an acknowledge, and an
access that it has not started is not performed. The core drops its
acknowledge once it sees the request low. No lookup and no commit is
disturbed. The first access after release is performed normally. A
core reset that begins within three ``cfg_clk`` cycles after the release can
hold, instead of cut, a request raised since the release, and the core then
performs it after initialization: the register-port side's copy of the
core's open level is reset with the port and has not yet shown the core
open, so the request was not forwarded and there is nothing to cut. A
``CLEAR_RESET`` held in this way clears the ``CORE_RESET`` bit that the core
reset set. A request that is high at release is a new access, even if the core
performed it before the reset, so a requester that is not reset with the
port must lower ``cfg_req`` while ``cfg_rst_n`` is asserted.

Scan
====

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` while
``scan_en`` is high. Chains 0 to 6 hold registers on ``clk`` and chain 7
registers on ``cfg_clk``. Shift is at 100 MHz on both clocks. The chains
are stitched in the layout, so ``scan_out`` is low in the RTL.
``scan_en`` must be low in functional mode.
