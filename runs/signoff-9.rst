signoff-9: the whole sign-off run on route-11's layout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of trial 7 of route-11
(flow of commit 3814dd3, RTL of commit bda2dcc, eight threads), with the views
of commit 589bb76. The target ran the whole sign-off with ``--record``, the
power check over the idle window, the project's own checks and the
equivalence of the final netlist, in 44 minutes, and ended without an error.
The limits now hold the specification's static drop of 3% per rail. The
verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the run, with items from its report.json:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 648 s
           slew/func/SS: 0 pins over; worst _107133_/B3 0.06559 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 654 s
           setup/func/SS: 0.023968 ns, u_correction_store.answer_select[7] to u_register_bridge.answer_data[19]
           hold/func/FF: 0.011747 ns
   PASS  rtl          7 of 7 items passed, 1008 s
           registers: 12967 of 13070 registers' next states proved equal to the RTL
           note: not a full proof: 103 of 41815 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 1029 s
   PASS  clocks       16 of 16 items passed, 1265 s
           port_skew/func/SS/core_clk: 0.017581 ns (at most 0.0345); 0 of 262 port registers over
           slew/func/TT: 22.01 ps (at most 40); 0 of 13068 pins over
   PASS  ir           2 of 2 items passed, 1358 s
           drop/VDD: 2.7181 % (at most 3), 19 mV at clkbuf_5_17__f__015368_ (123.444, 131.49)
           drop/VSS: 2.2537 % (at most 3), 15.8 mV at clkbuf_5_1__f__015368_ (188.514, 145.8)
   PASS  routing      6 of 6 items passed, 1363 s
   PASS  drc          3 of 3 items passed, 1627 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 58743 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1732 s
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught

The project's own checks and the equivalence of the final netlist, run by the
same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13062 scan flops, 1698 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 10.97 % of cells, limit 32 %
   idle_ratio: PASS, idle 12.61 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 20 s: the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The equivalence checker proves the whole final netlist, after the ECO, equal
to the RTL with ``scan_en`` held at 0 and ``scan_out`` left out, so the 103
compare points that sign-off's rtl check meets in random runs only are
covered by that proof. Scan mode is not proved.

Figures
-------

==============================================  ===========  ===========
figure                                          signoff-7    signoff-9
==============================================  ===========  ===========
setup, func at SS / TT / FF                     +32.1 /      +24.0 /
                                                +118.9 /     +123.5 /
                                                +167.0 ps    +168.9 ps
hold, worst corner                              +11.8 ps     +11.7 ps
port registers against the mean, SS             20.0 ps      17.6 ps
clock pin slew at TT                            38.5 ps      22.0 ps
worst signal slew at SS                         61.3 ps      65.6 ps
mean arrival, core_clk and hclk at SS           324.5 /      292.5 /
                                                102.4 ps     134.5 ps
static drop, VDD / VSS                          2.56 /       2.72 /
                                                2.40%        2.25%
standard cells under load / idle                64.24 /      59.51 /
                                                8.25 mW      7.51 mW
power of one instance with the memories, TT     185.7 mW     181.0 mW
leakage at TT                                   2.66 mW      2.42 mW
cell area                                       15,248 um2   14,726 um2
wire length                                     1,006,622    1,040,765
                                                um           um
==============================================  ===========  ===========

The idle figures are signoff-8's for route-10. Power is at the typical
corner over the workload's load window, with the memories' power from the
limits, so it is an estimate.

Further DRC draws
-----------------

The deck runs on 120 of the die's 600 windows, drawn anew by ``--seed``. Two
further runs on the same layout, ``signoff run signoff/channelizer.toml
--only drc --seed 1`` and ``--seed 2``, each with an output folder of its own,
passed like sign-off's own draw:

=========  ========  ===========================  ==============
draw       windows   violations beyond the        stock markers
                     stock rules                  not judged
=========  ========  ===========================  ==============
signoff-9  120       0                            58,743
seed 1     120       0                            52,968
seed 2     120       0                            56,392
=========  ========  ===========================  ==============

The runs name no windows, so the windows were told apart by the centres of
the routing layers' shapes in each run's window clips: the default draw and
seed 1 share 44 windows, the default draw and seed 2 share 39, and seeds 1
and 2 share 39. Together the three draws covered 253 of the 600 windows; the
other 347 were not checked.
