route-8: the grid from the floorplan, the tree's cluster bound and the ECO's order
=================================================================================

Trials on the flow of route-7 with the power grid of grid-1 (a pair of M5
straps in every pin channel, the engine band at half the pitch, stacks of at
most eight cut rows), each judged with sign-off's slack, electrical and clocks
checks (``--only slack,electrical,clocks``), and trial 2 with a whole run.
Trials 2 to 4 ran on six threads, 5 and 6 on eight, as ``make`` builds by
default; on this flow the thread count moves the placement, so only the
eight-thread trials stand for what a clean checkout rebuilds. Trial 6 is the
release layout (commit cc43355 and later, RTL of bda2dcc).

Causes and fixes
----------------

Trial 2 took the grid as it is. Sign-off's whole run passed 24 checks, among
them ir (2.55% on VDD, 2.47% on VSS, with the macros' power of the limits),
drc (no marker of M6.W.2 or V7.M7.EN.1), lvs, routing, power and gatesim, and
failed setup by 9.3 ps on ``out_ready`` into ``u_output_drain.send_pointer``
(two hold buffers on the path) and clock slew at two register pins (43.1 ps at
the typical corner, limit 40 ps). The slow pins hang on a leaf net whose
cluster joined the registers of the pin channels of buffers a1 and s1 across
the s1 macro: 24 sinks over 23.4 by 24.0 um with 124 um of wire. A cluster
bound of 15 um (trial 3) kept the sink slew at 32.4 ps; 20 um (trials 5 and 6)
at 33.3 ps.

The layout tool's routed repair took back every round of slew repair in
trials 3 to 5: 59 to 108 repeaters on the detoured wires cost 39 to 83 ps of
setup and 0.45 to 1.6 ns of total slack, with or without the clock nets held.
With a setup margin of 20 ps (trial 3) the layout met setup at sign-off but
left 115 slew pins at the slow corner; with 5 and 10 ps, 52. In trial 6 the
ECO first runs its own slew repair with unchanged cells held in place (92
flow misses to 32, setup to -17.2 ps) and then the tool's repair, which
recovered +6.2 ps of setup without giving back a limit. A second pair of
passes (trial 7) met 7 more slew limits and ended at -0.9 ps, so it was not
kept. A script that moved stray port registers to a leaf net nearer the mean
found none beyond 25 ps in the ECO's own timing, where sign-off reads one at
35.2 ps; it was not kept either.

Figures
-------

=====  ======================================  ==========  ========  ===========  ==================
trial  change                                  threads     overflow  flow, after  sign-off
                                                                     the ECO
=====  ======================================  ==========  ========  ===========  ==================
2      grid of grid-1, sink slew aim 36 ps     6           2,309     +6.2 / 18    setup -9.3 ps,
                                                                                  2 clock pins over
3      cluster bound 15 um, ECO margin 20 ps   6           1,371     +21.8 / 194  slew 115 pins
5      cluster bound 20 um, ECO margin 10 ps   8           1,433     +24.3 / 92   slew 52 pins
6      5, ECO slew repair before the tool's    8           1,433     +6.2 / 32    slew 11 pins, port
                                                                                  skew 35.2 ps
=====  ======================================  ==========  ========  ===========  ==================

"flow, after the ECO" gives setup in ps and slew misses on the ECO's own
extraction. Sign-off's figures of trial 6 from its timing checks:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 251 s
           fail slew/func/SS: 11 pins over; worst load_slew409085/A 0.1288 ns (at most 0.07), clkbuf_3_2_0__015370_/A 0.1221 ns (at most 0.07)
   FAIL  clocks       15 of 16 items passed, 583 s
           fail port_skew/func/SS/core_clk: 0.035249 ns (at most 0.0345), u_framer.segment_tag[3]$_DFFE_PP_/CLK at 0.3376, mean 0.3024; 1 of 263 port registers over
   figures: period_ns=0.69 setup_slack_ns=0.003241 hold_slack_ns=0.01032

The eleven slew pins at the slow corner are short nets in the row corridor
and at the columns of buffers s that the router led round (pins 6 to 60 um
apart, 80 to 170 um of wire), and the branch net ``clknet_2_0_0__015370_``
(fanout 5, 59 by 34 um, 214 um of wire). The whole sign-off run of trial 6 is
runs/signoff-3.rst.

Not checked: trials 3 to 5 had no whole sign-off run; the drop and the design
rules of trials 3 to 6 rest on trial 2's run and grid-1.
