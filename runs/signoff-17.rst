signoff-17: the whole sign-off run on route-15's layout
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of route-15 (commit
14bec67, eight threads), with the views of that commit. The target rebuilt
the ECO, the final stage and the views of signoff-16's layout with the ECO's
two repairs, ran the whole sign-off with ``--record``, the power check over
the idle window, the project's own checks and the equivalence of the final
netlist, in 70 minutes, and ended without an error. The verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Items of the run, from its report.json:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 751 s
           slew/func/SS: 0 pins over; worst load_slew284009/A 0.06359 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 756 s
           setup/func/SS: 0.001722 ns (at least 0), in_data[58] to u_framer.port_beat[58]$_DFF_P_/D
           hold/func/FF: 0.011844 ns (at least 0), u_framer.port_beat[58]$_DFF_P_/QN to u_framer.port_beat[57]$_DFF_P_/SI
   PASS  rtl          7 of 7 items passed, 1669 s
           registers: 13039 of 13139 registers' next states proved equal to the RTL
   PASS  clocks       16 of 16 items passed, 1701 s
           port_skew/func/SS/core_clk: 0.028848 ns (at most 0.0345); 0 of 263 port registers over
           slew/func/TT: 25.806 ps (at most 40); 0 of 13138 pins over
   PASS  ir           2 of 2 items passed, 2400 s
           drop/VDD: 2.0004 % (at most 3); drop/VSS: 2.0683 % (at most 3)
   PASS  drc          3 of 3 items passed, 2722 s
   PASS  mutants      2 of 2 items passed, 2862 s

The slew that failed signoff-16 is gone: the inverted ``test_mode`` now
drives its loads through the ECO's repair, and the worst signal slew is
63.6 ps at SS. Setup at SS is +1.7 ps on the sample input ``in_data[58]``
into its port register, through six hold buffers (route-14: +34.1 ps on an
internal path). The port registers lie at most 28.8 ps from the mean clock
arrival (``u_output_reset.second``), within the 34.5 ps that the port
budgets allow. The record
(``runs/signoff.csv``) is renewed from this run.

The project's own checks, run by the same target:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13132 scan flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.35 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   equivalence: PASS, final in 28 s

Power at TT over the load window is 182.47 mW, 136.13 mW of it the
memories' estimate and 46.34 mW the standard cells (clock 10.47, sequential
17.60, combinational 18.28, leakage 2.38 mW). Mean clock arrival at SS is
338.2 ps on ``core_clk`` and 72.8 ps on ``hclk``. Sign-off's DRC draw took
116 of the die's 580 windows, and two further draws brought the cover to 234 (``runs/drc-1.rst``).
