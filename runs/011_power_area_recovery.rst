=====================================
011 Power and area recovery after 1.0
=====================================

.. sectnum::

This record holds the breakdown of release 1.0 and the recovery pass that
followed it. The breakdown reads the release-1.0 sign-off run (commit
55be34d, route-8) with ``make power-breakdown POWER_RUN=DIR``, where DIR
is that run's sign-off output folder. The target runs
``scripts/power_breakdown.py`` on sign-off's power table, activity and
figures and on the flow's DEFs. Power is sign-off's, at the typical corner
over the 45-cycle virus window. Area is summed from the LEF sizes of the
placed cells, without fill, taps and macros.

Breakdown of release 1.0
========================

Power by group
--------------

Sign-off's groups are given in the next table. The macro group holds the
internal power of the macros' Liberty views (55.6 mW, from
``power/instances.tsv``) and the specification's estimate that sign-off
adds to each instance (29.5 mW). Leakage is almost all in the macros.

================================== ========
Group                              mW
================================== ========
clock                              6.84
sequential                         6.18
combinational                      7.13
clock + sequential + combinational 20.14
macro                              85.12
total                              105.26
================================== ========

Cells by class
--------------

The next table splits the 41,269 placed cells by class. Hold buffers are
dated by the first stage whose database holds them.

============================ ====== ========= ========
Class                        Cells  Area um2  mW
============================ ====== ========= ========
register                     14,028 5,118.8   6.176
logic                        20,400 2,150.5   4.615
tree buffer, leaf            196    48.7      4.087
repair buffer                2,818  288.0     1.658
clock-gate copy              700    489.9     1.289
tree buffer, trunk and inner 54     15.3      0.935
hold buffer, tree stage      2,160  189.7     0.675
clock gate                   203    142.1     0.530
hold buffer, global route    615    47.9      0.092
port buffer                  89     10.4      0.086
hold buffer, ECO             6      0.4       0.000
all but macros               41,269 8,501.6   20.144
============================ ====== ========= ========

Of the 903 clock gates, 891 were ``ICGx8DC``, which the tree builder chose
when it sized the gates. That cell is 0.70 um2, against 0.32 um2 for the
``ICGx5`` that the flow gives each gate, and the gates drive at most 24
registers each. The gates take 632 um2, 7.4% of the cell area.

By unit, the stash spends 2.61 mW, the engine 1.63 mW, the sideband
1.24 mW and each bank tile about 1.0 mW. Cells inserted at the top (tree,
hold, repair and port buffers) spend 9.08 mW.

Activity
--------

The 196 leaf buffers spend 4.1 mW, and the largest consumers outside the
macros are all ``BUFx16f`` leaves of the south-west tap at 47 to 52 uW
each, switching every cycle. The clock nets hold 27,544 um of wire, of
which 21,902 um lie on M2 to M4, the leaf nets. At the platform's
per-layer values that is about 4.8 pF switched every cycle.

Registers are split in the next table by whether their clock runs every
cycle of the window and whether their output toggles in over 5% of the
cycles.

================================= ======== ========
Registers                         Count    mW
================================= ======== ========
ungated, toggling                 1,098    3.58
gated, clock passed, toggling     1,022    1.50
gated, clock never passed         10,547   0.42
gated, clock passed, quiet        1,036    0.28
ungated, quiet                    325      0.41
================================= ======== ========

Of the 903 gates, 683 pass no clock edge in the window, 77 pass some, 69
over half and 74 every cycle, so no gate is left open without need. The
registers clocked without need are among the 325 ungated quiet ones,
0.41 mW. Of these, 141 are synthesized as enable flops, 0.22 mW, with
107 of them quiet (0.14 mW): queue levels, walker indices, register-block
decode and hit counters, which the specification keeps ungated as state
and status. A gate for each such group would recover at most 0.14 mW, so
the RTL was left as it is.

Hold ends
---------

The tree stage of route-8 was run again up to the repairs, and every hold
end under the flow's 10 ps margin at FF was traced by
``scripts/hold_trace.tcl`` to the cell where its launch and capture clock
paths part. The next table gives the 1,019 ends by kind, with the hold
slack that they lacked in all.

================================= ====== ========== ==========
Ends                              Count  Lacking    Worst
================================= ====== ========== ==========
macro write data                  432    8,869 ps   -37.3 ps
macro address and enables         124    1,851 ps   -21.5 ps
``desc_data`` to register         65     2,736 ps   -37.1 ps
scan link                         398    1,669 ps   -47.0 ps
================================= ====== ========== ==========

