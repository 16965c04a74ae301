signoff-22: release 1.8, from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 90749a0,
with an empty build folder, on eight threads. The target synthesized the
frozen RTL, ran the flow through route-15's views, placed and routed the
spare base, applied ``eco/r7_1.tcl`` and routed its nets, ran the trunk step,
synthesized the patched RTL, and then ran the whole sign-off of
``signoff/channelizer_trunk.toml``, the power check over the idle window, the
project's own checks and the equivalence of the final netlist with the
patched RTL. The CI run of the same commit ran beside it. The builds took 23
minutes, the sign-off's verdict came about 70 minutes after the start, and
the target ended without an error after 81 minutes.

The rebuilt layouts equal those of the working build of ``runs/trunk-1.rst``:
the DEFs of route-15 (f11f67eb, release 1.7's), the spare base (383cd131),
the fix and the trunk step (both b1b29afc), the release's netlist and SPEF,
and the views, which the rebuilt check compared with ``views/trunk/``. The
flow's ECO stage ran the full clock-layer rule and listed the same nets in
its five rounds as before. The trunk step's check listed no net.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  bench        16 of 16 items passed, 1585 s
   PASS  rtl          7 of 7 items passed, 1577 s
   PASS  clocks       16 of 16 items passed, 1655 s
   PASS  sdc          23 of 23 items passed, 1655 s
   PASS  gatesim      24 of 24 items passed, 2022 s
   PASS  ir           2 of 2 items passed, 2295 s
   PASS  drc          3 of 3 items passed, 2306 s
   PASS  mutants      2 of 2 items passed, 2431 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channelizer-trunk: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the released layout to the spare base with base
layers, ports, pins, pin order and outline kept: no cell added, removed,
moved or resized, and 7 nets rerouted, the fix's 7 nets. The shift mode
timed ``scan_en`` free:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_bank_crossbar.g_collection[8].element[27]$_DFF_P_
                     1.5000    1.8708 v input external delay
      0.0303    0.0011    3.9978 v u_bank_crossbar.g_collection[8].element[27]$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
                                         3.9978   data arrival time
                                         5.2277   data required time
                                         1.2299   slack (MET)

==============================  ================  ================
figure                          signoff-20        signoff-22
                                (release 1.7)     (release 1.8)
==============================  ================  ================
setup at SS / TT / FF, func     +2.4 / +99.5 /    +2.4 / +99.5 /
                                +151.2 ps         +151.2 ps
setup at SS, shift              +430.2 ps         +430.2 ps
``scan_en`` at SS / TT / FF     not timed         +1,229.9 / +1,980.2 /
                                                  +2,391.7 ps
hold at FF                      +11.8 ps          +11.8 ps
port skew, core_clk at SS       28.8 ps           28.8 ps
clock pin slew at TT            25.8 ps           25.8 ps
static drop, worst rail         2.07%             2.07%
power at TT                     182.48 mW         182.48 mW
trunk nets held to M5 to M7     549               619
nets rerouted (frozen)          7                 7
==============================  ================  ================

The project's own checks of the same target, with the clock-layer report
that the hand-over asks for. Its trunk wire on M2 to M4 lies within 0.2 um
of the nets' cells, at the pins:

.. code-block:: text

   scan_shift_check: 220 spare flops checked, tied and left out of the chains; 0 listed as used
   scan_shift_check: PASS, 10 chains, 13132 scan flops, 220 spare flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.17 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: build/channelizer/trunk/channelizer.def
   clock_layers: 619 trunk nets and 1099 leaf nets of core_clk, hclk
   clock_layers: layer    trunk um  segments    leaf um
   clock_layers: M2           25.7      1291     2893.0
   clock_layers: M3           11.3      2331     8415.5
   clock_layers: M4           27.1      2295     5498.6
   clock_layers: M5         1681.6      2505     1412.4
   clock_layers: M6         8761.2      2500      709.6
   clock_layers: M7         9333.1      1114      151.2
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   spare_map: OPEN, largest distance 27.57 um, limit 20 um, listed as spare_reach in signoff/pending
   equivalence: PASS, final in 23 s

``make views-check`` was not run on the ECO layouts, so the models' new
setup arcs are not compared with flat timing, and no run was made with the
release bars.
