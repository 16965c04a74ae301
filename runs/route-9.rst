route-9: length bounds for the clock trunk and the repaired nets, and a free corridor over the s columns
=========================================================================================================

Trials on the release layout of route-8 (trial 6), each a full run of the flow
on eight threads from the stage that changed, judged with sign-off's slack,
clocks and electrical checks (``--only slack,clocks,electrical``). Trial 5 is
the layout of commit 57bc3ed; its whole sign-off run is signoff-5.

Causes and fixes
----------------

The port register that missed its bound, ``u_framer.segment_tag[3]``, is
clocked through the framer's gated tree, and three of the eleven slew pins of
route-8 were the inputs of that tree's level-3 buffers. The level-2 net
``clknet_2_0_0__015370_`` joins six pins 93 um apart, and detailed routing
led it 214 um round the crowded corridor: at the slow corner it added 40 ps of
wire delay and 122 ps of slew. The tree builder balances on wires about as long
as the span of their pins, so trial 1 gives every trunk net a length bound of
1.5 times that span and 10 um (``flow/net_span.tcl``), which the layout tool's
routers take first and keep to as far as they can. The net then took 151 um,
every port register came within 12.5 ps of the mean, and the slew misses at the slow
corner fell to six.

Those six were nets that the ECO's repair had touched, 19 to 30 um across and
led 80 to 166 um round the corridor when they were routed into the finished
layout. Trial 2 bounds every net that the ECO routes again in the same way.
Setup after the ECO's slew repair then read +0.9 ps in the ECO's own timing
(-17.1 ps without the bounds), and sign-off found three slew pins, each under
1 ps over. The ECO's extraction leaves out the vias' resistance, which
sign-off's counts, and read those three pins 2 to 6 ps faster (64.0 to
68.4 ps against 70.4 to 70.8 ps). Trial 4 aims the ECO's slew repair 10% under
the limit; the three met and one other 2-pin net, 24 um across and routed
161 um, reached 93.0 ps.

Every remaining detour lay at the s columns, where the row corridor carries the
wires between the engine band and all the columns behind them: above the
memories only M6 runs east and west, and on trial 4's layout at x = 94 um it held 10 to 16 wires
per micron from y = 60 to 100 um, close to its 15.6 tracks. The corridor's
stretches over the s columns also held about 850 cells each, nearly full.
Trial 5 keeps those two stretches free of cells by a placement blockage
(``flow/floorplan.py``). The ECO then started from 10 slew misses instead of
91, and sign-off found no slew pin over its limit at any corner.

Trial 3 routed every signal net that lay more than 20 um beyond its bound
again with the ECO's nets (324 nets). The incremental global route then
overflowed by 1,431 tracks instead of 103, and setup after the slew repair
fell to -60.9 ps, so the run was stopped and the change was not kept.

Trial 6 started from trial 5's layout and sign-off. signoff-5 read the worst
drop on VDD (2.48%) at a tree buffer at (114.6, 71.0) um, north of the overlap
store. The grid script counts the store's span as a macro column, so the engine
logic above the store had two pairs of M5 straps over 33 um where the rest of
the engine band has a pair every 10 um. With the engine band's pitch over the
store's column and channel, sign-off's drop read 2.28% on VDD and 2.40% on VSS,
but the new placement took the clock pin slew at the typical corner to 40.4 ps
(bound 40 ps) at one register and the overflow to 2,814 tracks, so the change
was not kept and trial 5 stays the layout of the release.

Figures
-------

=====  ==========================================  ========  =================  ======================================
trial  change                                      overflow  flow, after the    sign-off
                                                             ECO (setup, slew)
=====  ==========================================  ========  =================  ======================================
6 of   route-8's release layout                    1,433     +6.2 ps / 32       setup +3.2 ps, 11 slew pins at SS,
8                                                                               port skew 35.2 ps (bound 34.5)
1      length bound on the clock trunk             1,433     +5.9 ps / 23       setup +6.5 ps, 6 slew pins at SS
                                                                                (1 at TT and FF), port skew 12.5 ps
