=====================================
011 Power and area recovery after 1.0
=====================================

.. sectnum::

This record holds the breakdown of release 1.0 and the recovery pass that
followed it. The breakdown reads the release-1.0 sign-off run (commit
55be34d, route-8) with ``make power-breakdown
POWER_RUN=build/signoff/signoff-5-release``, which runs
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
