signoff-13: the whole sign-off run on route-14's layout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of route-14 (commit
4b50608, eight threads), with the views of that commit. The target ran the
whole sign-off with ``--record``, the power check over the idle window, the
project's own checks and the equivalence of the final netlist, in 44
minutes, and ended without an error. The verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the run, with items from its report.json:

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
           cells: 59131 cells (at most 1.98e+05), buffers and ties aside; 132000 planned
   PASS  electrical   13 of 13 items passed, 427 s
           slew/func/SS: 0 pins over; worst hold333145/A 0.06651 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 429 s
           setup/func/SS: 0.034113 ns, g_unit[0].u_butterfly_unit.g_twiddle[2].u_twiddle.coarse_cos_delay[1][0]$_DFF_P_/QN
             to g_unit[0].u_butterfly_unit.g_twiddle[2].u_twiddle.cosine[15]$_DFF_P_/D
           hold/func/FF: 0.003979 ns, in_tag[5] to u_framer.port_beat[69]$_DFF_P_/D
   PASS  rtl          7 of 7 items passed, 994 s
           registers: 13045 of 13137 registers' next states proved equal to the RTL
           note: not a full proof: 92 of 42018 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 845 s
           port_skew/func/SS/core_clk: 0.021574 ns (at most 0.0345); 0 of 263 port registers over
           slew/func/TT: 25.068 ps (at most 40); 0 of 13136 pins over
   PASS  power        4 of 4 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1296 s
           drop/VDD: 2.4683 % (at most 3), 17.3 mV at clkbuf_leaf_28__015443_ (119.34, 50.49)
           drop/VSS: 2.0253 % (at most 3), 14.2 mV at clkbuf_leaf_28__015443_ (119.34, 50.22)
   PASS  drc          3 of 3 items passed, 1573 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 58504 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1664 s
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught

The project's own checks and the equivalence of the final netlist, run by the
same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13130 scan flops, 1705 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 10.36 % of cells, limit 32 %
   idle_ratio: PASS, idle 14.58 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 15 s: the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The equivalence checker proves the final netlist, after the ECO, equal to the
RTL with ``scan_en`` at 0 and ``scan_out`` left out, which covers the 92
compare points that the rtl check meets in random runs only. Scan mode is not
proved. Before this run, ``make views-check`` on the same layout passed both
models and the LEF pin check: 1,096 arcs within 2 ps or 2% at each corner.

Figures
-------

==============================================  ===========  ===========
figure                                          signoff-11   signoff-13
==============================================  ===========  ===========
setup, func at SS / TT / FF                     +21.0 /      +34.1 /
                                                +112.5 /     +124.0 /
                                                +160.8 ps    +167.5 ps
setup, shift at SS                              +424.6 ps    +393.1 ps
hold, worst corner                              +10.5 ps     +4.0 ps
port registers against the mean, SS             14.6 ps      21.6 ps
clock pin slew at TT                            27.6 ps      25.1 ps
worst signal slew at SS                         66.3 ps      66.5 ps
mean arrival, core_clk and hclk at SS           332.4 /      335.2 /
                                                94.8 ps      89.5 ps
static drop, VDD / VSS                          2.94 /       2.47 /
                                                2.98%        2.03%
standard cells under load / idle                47.02 /      46.55 /
                                                6.86 mW      6.79 mW
memories under load                             136.1 mW     136.1 mW
SLVT share                                      8.78%        10.36%
==============================================  ===========  ===========

The worst hold end moved to the sample inputs: ``in_tag`` and ``in_data`` to
their port registers at the fast corner (+4.0 to +6.6 ps), which the clock
tree's latency at those registers sets. The record in ``runs/signoff.csv`` is
renewed from this run.