Three quarters of the missing slack is at the macros' inputs, whose
Liberty hold times are large and whose clock pins were hung on the tree to
arrive at the registers' mean. Their clocks parted from the launching
registers' at the trunk or high in a tap's tree. The write and address
paths into the macros have 210 to 620 ps of setup slack at SS. The
descriptor registers were clocked 18 ps after the register that the input
budget counts from. The scan links between gates of one unit lack little,
1,669 ps over 398 ends, so sharing the gates' clock path down to one
buffer would not have removed many buffers.

Causes and fixes
================

Every trial started from the same placement flow and was judged on its
routed database by the flow's own extraction, the clock report and the
hold buffers that each stage added. The trials are rows rec-a to rec-j of
``runs/runs.csv``.

Clock gates
-----------

The tree builder sized 891 gates up to ``ICGx8DC`` when it balanced the
gated branches against the rest of its tree. The DC cells are now barred
while the tree is built, so that the builder keeps the ``ICGx5`` that the
flow gives each gate or picks a smaller one. Gate area fell from 632 to
about 300 um2, and the gates' power with it. Skew stayed within the
specification's limit, since each copy of a gate is still balanced as a
sink of its own.

Macro clocks and port registers
-------------------------------

The macros are now hung on the tree ahead of the registers that launch
into them. Their write and address inputs have over 200 ps of setup slack
to give, and their Liberty hold time is 50 ps. In rec-a to rec-j the lead
was 40 ps against the mean of all registers, but a bank tile whose
registers arrive early then still clocked its macro after them: the worst
hold end of rec-j at sign-off was bank 3's write data, launched 13 ps
before its macro's clock. The lead now counts 30 ps from the mean arrival
of each macro's own launching registers. The tree offers no net early
enough for every macro, and the buffers of route-9d reached 5 to 30 ps
short of their aim. A larger lead is bounded by skew, since the clock
report counts the macro clock pins with the registers.

The gates of the registers that capture from the descriptor and register
port inputs are now lifted until their last register arrives no later
than its clock's mean, the point from which the inputs' minimum delay
counts. The ``cfg_clk`` inputs had shown the least hold slack of rec-b at
sign-off (+6.2 ps at FF), where the flow read +10.2 ps, because the two
picked different reference registers for the port budget. In rec-j they
came to +19.1 ps.

Hold repair
-----------

Hold repair may now use the kit's delay cells ``HB1xp67`` to
``HB4xp67``, which the platform's pattern for unused cells bars. The
repair still aims at the same 10 ps past the constraints' 8 ps.

The scan links between two copies of one gate lacked hold slack, since
the copies hang on different leaves of a tap's tree (458 buffers in
rec-d). Taking a gate's registers into the chains in the clusters that
the tree stage copies the gate for cut them to 347 (rec-e). A buffer
shared by the copies of each split gate cut them to 100 (rec-f to rec-h),
but the tree builder balanced the shared buffers as plain sinks, so the
gates behind them spread by 40 to 55 ps within a tap and skew rose to
75.0 and 78.9 ps, over the 72 ps that 1.0 left. The shared buffers were
dropped. The chain order by cluster was dropped too (route-9b), because
the chains are stitched before the incremental placement, and their new
nets pulled 5 units out of the specification's regions.

The last step was the repair itself. After the tree and on the global
routes it also padded ends that already met the margin, for wires still
to come. The flow repairs hold again on the global routes and in the ECO,
so every repair now pads only the ends under the margin (rec-i), as the
ECO already did: 609 hold buffers against 1,153 in rec-e, with the ECO
adding 93. The ends that the repairs do mend now sit at the margin,
though, where sign-off's extraction can read up to 4 ps less than the
flow's (rec-j, +6.6 ps at sign-off on an end that the flow read at
+10.9 ps). The repairs therefore aim the ends that they mend 5 ps past
the margin, and leave the others as they are.

Hold at sign-off
----------------

The whole run signoff-5 on route-9e passed, but its hold slack at FF was
+5.3 ps, under the +9 ps that release 1.0 kept. The end was bank 2's
write data into its macro, which the flow read at +10.4 ps and so left
alone. Its lines from both timers, at FF:

::

  ps                                                 signoff-5   flow
  ^ u_lookup/g_bank[2].u_tile/g_write[1].data_q[40]/CLK  135.2   134.4
  v u_lookup/g_bank[2].u_tile/g_macro[1].u_bank/u_macro/wdata_in[40]
                                                         218.2   219.6
  ^ u_lookup/g_bank[2].u_tile/g_macro[1].u_bank/u_macro/wclk
                                                         163.7   159.9
    library hold time                                     50.0    50.0
    slack                                                 +5.3   +10.4

