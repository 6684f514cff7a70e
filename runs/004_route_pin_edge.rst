==========================================
004 First detailed route: bank pin edges
==========================================

.. sectnum::

This record holds the first detailed routes of ``lif_top`` (runs route-1
to route-1d), made on 2026-12-20 over commit 10cbbbf with the layout
scripts of the clock tree and routing stages in the working tree. The
netlist was the one that ``make place`` built at 17:23 that day. Global
routing ended without overflow in each run, and detailed routing stopped
after six rounds because the count of violations no longer fell.

Cause
=====

Every violation lay within 0.1 um of the west edge of the four bank
macros in R0, where their M4 pins face the tile channel. The macros in MY
across the channel routed clean. The router's report:

::

  Viol/Layer          M2     M4     V4     M5     V5
  eolKeepOut           4     54      0      4      0
  EOL                  2    166      0      0      0
  Metal Spacing        0    235      0      0      0
  Short                0     95      0      1      0
  [WARNING DRT-9910] 565 violations are left after 6 rounds; this layout does not close.

The router entered each pin from M5 through a via in the pin, for
example on net ``u_lookup/g_bank[1].u_tile/_0382_``::

  NEW M4 ( 61692 176460 ) RECT ( 11 -12 60 12 )
  NEW M4 ( 61692 176460 ) VIA45

The kit's only via from M4 to M5 carries its M4 enclosure from 11 to
60 nm east of the cut. In R0 that patch reaches into the macro, whose M4
supply rails start 48 nm inside its west edge, so each such pin gave a
short or a spacing fault against VDD or VSS. In MY the patch points into
the channel and meets nothing.

Three trials that did not address the via were run on copies of the
floorplan script and settings in ``build/flow/trial_pins``. Moving the
bank column so that an M5 track crossed every R0 pin (east macros 6 sites
west) left 1,283 violations, since the via still sat in the pin. Moving
the M5 straps of the core grid out of the tile channels left 591, and both
changes together 1,295.

Fix
===

The routing stages block V4 and M5 over a strip 0.1 um to each side of
every macro edge that holds west-facing pins, over the length of the
pins. The router then leaves each pin on M4 and goes up in the channel.
The blockages are taken away before each checkpoint is written, so they
reach neither the DEF nor sign-off. The script finds the edges from the
pins of every macro, so the table in MX is covered as well.

The figures before and after the fix are given in the next table.

======================== ================== ==================
Figure                   route-1            route-2
======================== ================== ==================
Violations after routing 565                0
Detailed route time      43 s               26 s
Extraction               refused (97 opens  done
                         and shorts)
Setup WNS, slow, routed  not timed          +135.8 ps
Hold WNS, fast, routed   not timed          +5.6 ps
======================== ================== ==================

Not checked
===========

The two trials moved the macros and the straps against the floorplan's
own rules and were only meant to locate the cause. Their databases are not
kept. The blockage strip was not narrowed to find the least that closes.
