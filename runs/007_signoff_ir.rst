==========================================
007 First sign-off run and the IR fix
==========================================

.. sectnum::

This record holds the first whole ``signoff run`` (signoff-1, 29 minutes,
on route-5 over commit 8299141) and the change of the power grid and of
the bump model that its one real failure called for (route-6, commit
09bf7c8).

Result of the first run
=======================

Every check passed but two. The figures that the run printed were these.

::

  FAIL  ir           0 of 2 items passed, 1703 s
          fail drop/VDD: 3.9319 % (at most 2.4), 27.5 mV at u_lookup/u_member_map/u_map/u_macro (7.312, 96)
          fail drop/VSS: 3.8686 % (at most 2.4), 27.1 mV at u_lookup/g_bank[0].u_tile/g_macro[0].u_bank/u_macro (49.486, 230.4)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lif: run once with --record, and commit it
  figures: ... power_mw=102.81 period_ns=1 setup_slack_ns=0.13049 hold_slack_ns=0.010042 ...
  SIGNOFF FAIL lif (not signed off): 27 passed; failed: ir, record

The record check only asks for the figures to be recorded, which the next
whole run does with ``--record``.

Cause
=====

The IR maps of both rails (``doc/images/ir_vdd_before.png`` and
``ir_vss_before.png``, scaled to the 2.4% limit) show the drop spread over
the north-west half, where the engine and the staging queues hold most of
the cells, with the worst points at the member-map macro on the west edge
and the north bank. Two things added to it. Each bump was modelled as one
1.6 um square on each M9 strap at the pad's centre line, though the 16 um
pad lands on the whole length of strap under it. The upper grid was thin
for 3.25 W/mm2 of virus power density: M7 at a 10.8 um pitch, and M8 and
M9 at 40% cover.

Fix
===

Three changes, each judged on the sign-off's own IR script rerun outside
the sign-off command (``analyze_power_grid`` with the same per-instance
power of the virus window), as the next table gives.

==================================================== ============ ============
Layout and bump model                                VDD drop     VSS drop
==================================================== ============ ============
route-5, one feed point per strap and bump           3.93%        3.87%
route-5, feed points every 2 um along the pad        2.92%        2.75%
route-6, M7 at 5.4 um, M8 and M9 2.0 um at 6.0 um    1.75%        1.56%
==================================================== ============ ============

The first try of the denser grid had 1.6 um M8 and M9 straps 0.4 um apart.
Detailed routing stopped on 182 spacing faults on M8, since straps of 1 um
and wider need 1 um of spacing over a long parallel run. The straps are
now 2.0 um wide (the layer's widest) and 1.0 um apart, 67% of each layer.
Setup slack at SS after the ECO moved from +117.3 to +104.0 ps, since the
denser M7 takes some signal tracks.

Not yet checked
===============

The figures of route-6 rest on the sign-off script run by hand with the
power of route-5's instances. The second whole sign-off run (signoff-2)
judges route-6 itself; its result is in the README and the run table.