The data path was 2.2 ps faster and the macro's clock 3.8 ps later at
sign-off. Both come from extraction: the flow's extractor, with the same
rules, gave the data nets more capacitance and the macro's clock net less
delay than sign-off's. A macro buffer hung on the branch of the leaf that
clocks most of the macro's launching registers (route-9f) did not close
the gap (+4.7 ps at sign-off, +10.4 ps in the flow) and was taken out. On
parasitics from OpenROAD's extractor, which sign-off runs, the flow read
that end at +6.1 ps. The ECO, its timing report, the clock report and the
hand-off SPEF therefore read OpenROAD's parasitics, extracted from the
finished and the ECO databases.

Sizing
------

After setup repair on the global routes, ``repair_timing -recover_power``
sizes cells down where the routes leave setup slack. At a margin of 65 ps
(rec-g) the routed design kept 61 ps, and at 75 ps route-9d kept 44.5 ps
on an engine path from a bank walker's index to its write data, too near
the 50 ps that sign-off must keep. The margin is now 100 ps (route-9e,
67.5 ps after routing).

Design rules
------------

The constraints set no maximum transition or fanout. A bound of 200 ps
and a fanout of 64 changed synthesis and placement and added about 2,000
repair buffers (rec-b, 4,797 against 2,791 in rec-a) for the 8 pins of
route-8 over 200 ps. With 250 ps and 64 (rec-c) it was still 1,000 more,
and with 250 ps alone (rec-d) 950 more, although no pin of route-8 is
over 250 ps, because any change of the constraints changes the
synthesized netlist and with it the placement. That placement put 9 of
the 22 units of the specification's region table outside their regions
(route-9a). No bound paid in power or was needed, so none is set, and the
constraints give the reason. Sign-off still holds every net to the cells'
own 320 ps and capacitance limits.

Result
======

The committed flow was rebuilt from a clean build by ``make signoff
SIGNOFF_FLAGS=--record`` on commit dee6798 (route-9, signoff-6, 29
minutes). The sign-off command ended in SIGNOFF PASS with 28 checks, and
every project step passed:

::

  layout           PASS
  clock-report     PASS
  scan-shift       PASS
  xcheck           PASS
  vt-share         PASS
  floorplan        PASS
  virus-writes     PASS
  signoff          PASS
  ir-map-vdd       PASS
  ir-map-vss       PASS
  SIGNOFF PASS lif: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff: every step passed

The figures before and after are given in the next table. Release 1.0 is
signoff-4 on route-8 and its release run, 1.1 is signoff-6 on route-9.

========================================= =============== ===============
Figure                                    1.0             1.1
========================================= =============== ===============
clock power                               6.84 mW         4.34 mW
sequential power                          6.18 mW         6.12 mW
combinational power                       7.13 mW         6.46 mW
clock + sequential + combinational        20.14 mW        16.92 mW
total power at sign-off                   105.26 mW       102.03 mW
hold buffers                              2,781           618
cell area                                 8,501.6 um2     7,939.4 um2
placed cells, fill and taps out           41,269          39,047
clock gates (area)                        632 um2         283 um2
leaf buffers (power)                      4.09 mW         2.25 mW
setup at SS, sign-off                     +110.8 ps       +78.9 ps
hold at FF, sign-off, both modes          +9.3 ps         +10.1 ps
clock at SS, insertion and skew           308.6, 53.8 ps  290.7, 62.2 ps
clock at FF, insertion and skew           197.7, 44.1 ps  185.2, 44.6 ps
IR at virus power, VDD and VSS            1.77%, 1.79%    1.74%, 1.57%
SLVT share                                0.0%            0.0%
========================================= =============== ===============

The hold buffers of 1.0 are counted here as the breakdown counts them,
by instance name, which finds 2,781 of the 2,803 that record 009 gives.
The difference was not traced. Every budget of the
specification is met: 16.9 mW against 18.0 mW, 618 hold buffers against
1,000 and 7,939.4 um2 against 8,300 um2. Every margin that 1.0 kept still
holds: setup at SS above 50 ps, hold at FF above 9 ps, insertion under
340 ps and skew under 72 ps at SS, IR under 2.4%, SLVT under 25%, the
outline, pins, bumps and grid of 1.0, latency of 9 cycles and a lookup
rate of 100%. Setup slack fell by 32 ps, most of it spent by the power
recovery, which sizes cells down to 100 ps on the global routes.

Not done
========

The 325 ungated registers that are quiet in the virus window (0.41 mW)
were left as they are, since a gate would save at most 0.14 mW. The
macro clock buffers are now the largest single consumers outside the
macros (31 uW each, 0.34 mW in all), because they hang higher in the tree
than before. The macros reach their 30 ps lead only in part, as the tree
offers no earlier net near them. The routed stage's own report still uses
the layout tool's extraction, which reads hold up to 5.7 ps more
optimistically than sign-off. Whether the 16.9 mW holds for other
workloads was not measured.
