signoff-20: the fix of R7-1, from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1d75adb,
with an empty build folder, on eight threads. The target synthesized the
frozen RTL, ran the flow through route-15's views, placed and routed the
spare base, applied ``eco/r7_1.tcl`` and routed its nets, synthesized the
patched RTL, and then ran the whole sign-off of
``signoff/channelizer_r7_1.toml``, the power check over the idle window, the
project's own checks and the equivalence of the final netlist with the
patched RTL. The CI run of commit 2caa048 and the end of signoff-19's own
checks ran beside it. The builds took 26 minutes, the sign-off's verdict came
76 minutes after the start, and the target ended without an error after 91
minutes.

The rebuilt layouts equal those of the working build of ``runs/eco-1.rst``:
the DEFs of route-15 (f11f67eb), the spare base (d96c34a9) and the fix
(6c2f5c32), the fix's netlist and both SPEFs, and the patched synthesis have
the same checksums, and the netlist and SPEF sums are those of
``views/r7_1/manifest.sha256``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed, 460 s
   PASS  slack        36 of 36 items passed, 503 s
   PASS  bench        16 of 16 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 2190 s
   PASS  ir           2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2636 s
   PASS  mutants      2 of 2 items passed, 2798 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channelizer-r7-1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the fix to the spare base with base layers, ports,
pins, pin order and outline kept: no cell added, removed, moved or resized,
and 7 nets rerouted, the 7 nets of the patch's list. The bench check ran the
patched testbench on the patched RTL, and the gate-level check ran it on the
patched synthesis and on the final netlist from four start states each; the
R7-1 sweep in ``test=bridge_resets`` passed in all of them. The equivalence
check compared the final netlist with the patched synthesis and the rtl check
with the patched RTL.

==============================  ================  ================
figure                          signoff-19        signoff-20
                                (spare base)      (fix)
==============================  ================  ================
setup at SS / TT / FF           +2.4 / +100.1 /   +2.4 / +99.5 /
                                +151.2 ps         +151.2 ps
hold at FF                      +11.8 ps          +11.8 ps
port skew, core_clk at SS       28.8 ps           28.8 ps
clock pin slew at TT            25.8 ps           25.8 ps
worst signal slew at SS         63.6 ps           63.6 ps
static drop VDD / VSS           2.00% / 2.07%     2.00% / 2.07%
power at TT                     182.48 mW         182.48 mW
standard cells, load / idle     46.35 / 6.43 mW   46.35 / 6.43 mW
synthesized cells               59,612            59,715 (patched)
nets rerouted (frozen)          220               7
==============================  ================  ================

The project's own checks of the same target:

.. code-block:: text

   scan_shift_check: 220 spare flops checked, tied and left out of the chains; 0 listed as used
   scan_shift_check: PASS, 10 chains, 13132 scan flops, 220 spare flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.17 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   spare_map: OPEN, largest distance 27.57 um, limit 20 um, listed as spare_reach in signoff/pending
   equivalence: PASS, final in 30 s

The two spares that the fix uses are combinational, so the scan check lists
no used flop. ``make views-check`` was not run on the ECO layouts, and no run
was made with the release bars.
