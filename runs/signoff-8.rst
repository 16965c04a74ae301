signoff-8: make signoff with the release bars from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3a12d8e,
with an empty build folder, on eight threads. It synthesized the RTL, ran the
flow through the views, then the whole sign-off with the release bars, the
power check over the idle window and the project's own checks, in 42 minutes,
and the target ended without an error. The rebuilt layout equals that of
signoff-7: the final DEF, netlist and SPEF have the same checksums.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check found every figure of runs/signoff.csv (written by signoff-7)
within 2%. The lock check had nothing to compare in the clone, since the locked
files are compared in the project's own checkout (signoff-7 passed it).

The project's own checks, run by the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13062 scan flops, 1698 cycles
   four_state: PASS (in_ready, out_valid, hreadyout, hresp, out_start unknown in 0 of 272 samples)
   slvt_share: PASS, SLVT 24.92 % of cells, limit 32 %
   idle_ratio: PASS, idle 12.85 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access

Standard-cell power is 64.24 mW over the load window and 8.25 mW over the idle
window (185.7 mW and 124.2 mW with the memories' estimates).

The SLVT share rose from 15.48% (signoff-6) to 24.92%. It is set at global
routing: after the tree the layout holds 13.45% SLVT cells, as route-9 did
(13.25%), and the global-route repair of route-10 closed setup by 18,560
threshold-voltage swaps and 90 buffers, where route-9's made 11,513 swaps and
inserted 2,919 buffers. Leakage at the typical corner rose from 2.49
to 2.66 mW.
