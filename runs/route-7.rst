route-7: corridor free of M8, SLVT tree, planned scan enable tree and the routed repair
======================================================================================

The flow of route-6's trial 7a (overlap store in the engine band), with the
clock tree of SLVT buffers, 10 ps of hold at global route, the M8 straps
placed by query so that none lies in the row corridor, the memories' M5 to M8
stacks held to two rows of cuts, the clock trunk nets kept on M5 to M7 in
detailed routing, a planned buffer tree for scan_en ahead of the slew repair,
and the ECO handed to the layout tool's repair of routed layouts. It took
5.5 minutes on eight threads from the floorplan to the views (commit f9426b1
of the flow's branch; RTL of commit bda2dcc).

Causes and fixes
----------------

The overflow that route-6 left lay in the row corridor at the columns of
buffers s. The core grid put its M8 strap pair at 87.0 to 91.2 um, inside the
corridor (86.2 to 95.0 um), and each M5 strap there climbed to it through a
stack whose M6 piece was 1.5 um tall: two of them took 3.1 um of the
corridor's 8.9 um of M6 at every strap, and the columns of buffers s are
where the lanes' and the engine's east-west wires meet. With the straps
placed from the macro rows, the corridor carries no M8 and global routing
overflowed by 1,325 tracks (route-6 trial 8a: 2,659).

The repair of routed layouts times on its own extraction, routes each round
and takes back a round that loses a check that had been met. It kept setup
at +5.9 ps and cut the flow's slew misses from 125 to 32; route-4's ECO had
gone from +9.9 ps to -96.8 ps of setup on its slew buffers.

The scan enable tree put 596 buffers on 13,071 loads, and the slew repair
after global placement inserted 18,385 buffers where route-4's inserted 20,341.

Figures
-------

==============================  ============  ============
figure                          route-4       route-7
==============================  ============  ============
core_clk latency, tree          397-413 ps    292-309 ps
tree levels, skew               12-13, 15.8   12, 16.9 ps
global-route overflow           5,848         1,325
global-route setup / hold       +9.4 / -4.7   +38.4 / +10.0
hold buffers at global route    1,591         1,453
router violations               43            0
routed setup / hold / slews     +9.9 / -3.5   +22.4 / +9.5
                                / 265         / 125
after the ECO                   -96.8 / +10.1  +5.9 / +10.1
                                / 154         / 32
instances                       114,991       109,559
SLVT share                      17.7%         18.5%
clock trunk wire on M2 to M4    463 um        0.91 um
==============================  ============  ============

Sign-off's slack, electrical and clocks checks on this layout
(``--only slack,electrical,clocks``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 239 s
           fail pending/slew/*: nothing fails under the pending row channelizer:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 240 s
           fail pending/setup/func/SS: nothing fails under the pending row channelizer:slack:setup/func/SS: remove the row
   FAIL  clocks       14 of 16 items passed, 554 s
           fail slew/func/TT: 43.757 ps (at most 40), u_bank_crossbar.g_buffer[0].g_bank[1].data_register[93]$_DFFE_PP_/CLK; 1 of 13068 pins over
   figures: period_ns=0.69 setup_slack_ns=0.010622 hold_slack_ns=0.009913

Setup (+10.6 ps) and hold (+9.9 ps) are met in both modes at every corner,
and no pin breaks a slew or capacitance limit; the two pending rows go. One
register clock pin reads 43.8 ps of slew at the typical corner, where the tree
estimated at most 39.4 ps: the next tree aims its sink slew at 36 ps.

Not run: power, static drop, design rules and the rest of sign-off; this
layout keeps route-4's M5 straps, so the drop is expected to stay near 9%.
