==========================================
001 First placement: scan chain tail
==========================================

.. sectnum::

This record holds the first placement of ``lif_top`` (run place-1), made by
``make place`` on 2026-12-20 from a 31,123-cell netlist that preceded
synth-1, with the subinterface table in R0. The RTL and the layout scripts
were the working tree over commit d091410. The three stages took 3 s, 2 s
and 34 s on 8 threads.

Cause
=====

The chains were cut by location and stitched without regard to what their
last flop samples. Chain 7, the only one on ``cfg_clk``, ended on a bit of
the register port's read data, which is loaded from the core's read-back
value and so samples ``clk``. A scan output there puts a crossing register
on a port, which the crossing check of sign-off rejects, as it does for a
synchronizer's first stage. The floorplan check caught it:

::

  FAIL chains: chain 7: 79 flops on cfg_clk, it ends on u_control\/u_cfg_port\/cfg_rdata\[29\]$_DFF_P_, which samples clk
  CHECK FLOORPLAN FAIL (1)

The other targets of the check passed, and the timing report gave one
failing endpoint, within the goal of 5% of the period:

::

  setup_wns_ps                  -35.7
  setup_tns_ps                  -35.7
  top        -35.7   1   16  u_control/u_regs/u_item_new1/value[14]$_SDFF_PP0_/QN  u_control/u_engine/stage_error$_SDFF_PP0_/D

Fix
===

After a chain is ordered, the flop nearest its end whose data cone holds
only flops of the chain's own clock is moved to the end. The check holds
every chain's last flop to the same rule, found from the netlist and not
from the flow's settings. The engine path was left to the RTL, which
changed before the next run (place-2), where the engine's worst path had
+23 ps.

The figures before and after the fix are given in the next table.

======================== ======================== ==============================
Figure                   place-1                  place-2
======================== ======================== ==============================
Chain 7 last flop        ``cfg_rdata[29]``        ``request``
Floorplan check          1 failure                pass
Setup WNS                -35.7 ps                 +23.1 ps
Setup TNS                -35.7 ps                 0.0 ps
Global-route overflow    2 tracks on 2 edges      0
======================== ======================== ==============================

Not checked
===========

Hold was read with ideal clocks only. The placed cell count of place-1 was
not kept, and its area is the movable area at legalization. The netlist of
place-2 differs from that of place-1, so the timing figures compare two
netlists and not the fix.
