signoff-14: make signoff with the release bars from a clean checkout
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 71bca04,
with an empty build folder, on eight threads. It synthesized the RTL, ran the
flow through the views, then the whole sign-off with the release bars, the
power check over the idle window, the project's own checks and the
equivalence of the final netlist, in 47 minutes, while the CI run and two DRC
draws ran beside it, and the target ended without an error. The rebuilt
layout equals that of signoff-13: the final DEF, netlist and SPEF have the
same checksums.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check found every figure of runs/signoff.csv (written by
signoff-13) within 2%. The lock check had nothing to compare in the clone,
since the locked files are compared in the project's own checkout (signoff-13
passed it).

The project's own checks, run by the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13130 scan flops, 1705 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 10.36 % of cells, limit 32 %
   idle_ratio: PASS, idle 14.58 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 13 s: the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Standard-cell power is 46.55 mW over the load window and 6.79 mW over the idle
window (182.7 mW and 138.4 mW with the memories' estimates).
