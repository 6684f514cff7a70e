==========================================
029 D: RTL freeze and the base kept
==========================================

.. sectnum::

This record declares D's RTL freeze, gives the RTL change that was tried
before it and not taken, and shows at the end of release 3.0's first part
that the base configuration and the released layouts are unchanged.

RTL freeze of D
===============

D's RTL is frozen as it stands at commit 36d2659: ``git diff 36d2659 --
rtl/`` is empty at the commit of this record. It holds D's masks of seed
16, ``STASH_DEPTH`` at 48 and every bank macro clocked only in the cycles
that access it. The freeze netlist is D's first netlist (md5 fdc0ccfe,
record 026): 35,466 cells, 14,231 registers, 7,535.4 um2 of cells after
scan (14,221 scan flops). By the rule of the specification (section
Outline of D) it gives:

=========================== ============================================
Figure                      Value
=========================== ============================================
Die                         135.00 x 270.00 um, 36,450 um2
Core                        132.84 x 265.68 um, 35,292.9 um2
Sites and rows              2,460 sites by 984 rows
Margins                     1.08 um east and west, 2.16 um north and south
Utilization                 53.94% ((7,535.4 + 11,502.4) / 35,292.9)
Budget ratio                7,535.4 / 7,320.4 = 1.029
=========================== ============================================

D's first full pass (route-d-1, record 028) was laid out at this outline,
so it is D's layout at the freeze outline. It was rebuilt byte-equal three
times: in a fresh worktree of commit bc47d7e, and on 2026-12-22 in an
empty build folder on a newly set-up machine at commit 6f2e441 (DEF
9686bd96, netlist 8a7104b0 each time).

An RTL change tried before the freeze
=====================================

The first pass missed cell power (record 028), and the bank tiles were the
largest block of logic power (4.64 mW of 19.92 mW, summed from sign-off's
power by instance). Each tile compares the word of every macro, and the
virus changes the key on every lookup, so the three compares of the
macros that were not read toggle with it. A trial tile (trial-d-cmp)
picked the read macro's word by the registered one-hot selects first and
compared that one word, so that each bank has one tag and epoch compare.
The forward path and the base configuration's branch were left as they
were. The trial synthesized to md5 227c28cd for D, and the base
configuration of the same sources still gave e41b10da. It was laid out at
the freeze outline with the same scripts on 8 threads, and ``signoff run
signoff/lif_d.toml --only power`` judged it.

=================================== ================ ================
Figure                              First pass       Trial
=================================== ================ ================
Cells of the netlist                35,466           34,969
Cell area after scan                7,535.4 um2      7,455.3 um2
Budget ratio, cell-power budget     1.029, 18.53 mW  1.018, 18.33 mW
Setup WNS at placement, SS          +53.3 ps         +2.8 ps
Flow's setup WNS after the ECO, SS  +96.6 ps         +120.6 ps
Hold buffers, budget at the ratio   904 of 1,029     1,045 of 1,018
Cell power at virus load            19.92 mW         19.77 mW
Bank tiles' logic                   4.64 mW          4.18 mW
Clock-tree buffers                  507, 4.22 mW     555, 4.45 mW
Repair and hold buffers, inverters  2.64 mW          2.85 mW
Power, macros included              108.96 mW        108.84 mW
=================================== ================ ================

The change saved 0.46 mW in the tiles, but the trial's clock tree came out
with 48 more buffers (+0.23 mW) and its repair and hold buffers took 0.21
mW more, so its total fell by only 0.16 mW. The rows of units and buffers
are sums over sign-off's power by instance, by instance name. As
the smaller netlist also lowers the budget by 0.20 mW, the miss would not
have narrowed (1.44 mW over against 1.39 mW), the hold buffers would have
missed their scaled budget (1,045 of 1,018), and the worst placement path became the new
select-to-compare path (bank tile 2, +2.8 ps, where the first pass had
+53.3 ps). The change was therefore not made, and the freeze keeps the
first netlist. The figures rest on one placement of each netlist, and the
spread of the tree and repair between two placements (0.44 mW here) is as
large as the saving; the change remains an RTL lever for closing D's cell
power, beside the clock tree of eight taps, and would need a reason from a
report after the freeze. The trial's RTL was not committed.

Base configuration
==================

At commit 6f2e441, on the newly set-up machine and in an empty build
folder:

- ``make gds LAYOUT=lif`` synthesized the base netlist to md5 e41b10da
  and rebuilt 2.0's layout, and ``make gds LAYOUT=q`` Q's, both byte-equal
  to their runs, as the next table gives. The same held in a fresh
  worktree of commit bc47d7e before it.
- ``signoff run signoff/lif.toml --only lock,design,bench,coverage,mutants``
  (function-base-3a) passed: bench 16 of 16, lines 553 of 555 and
  branches 246 of 248 with the same uncovered points as before D, the same
  mutants drawn, 30 of 30 caught in all modules (two of them hung) and 20
  of 20 in the control logic, where sign-off set control mutant 110 aside
  by rule and redrew it, as in the run before D (function-base-before).
  The survivor of record 026's run after (function-base-after) is
  therefore not the bench's: whether that mutant's analysis finishes
  decides it.

=================== ============ ============ ===========
File                At 6f2e441   Run          Equal
=================== ============ ============ ===========
Base netlist        e41b10da     release 2.1  yes
2.0 ``8_eco.def``   591a990a     route-2.0-4  yes
2.0 ``8_eco.v``     cad0717f     route-2.0-4  yes
Q ``8_eco.def``     a9d2f5ca     route-q-3    yes
Q ``8_eco.v``       d1daa210     route-q-3    yes
D ``8_eco.def``     9686bd96     route-d-1    yes
D ``8_eco.v``       8a7104b0     route-d-1    yes
=================== ============ ============ ===========

Since the released DEF and netlist of 2.0 and Q are rebuilt unchanged,
their sign-offs (signoff-9, signoff-10, signoff-11) stand for the head;
no whole sign-off of 2.0 or Q was run again in this part.

CI
==

CI on a fresh clone of commit 6f2e441 with an empty HOME passed in 20.4
minutes (1,223 s, ci-3a), against 11.9 minutes with 2.0 and Q alone
(ci-q-1). D adds its function runs with mutants and coverage, its mask
rules, four-state check and write count, and its layout through
placement with the equivalence proof, the floorplan and pin checks and
their self-tests, scan shift, SLVT share and early sign-off.

Not checked
===========

The GDS files were not compared byte for byte with those of the recorded
runs; the DEF and netlist were. The trial tile was not run through D's
bench, coverage or mutants and was not proved equivalent to the frozen
RTL, since it was not taken. The equivalence proofs cover placed
netlists.
