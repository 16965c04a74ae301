signoff-11: the whole sign-off run on route-12's layout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of route-12 (trial 4,
commit 4df2dda, eight threads), with the views of that commit. The target ran
the whole sign-off with ``--record``, the power check over the idle window,
the project's own checks and the equivalence of the final netlist, in 45
minutes, and ended without an error. The verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the run, with items from its report.json:

.. code-block:: text

   PASS  size         2 of 2 items passed, 50 s
           cells: 59131 cells (at most 1.98e+05), buffers and ties aside; 132000 planned
   PASS  electrical   13 of 13 items passed, 881 s
           slew/func/SS: 0 pins over; worst hold347421/A 0.06627 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 887 s
           setup/func/SS: 0.02104 ns, scan_in[3] to u_buffer_control.g_descriptor[0].held_exponent[43]$_DFF_P_/SI
           hold/func/FF: 0.010471 ns, u_output_drain.g_entry[1].data[60]$_DFF_P_/QN to u_output_drain.g_entry[1].data[49]$_DFF_P_/SI
   PASS  rtl          7 of 7 items passed, 1077 s
           registers: 13035 of 13137 registers' next states proved equal to the RTL
           note: not a full proof: 102 of 42018 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 1290 s
           port_skew/func/SS/core_clk: 0.014553 ns (at most 0.0345); 0 of 263 port registers over
           slew/func/TT: 27.557 ps (at most 40); 0 of 13136 pins over
   PASS  power        4 of 4 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 1552 s
           note: the deck ran on 116 of the die's 580 windows; --seed draws others
           note: 59097 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1699 s
           drop/VDD: 2.9363 % (at most 3), 20.6 mV at clkbuf_leaf_68__015443_ (127.386, 52.65)
           drop/VSS: 2.9776 % (at most 3), 20.8 mV at clkbuf_3_1__f__015452_ (142.02, 68.58)
   PASS  mutants      2 of 2 items passed, 1712 s
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught

The project's own checks and the equivalence of the final netlist, run by the
same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13130 scan flops, 1705 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 8.78 % of cells, limit 32 %
   idle_ratio: PASS, idle 14.59 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 19 s: the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The equivalence checker proves the final netlist, after the ECO, equal to the
RTL with ``scan_en`` at 0 and ``scan_out`` left out, which covers the 102
compare points that the rtl check meets in random runs only. Scan mode is not
proved. Before this run, ``make views-check`` on the same layout passed both
models and the LEF pin check: 1,096 arcs within 2 ps or 2% at each corner.

Figures
-------

==============================================  ===========  ===========
figure                                          signoff-9    signoff-11
==============================================  ===========  ===========
setup, func at SS / TT / FF                     +24.0 /      +21.0 /
                                                +123.5 /     +112.5 /
                                                +168.9 ps    +160.8 ps
setup, shift at SS                              +326.8 ps    +424.6 ps
hold, worst corner                              +11.7 ps     +10.5 ps
port registers against the mean, SS             17.6 ps      14.6 ps
clock pin slew at TT                            22.0 ps      27.6 ps
worst signal slew at SS                         65.6 ps      66.3 ps
mean arrival, core_clk and hclk at SS           292.5 /      332.4 /
                                                134.5 ps     94.8 ps
static drop, VDD / VSS                          2.72 /       2.94 /
                                                2.25%        2.98%
standard cells under load / idle                59.51 /      47.02 /
                                                7.51 mW      6.86 mW
memories under load                             121.5 mW     136.1 mW
power of one instance with the memories, TT     181.0 mW     183.1 mW
leakage at TT                                   2.42 mW      2.37 mW
synthesized cells (sign-off's count)            66,057       59,721
cell area                                       14,726 um2   13,683 um2
die                                             57,147 um2   55,931 um2
wire length                                     1,040,765    926,091 um
                                                um
==============================================  ===========  ===========

Power is at the typical corner over the workload's load window, with the
memories' power from their Liberty views and the specification's memory power
in the limits, so it is an estimate. The standard cells draw a fifth less: the
group gates clock 6,222 flops only when they load, and their hold
multiplexers are gone. The memories draw 14.6 mW more, because the four
correction memories now take the free clock, whose clock pin the memory
views charge in every cycle, whether the memory is enabled or not. The static
drop rose with the memories' power and the smaller die, and lies 0.06 and
0.02 points under the 3% limit.

Further DRC draws
-----------------

The die of route-12 has 580 windows of the deck, of which each draw takes 116.
The draws with further seeds are in ``runs/drc-1.rst``.
