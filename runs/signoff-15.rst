signoff-15: release 1.5 rebuilt on a new build host
===================================================

``make signoff`` on commit b845980 (release 1.5's RTL, flow and layout, with
later documents), eight threads, from an empty build folder on a replaced
build host. The target synthesized the RTL, ran the flow through the views,
then the whole sign-off, the power check over the idle window, the
project's own checks and the equivalence of the final netlist, in 91
minutes, while two trials of the next layout ran beside it, and it ended
without an error:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt SPEF has the checksum that ``views/manifest.sha256`` gives for
release 1.5 (``362306…2fc2137``), and every figure of the report equals that
of signoff-13: setup +34.1 ps at SS, hold +4.0 ps at FF, static drop 2.47%,
port skew 21.6 ps, clock pin slew 25.1 ps, 182.68 mW, 85,276 placed cells.
The project's own checks:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13130 scan flops, 1705 cycles
   slvt_share: PASS, SLVT 10.36 % of cells, limit 32 %
   idle_ratio: PASS, idle 14.58 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 26 s

The four-state check passed as well. The lock check compared the locked
limits with the project's copy, which signoff-13 and signoff-14 could not do
in a clone.
