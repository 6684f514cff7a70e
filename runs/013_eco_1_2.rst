=====================================================
013 Release 1.2 ECO: miss counters and revision field
=====================================================

.. sectnum::

Release 1.2 adds ``MISS_COUNT``, ``CONTROL.CLEAR_MISSES`` and
``CONFIG.REVISION`` (interface document, sections Registers, Commands and
Counters) as a functional ECO on the signed-off 1.1 layout. The RTL,
bench, constraints and flow stay at 1.1, so make rebuilds the 1.1 routed
database exactly. The change is a patch in ``eco/`` that make applies to
copies in ``build/eco``, and the ECO is a set of scripted stages on the
rebuilt database with its own sign-off configuration,
``signoff/lif_eco.toml``.

Start
=====

``make gds`` on commit 6c4b08d in an empty build folder (start-1.2) gave
an ``8_eco.def`` and ``8_eco.v`` whose md5 sums equal those of the 1.1
release run's build, which ``eco/start_1.1.md5`` holds and ``make
eco-start-check`` compares. The layout then times as 1.1 did, +77.8 ps
slow and +10.1 ps fast in the flow's report.

Change
======

Resynthesis of the patched RTL gave 39 registers more than 1.1 and kept
every other register name: the slot-found bit of HSH, BRD, CMP, MRG (bit
42) and SRD, SDT (bit 51), the ``MISS_COUNT`` decode and the two 16-bit
counters. ``eco/netlist.tcl`` adds these registers under the same names
to the 1.1 database, as scan flops on the leaf net of a register of the
same branch (the stage's own data gate for the side-band bits, the
``MULTI_HIT`` counter's leaf for the counters), with 235 gates named
``eco_*`` and the eight ``u_revision/u_bit_*`` tie cells. Every start
net is found from a register's pin.

The change stage (``eco/10_change.tcl``) takes the fill out, places the
new cells at their neighbours' centre, sows the spare clusters, legalizes
with every start cell locked, stitches the registers into the nearest clk
chain link whose ends are no synchronizer stage and sample no other
clock, repairs with every start cell held from repair (new buffers and
sizes of new cells only), routes the new and touched nets, and puts the
start fill back wherever no new cell stands. The last repair stage
(``eco/11_repair.tcl``) reads the parasitics of OpenROAD's extraction, as
sign-off extracts them, and repairs only if a margin is missed.

The first trial carried the counters' increment as a ripple of OR gates
over the QN nets of the bits below. Its top bit came out at +43.5 ps slow
on the extracted parasitics, against the 50 ps kept::

  u_control/u_regs/table_misses[15]$_SDFFE_PP0P_/D  1226.64 1183.10   43.54 (MET)
  u_control/u_regs/port_misses[15]$_SDFFE_PP0P_/D   1226.70 1167.71   59.00 (MET)

The carry is now ORed by groups of four, so that no bit waits on more
than three levels of OR. The miss strobe then reaches the counter with
300 ps to spare, and every new path lies above the 1.1 paths.

============= ========== =========== ======== ============================
Run           Setup SS   Hold FF     Hold     Note
                                     buffers
============= ========== =========== ======== ============================
start-1.2     +77.8 ps   +10.1 ps    618      rebuilt 1.1
eco-trial-1   +43.5 ps   +10.1 ps    676      ripple carry, no spares
eco-trial-2   +77.5 ps   +10.1 ps    666      grouped carry, no spares
eco-1         +77.4 ps   +10.1 ps    672      with spares, make eco-layout
============= ========== =========== ======== ============================

The figures of the table are the flow's reports on OpenROAD's extraction.
In eco-1 the change stage added 274 cells of the change, 705 spares, 54
hold buffers and 5 other buffers (2 for slew, 3 for setup), rerouted 138
start nets whose pins changed, and put back 343,493 of the 348,130 start
fill cells. The last repair stage found setup, hold and the limits met.

Equivalence
===========

The first proof of eco-trial-2's netlist was refused at once: an undriven
net, since a Tcl list of one element had been used as a net name, so that
the carry of bits 4, 8 and 12 was cut. With the name mended, the routed
netlist gave no answer after 15 minutes, and so did 1.1's own routed
netlist against the 1.1 RTL (eq-1.1-routed, 16 minutes, 5,520 registers
without partner once the tree stage has copied the clock gates), also
with copied clock gates allowed (eco-eq-2), and with the resets named as
well (eco-eq-4, 19 minutes, 5,424 registers without partner). The checker therefore proves
the change where the landing checks prove 1.1, on the placed netlist:
``eco/netlist_placed.tcl`` makes the same change on ``3_place.odb`` and
stitches the registers at their seeds, and ``make eco-eq`` proved it
equivalent to the patched RTL in 40 seconds::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace, with registers free (not paired one to one), assuming inputs held at
  constants: scan_en=0

The routed ECO netlist itself is judged by sign-off's ``equiv`` check,
against the resynthesized netlist, and its ``rtl`` check, against the
patched RTL.

Frozen check
============

The first ``--only frozen`` run failed on two items. The clock tree
counted the 94 spare flops as added sinks, and ``FILLER*`` under
``frozen.except`` matched no change, because the check does not count
fill. The spare flops were then excepted, with the 39 new registers, and
the fill row was taken out::

  PASS  frozen       6 of 6 items passed, 194 s
          note: clock_tree: frozen.except allows 133 changes

========================= =========
Figure                    eco-1
========================= =========
cells_added               1,038
cells_removed             0
cells_resized             0
cells_moved               0
nets_rerouted             664
========================= =========

Sign-off
========

signoff-7 was ``signoff run signoff/lif_eco.toml --record`` on eco-1, at
commit 5cd90bf, in 25 minutes. It ended in SIGNOFF PASS with 29 checks
passed and antenna, rebuilt, levels, faults and record not applicable
(the fault of the clear priority was added to the configuration after
it). The lines of the checks that the ECO bears on most were::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 133 changes
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        14 of 14 items passed
  SIGNOFF PASS lif_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's steps on eco-1 were run one by one beside it: the clock
report, the scan shift through the ECO's chain report, the four-state
reset check on the routed netlist, the SLVT share, the hold-buffer budget,
the virus write count of the patched bench and the IR maps all passed.
The figures of 1.2 against 1.1 are given in the next table.

=============================== ================ ================
Figure                          1.1 (signoff-6)  1.2 (signoff-7)
=============================== ================ ================
Setup at SS, func and shift     +78.9, +720.7 ps +78.5, +720.4 ps
Hold at FF, func and shift      +10.1, +10.1 ps  +10.1, +10.1 ps
Clock insertion and skew, SS    290.7, 62.2 ps   290.7, 62.2 ps
Clock insertion and skew, FF    185.2, 44.6 ps   185.2, 44.6 ps
Cell power at virus load        16.9 mW          17.0 mW
Total power at sign-off         102.0 mW         102.1 mW
IR drop, VDD and VSS            1.74%, 1.57%     1.75%, 1.57%
Hold buffers                    618              672
Cell area                       7,939.4 um2      8,068.0 um2
Placed cells                    39,047           40,085
SLVT share                      0.0%             0.0%
Coverage, lines and branches    99.6%, 99.1%     99.6%, 99.2%
Mutants, all and control        100%, 100%       100%, 95%
=============================== ================ ================

Coverage leaves two points unreached, the default of the engine's phase
case and one arm of the register block's read step, both as in 1.1. Every
line and branch of the new logic is reached.

The control draw of the mutant check has one survivor, in the SRD stage's
data enable, which removes the reset term. The testbench's notes list it
already for 1.1: it changes only the subinterface macro's address while
the stage is idle and reaches no output. In an earlier run of the same
check it was set aside on that ground, and in signoff-7 its analysis did
not end, so it counts as a survivor within the bar of 70%.

Fault of the clear priority
===========================

``tests/faults/miss_clear_priority.patch`` swaps the priority of the clear
and the count in the patched register block, so that a table miss at the
edge of ``CLEAR_MISSES`` is counted. Sign-off plants it in a copy and
requires the miss run to fail. The first ``--only faults`` run failed the
check although the copy did fail, on the assertion::

  fail run/test=misses: %Error: lif_regs.sv:460: Assertion failed in
  lif_tb.dut.u_control.u_regs: 'assert' failed.

because the fault named the item ``test=misses`` where sign-off names it
``run/test=misses``. With the name mended the check passed in 230 s.

Not checked
===========

The macros' timing, power and IR figures rest on single-corner fakeram
views and are estimates, as in 1.1. The routed ECO netlist has no proof
from the equivalence checker, only sign-off's checks, for the reason
above.
