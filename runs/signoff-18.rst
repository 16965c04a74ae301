signoff-18: make signoff with the release bars from a clean checkout
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 778da3b,
with an empty build folder, on eight threads. It synthesized the RTL, ran the
flow through the views, then the whole sign-off with the release bars, the
power check over the idle window, the project's own checks and the
equivalence of the final netlist, while the CI run and two DRC draws ran
beside it. The sign-off's verdict came 81 minutes after the start. The
rebuilt layout equals that of signoff-17: the final DEF, netlist and SPEF
have the same checksums.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure of ``runs/signoff.csv`` (written by
signoff-17) within 2%, and the lock check found the locked limits unchanged.

The project's own checks, run by the same target, which ended without an
error 95 minutes after the start:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13132 scan flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.35 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 20 s