2      1, and on the nets that the ECO reroutes    1,433     +6.2 ps / 20       setup +5.6 ps, 3 slew pins at SS,
                                                                                each under 1 ps over
3      2, and every net 20 um beyond its bound     1,433     stopped            not run
4      2, slew repair 10% under the limit          1,433     +5.8 ps / 24       setup +5.9 ps, 1 slew pin at every
                                                                                corner (93.0 ps at SS)
5      4, no cells in the corridor over the        2,136     +19.1 ps / 10      setup +28.5 ps, hold +11.7 ps,
       s columns                                                                no slew pin over, port skew 15.4 ps
6      5, engine pitch of M5 straps over the       2,814     +33.4 ps / 17      setup +36.9 ps, drop 2.28 / 2.40%,
       overlap store's column (not kept)                                        clock pin slew 40.4 ps at TT
=====  ==========================================  ========  =================  ======================================

"flow, after the ECO" gives setup and slew misses on the ECO's own extraction.
Sign-off's lines of trial 5, before the two pending rows were removed, with two
of the clocks check's passed items from its report.json::

   FAIL  electrical   13 of 14 items passed, 253 s
           fail pending/slew/*: nothing fails under the pending row channelizer:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 253 s
   FAIL  clocks       16 of 17 items passed, 588 s
           fail pending/port_skew/*: nothing fails under the pending row channelizer:clocks:port_skew/*: remove the row
           port_skew/func/SS/core_clk pass 0.015263 ns (at most 0.0345), u_input_reset.second$_DFF_PN0_/CLK at 0.3389, mean 0.3236; 0 of 262 port registers over
           slew/func/TT pass 38.025 ps (at most 40), u_correction_store.read_word[268]$_DFF_P_/CLK; 0 of 13068 pins over
   figures: period_ns=0.69 setup_slack_ns=0.028501 hold_slack_ns=0.011687

Clock tree of trial 5, from the tree builder's report and sign-off's figures:

==========  ======  =======================  ================  ================
clock       levels  mean arrival SS/TT/FF    port registers    clock pin slew
                                             from the mean     at TT
==========  ======  =======================  ================  ================
core_clk    14      323.6 / 248.3 / 208.2 ps 15.3 ps (SS)      38.0 ps
hclk        4       103.5 / 80.2 / 68.0 ps   1.1 ps (SS)       within 38.0 ps
==========  ======  =======================  ================  ================

Against route-8 the mean arrival of ``core_clk`` at the slow corner rose from
302.4 to 323.6 ps, and the worst clock pin slew at the typical corner from
32.0 to 38.0 ps, 2 ps inside the 40 ps of the specification. Sign-off's skew
figure reads 30.0 ps (56.7 ps on route-8).

The layout holds 109,967 instances (route-8: 115,357): 22,865 setup, 12,297
slew and 4,735 hold buffers, 1,297 tree and 507 scan enable buffers.

Not checked, and open
---------------------

* Global-route overflow rose from 1,433 to 2,136 tracks. It now lies mostly on
  the die's edge below the overlap store and below buffer s3, where the
  memories' lowest pins are reached, and in the corridor at the east side of
  the s2 and s3 column. The router left no violation before or after the ECO.
* The clock trunk still has 0.31 um on M4 in two pin jogs (scripts/clock_layers.py).
* Trials 1 to 4 and 6 had no whole sign-off run; trial 5's is signoff-5.
* The worst clock pin slew at the typical corner is 38.0 ps on trial 5, 2 ps
  inside its bound; trial 6 went over it with a different placement.
* The grid still gives the engine logic above the overlap store the pitch of a
  macro column (trial 6 was not kept).
* The vias' resistance in the ECO's extraction was not changed: the layout
  tool's extraction takes resistance from its rules file, and setting the cut
  layers' resistance in the database left its slews unchanged.
