signoff-23: release 1.9, from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit e3097be,
with an empty build folder, on eight threads, beside the CI run of the same
commit. The target synthesized the frozen RTL, ran the flow through
route-16's views (its ECO stage with the clock-path slew repair), placed and
routed the spare base on route-16, applied ``eco/r7_1.tcl`` and routed its
nets, ran the trunk step, synthesized the patched RTL, and then ran the whole
sign-off of ``signoff/channelizer_trunk.toml``, the power check over the idle
window, the project's own checks and the equivalence of the final netlist
with the patched RTL. The target ended without an error after 60 minutes;
sign-off itself took 26.

The rebuilt layouts equal those of the working build of ``runs/route-16.rst``:
the DEFs of route-16 (7348a094), the spare base (0dccb9ca) and the trunk
step (57590dd0), the release's netlist (a6dd60df) and SPEF (d9bfbfec). The
flow's ECO stage printed the same lines as there. The fix routed its 7 nets
again, and the trunk step's check listed no net.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  bench        16 of 16 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  clocks       16 of 16 items passed, 881 s
   PASS  sdc          23 of 23 items passed, 881 s
   PASS  gatesim      24 of 24 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1577 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channelizer-trunk: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the released layout to route-16's spare base with base
layers, ports, pins, pin order and outline kept: no cell added, removed,
moved or resized, and 7 nets rerouted, the fix's 7.

==============================  ================  ================
figure                          signoff-22        signoff-23
                                (release 1.8)     (release 1.9)
==============================  ================  ================
setup at SS / TT / FF, func     +2.4 / +99.5 /    +1.2 / +103.3 /
                                +151.2 ps         +155.4 ps
setup at SS, shift              +430.2 ps         +430.2 ps
``scan_en`` at SS / TT / FF     +1,229.9 /        +1,228.5 /
                                +1,980.2 /        +1,979.5 /
                                +2,391.7 ps       +2,390.7 ps
hold at FF                      +11.8 ps          +10.2 ps
port skew, worst               28.8 ps           25.7 ps
register clock pin slew at TT   25.8 ps           25.9 ps
clock pins over 40 ps at SS     13 (42.51 ps)     0 (38.26 ps)
(own check)                     (elec-probe)
worst signal slew at SS         63.6 ps           63.5 ps
static drop, VDD / VSS          2.00% / 2.07%     2.00% / 2.07%
power at TT                     182.48 mW         182.50 mW
idle share of the cells         13.87%            13.88%
trunk nets held to M5 to M7     619               619
nets rerouted (frozen)          7                 7
==============================  ================  ================

The setup path at SS is the one of earlier releases, ``in_data[58]`` to its
port register ``u_framer.port_beat[58]``, 1.2 ps thinner, since the resized
tree buffers moved that register's clock. The 13 pins of release 1.8 come
from the clock-slew check on this host's rebuild of release 1.8's layout,
on sign-off's extraction of it (run elec-probe, ``runs/route-16.rst``).

The project's own checks of the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13132 scan flops, 220 spare flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.17 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.88 % of load, limit 15 %
   clock_layers: 619 trunk nets and 1099 leaf nets of core_clk, hclk
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   clock_slew: SS channelizer_func: 14871 clock pins, 0 over 40 ps, worst clkbuf_memory_15/A (BUFx12_ASAP7_75t_L) 38.26 ps
   clock_slew: SS channelizer_shift: 14871 clock pins, 0 over 40 ps, worst clkbuf_memory_15/A (BUFx12_ASAP7_75t_L) 38.26 ps
   clock_slew: FF channelizer_func: 14871 clock pins, 0 over 40 ps, worst clkbuf_memory_15/A (BUFx12_ASAP7_75t_L) 32.50 ps
   clock_slew: FF channelizer_shift: 14871 clock pins, 0 over 40 ps, worst clkbuf_memory_15/A (BUFx12_ASAP7_75t_L) 32.50 ps
   spare_map: OPEN, largest distance 27.57 um, limit 20 um, listed as spare_reach in signoff/pending
   equivalence: PASS, final in 16 s

Sign-off's own DRC draw on the release held 116 clips, in 98 windows by
``scripts/drc_windows.py``. The clock-slew check ran at SS and FF, not at TT.
``make views-check`` was not run on the ECO layouts, and no run was made with
the release bars.

Commit 9f96bc6 rewords the head comment of ``flow/clock_slew_repair.tcl``.
``make trunk`` on the working build then ran the ECO stage again and wrote
the same DEFs of route-16 (7348a094), the spare base (0dccb9ca) and the trunk
step (57590dd0), and the same netlist (a6dd60df) and SPEF (d9bfbfec).
