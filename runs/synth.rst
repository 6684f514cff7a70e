==========================================
Bowness-LIF first synthesis
==========================================

.. sectnum::

This record holds the first synthesis of ``lif_top`` at full size, run by
``make synth`` on 2026-12-20 at the slow corner (SS, 0.63 V, 100 C) against
the 1.0 GHz core clock. The RTL was the working tree over commit d091410,
not yet committed, with the sources' md5 sum 49661e85 and ``STASH_DEPTH``
at 32. The run took 10 s of wall time on 8 threads. The synthesis script
and its settings are described in the tools' README.

Result
======

The figures of the netlist are given in the next table. Cells are counted
as sign-off counts ``logic_cells``, without buffers, ties and macros, and
the count agrees with ``signoff run --only size`` on the same netlist.

========================== ============ ==========================================
Figure                     Value        Note
========================== ============ ==========================================
Logic cells                31,747       31,768 cells in all, 11 of them macros
Flip-flops                 13,244       13,240 DFFHQNx1/x2, 4 DFFASRHQNx1
Clock gates                187          ICGx1, all from the wrapper
Standard-cell area         5,845 um2    macros add 9,139 um2
SLVT share                 0.4%         124 cells, against the cap of 25%
Worst setup slack          -26.7 ps     ideal clocks, wires by fan-out, no buffering
Total negative slack       -568.6 ps    38 endpoints, all in one bank walker
Slack by layout estimate   +3 ps        with buffers, wires and clock tree
========================== ============ ==========================================

The two slacks differ because the timing report leaves the 154 wide nets
unbuffered, while the estimate of the note FLOW-040 counts their buffers.
Neither includes hold, which synthesis does not time, and both rest on the
typical-only macro views, so they are estimates.

::

  Note: [FLOW-040] 31768 cells, 13244 of them registers, area 14983.5; the clock
  of 1000 ps is met with 3 ps to spare, by an estimate of the layout

The same netlist passed ``signoff run --early`` in both modes (lock, sdc,
constrained and exceptions, 4 of 4), with 28,582 timed endpoints and 9
exceptions. Taps were not judged, since a netlist has none.

Hierarchy
=========

Cell names carry the path of four kept units (``u_lookup``, ``u_control``,
each bank tile and the stash), so that the floorplan finds its regions by
name. The next table compares the choices on the same RTL.

============================ =========== ============= ================ ==============
Modules kept                 Logic cells Area (um2)    Worst slack (ps) TNS (ps)
============================ =========== ============= ================ ==============
every module                 37,708      6,128         -632.7           -21,934
the four units (in use)      31,747      5,845         -26.7            -569
none (flat)                  31,394      5,824         -21.4            -5,054
============================ =========== ============= ================ ==============

Keeping every module cost a fifth more cells, because the ten staging
queues were then built once apart from their neighbours. The four units
cost 1.1% over a flat build and leave timing where it was.

Stash depth
===========

The specification sets ``STASH_DEPTH`` within 16 to 48 to come nearest
50,000 logic cells. Each depth was built from a copy of ``lif_pkg.sv`` in
``build/synth/stashNN``, with the RTL otherwise unchanged, as the next
table shows.

============= =========== ========== =========== ============= ================ ============
Depth         Logic cells Flip-flops Clock gates Area (um2)    Worst slack (ps) Estimate (ps)
============= =========== ========== =========== ============= ================ ============
16            29,392      12,460     171         5,420         -11.7            -2
32            31,747      13,244     187         5,845         -26.7            +3
48            33,976      14,028     203         6,257         -2.2             +1
============= =========== ========== =========== ============= ================ ============

An entry costs about 143 cells, 49 flip-flops and 26 um2, so 50,000 cells
would take some 160 entries. No depth in the range reaches the planned
size, 48 comes nearest at 68% of it, and the specification then corrects
the planned size to the measured count. Most of the cells are in the
engine's ten staging queues (about 8,300 of the flip-flops), not in the
stash.

Long paths
==========

The worst path of each unit with under 100 ps of slack is given in the
next table, from the timing report of the netlist (ideal clocks, no
buffering). Levels count the cells after the launching flip-flop.

======================================== ========================== ============================ ====== ==========
Unit                                     Start                      End                          Levels Slack (ps)
======================================== ========================== ============================ ====== ==========
``u_control/u_engine/g_bank[*]``         ``index[0]``               ``u_write/value[27]``        12     -26.8
``u_control/u_regs``                     ``hits[0]``                ``hits[14]``                 22     +15.9
``u_control/u_engine/g_queue[*]``        ``u_item_new1/value[13]``  ``refuse``                   12     +20.6
``u_lookup/u_stash``                     ``key1_q[0]``              ``match_q[28]``              8      +38.8
``u_control/u_engine/u_stash_walker``    ``index[0]``               ``u_write/value[16]``        12     +76.4
======================================== ========================== ============================ ====== ==========

Names are relative to the unit. The bank walkers are ``.u_bank_walker``
below each ``g_bank`` entry, and the queue path starts in ``u_control/u_regs``.

The bank walker selects one of eight 108-bit queue items by its index
(``items[index]``) and forms the write word in the same cycle. The index
bit drives 25 and then 45 pins before the 8:1 selects, which is where the
path loses its time. Registering the selected item, or keeping the index
one-hot, takes it off. The ``MULTI_HIT`` counter (``hits``) is a 16-bit
saturating increment of 22 levels, and the queue's push refusal compares
the new places against every item already queued. Both pass, narrowly.

The data path has margin at this stage. The bank tile's compare
(``forward_q`` to ``cmp_hit``) has +136.8 ps, the result stage +183.4 ps
and the member map's read to the key +240.5 ps. The stash compare is
already split over two cycles in the RTL (``key1_q`` to ``match_q``).

Not checked
===========

Hold was not timed, and neither were the shift mode, the FF corner and the
clock tree, which only the layout gives. The RTL was not committed, and
later edits move every figure above by some percent.
