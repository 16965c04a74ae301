signoff-6: make signoff with the release bars from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3d8d7f0,
with an empty build folder, on eight threads. It synthesized the RTL, ran the
flow through the views, then the whole sign-off with the release bars, the
power check over the idle window and the project's own checks, in 36 minutes.
The rebuilt layout equals that of signoff-5: the final DEF, netlist and SPEF
have the same checksums.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check found every figure of runs/signoff.csv (written by signoff-5)
within 2%. The lock check had nothing to compare in the clone, since the locked
files are compared in the project's own checkout (signoff-5 passed it).

The project's own checks, run by the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13062 scan flops, 1698 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 15.48 % of cells, limit 32 %
   idle_ratio: PASS, idle 12.50 % of load, limit 15 %
   clock_layers: 2 trunk wires off M5 to M7, 0.31 um, beyond 0.2 um of their cells
   clock_layers: FAIL

The target therefore ends with an error, on the clock-layer check alone, which
stands in ``signoff/pending``. Standard-cell power is 62.48 mW over the load
window and 7.81 mW over the idle window.
