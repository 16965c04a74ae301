signoff-21: the released layout after the trunk step, in the working build
============================================================================

``make signoff`` in the working checkout of release 1.8's commits, on the
build of ``runs/trunk-1.rst`` (eight threads), without ``--record``. It ran
the whole sign-off of ``signoff/channelizer_trunk.toml``, the power check
over the idle window, the project's own checks and the equivalence of the
final netlist with the patched RTL. A first start stopped at once on the
configuration's frozen table, which then started from the fix's DEF: the trunk
step had routed no net, so the start was the final layout itself, which
sign-off refuses. The table now starts from the spare base.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 355 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  constrained  19 of 19 items passed, 1077 s
   PASS  clocks       16 of 16 items passed, 1077 s
   PASS  sdc          23 of 23 items passed, 1077 s
   PASS  gatesim      24 of 24 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 2234 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for channelizer-trunk: run once with --record, and commit it
   SIGNOFF FAIL channelizer-trunk (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but the record passed; the record had no row for the new
configuration, which the clean-checkout run with ``--record`` (signoff-22)
writes. The figures equal signoff-20's on the fix, except those of the shift
mode, which now leaves ``scan_en`` free: its worst setup slack is still
+430.2 ps at SS (a path of the register bridge), and the paths from
``scan_en`` have +1,229.9 ps at SS, +1,980.2 ps at TT and +2,391.7 ps at FF,
the worst into the scan enable of
``u_bank_crossbar.g_collection[8].element[27]``, 3,998 ps after the clock
edge with 1,500 ps outside. The mode's hold slack is that of ``func``
(+11.8 ps at FF), and the clocks check, which holds the registers on port
paths to the mean arrival, passed with ``scan_en``'s 13,132 scan enables
among them.

==============================  ================
figure                          signoff-21
==============================  ================
setup at SS / TT / FF, func     +2.4 / +99.5 / +151.2 ps
setup at SS, shift              +430.2 ps
``scan_en`` at SS, shift        +1,229.9 ps
hold at FF                      +11.8 ps
port skew, core_clk at SS       28.8 ps
clock pin slew at TT            25.8 ps
static drop, worst rail         2.07%
power at TT                     182.48 mW
nets rerouted (frozen)          7
==============================  ================

The project's own checks of the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13132 scan flops, 220 spare flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.17 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: 619 trunk nets and 1099 leaf nets of core_clk, hclk
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   spare_map: OPEN, largest distance 27.57 um, limit 20 um, listed as spare_reach in signoff/pending
   equivalence: PASS, final in 22 s

The target exited with an error because the sign-off did.
