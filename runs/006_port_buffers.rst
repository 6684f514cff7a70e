==========================================
006 Partial sign-off: port buffers
==========================================

.. sectnum::

This record holds the first partial sign-off of the routed design, run as
``signoff run signoff/lif.toml --only slack,electrical,clocks`` on
2026-12-20 on the DEF and GDS of run route-3, over commit 10cbbbf with
the layout scripts in the working tree, and the run after the fix
(route-4), whose scripts stood over commit 9faacee. Each took about 12
minutes, most of it in the shift mode's slow corner.

Cause
=====

Setup, hold and the clock checks passed, and one electrical item failed:

::

  FAIL  electrical   12 of 13 items passed, 338 s
          fail port_buffers: 9 ports meet logic with no buffer or pad between:
          cfg_ack, cfg_rst_n, desc_ready, scan_out[1], scan_out[2] and 4 more
  PASS  slack        42 of 42 items passed, 340 s
  PASS  clocks       16 of 16 items passed, 736 s

No stage buffers the ports. Synthesis leaves an inverter on most output
ports and a buffer tree on wide inputs, so most ports passed by chance,
while a flop's output (``scan_out``), a gate (``cfg_ack``) or a reset
synchronizer (``cfg_rst_n``) met others directly. Timing repair may also
take out the buffers that synthesis left.

Fix
===

The clock-tree stage, the first after placement that repairs timing, now
gives each signal port that meets anything but a buffer or an inverter a
``BUFx4f`` of its own next to the pin, and marks every cell on a port net
so that later repairs keep it. Tied outputs and the two clock ports (which
have their root buffers) are left out. The rule is stricter than the
check's and buffered 81 ports, most of them bits of ``desc_data``.

The figures before and after are given in the next table.

=============================== ============== ==============
Figure                          route-3        route-4
=============================== ============== ==============
Ports meeting logic             9              0
Electrical items passed         12 of 13       13 of 13
Setup slack (sign-off)          +75.9 ps       +102.2 ps
Hold slack (sign-off)           +10.1 ps       +12.2 ps
Clock skew (sign-off)           58.9 ps        47.7 ps
Clock slew at TT (sign-off)     51.3 ps        53.8 ps
=============================== ============== ==============

Route-4 also moved three late clock gates up their trees (record 005), so
its slack is not the port buffers' alone.

Not checked
===========

The buffers belong in placement, ahead of its repair, where they would be
placed with their logic. Until that stage buffers the ports, they are
placed and legalized after it. Only the three groups named were run; the
layout, deck and function checks of sign-off were not.
