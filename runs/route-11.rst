route-11: setup buffers only on global routes
=============================================

Trials on route-10's flow (commit 3512380) against the causes of
``runs/buffers-1.rst``, one cause per trial, each a run of the flow on eight
threads from the stage that changed and judged at global routing with
``scripts/buffer_report.py`` on ``5_1_grt.def``. Trials 3a, 6 and 7 were also
routed and judged with sign-off's slack, clocks, electrical and power checks
(``--only slack,clocks,electrical,power``). Trial 7 is the release layout of
commit 3814dd3, whose whole sign-off run is signoff-9.

Causes and fixes
----------------

*Trial 1, the wire estimate.* Placement and the clock tree step estimate
signal wires with the platform's average of 32.3 ohm/um, while the router
puts the nets over 25 um mostly on M5 to M7 (``runs/buffers-1.rst``). They
now use M5's values (``flow/signal_wires.tcl``). Global placement, legalized
differently, still left a setup repair that sized its way from -459.1 ps to
+15.6 ps and then inserted 13,585 buffers to reach +24.0 ps. Global routing
ended with 36,193 buffers instead of 38,971.

*Trial 2, buffers for margin.* Placement now repairs setup by sizing, pin swaps
and threshold swaps alone (``-sequence unbuffer,sizeup,swap,vt_swap``), and
inserted no setup buffer. The clock tree step, given the same sequence,
still buffered: from -58.0 ps at ``in_ready`` it inserted 14,643 buffers and
removed 5,230. Global routing ended with 30,685.

*Trial 3a, setup on global routes.* The clock tree step repairs hold alone,
so that setup is first buffered on global routes, whose layers and lengths
are known. The global-route repair started at -135.4 ps on the bus read-back
path into ``u_register_bridge.answer_data``, inserted 4,954 buffers and
removed 885, and ended at +37.8 ps against its 30 ps margin. Slew buffers
rose from 14,164 to 17,347, because the clock tree step no longer rebuilt
the slew repair's trees for setup. Total 26,338: kept.

*Trial 3b, delay cells for hold (not kept).* With the HB delay cells allowed
in the layout, hold repair took HB1xp67 for most of its cells but not fewer
of them (3,874 against 4,041 on trial 2), and global routing ended with its
hold 4.5 ps under the 10 ps margin.

*Trial 3c, power recovery on global routes (not run to the end).* The stock
global-route step's power recovery stopped at once: its report of power asks
for one scene, and the flow loads the slow and fast corners
(``STA-0103``).

*Trial 4 and 4b, memory clocks (not kept).* On trial 3a, 3,128 of the 4,658
hold buffers padded memory inputs: seven memories of the outer columns found
no net within 40 um that led their registers, and ran up to 26 ps behind
them. The memory clock may now come from an earlier net of its domain up to
160 um away, through a repeater every 60 um. Trial 4 stopped growing the reach
at the first net early enough and put three memories on the root net, 107 to
111 ps ahead. Trial 4b grew it until a net lay within 20 ps of the aim, and
nine of the twelve segment memories led by 51 to 69 ps. Hold buffers on memory
inputs fell to 312, but the bus read-back path began global routing at
-241.0 ps instead of -135.4 ps and the repair inserted 9,716 setup buffers,
so the total rose to 27,344. Trial 4c put the first repeater at the source
net's driver, so that the tree net sees one pin and no long branch: hold
buffers fell to 2,277, setup buffers rose to 7,155 and the total was 26,460,
122 more than trial 3a. None of the three was kept.

*Trial 5, the clock layers.* Trial 3a's routed layout kept 0.243 um of trunk
wire on M4 at the output of ``clkbuf_5_5__f__015374_``. Its wide output pin
had one M5 pitch clear of the straps, as the tree-clearance rule asked, but
the router took the pin in the 72 nm gap of a strap pair and stepped along M4
to the next free M5 track, and the ECO's three reroutes repeated that route.
Blocking the M4 wire with an obstruction while the net was routed again did
not change the route either. Tree cells now keep all of each trunk pin
0.05 um clear of the straps (``flow/tree_clearance.tcl``): 84 cells moved,
and the clock-layer check passes after one reroute in the ECO. The changed
tree moved the bus read-back path, which began global routing at -183.3 ps,
and the repair inserted 1,669 more setup buffers than on trial 3a.

*Trial 6, flop sizes.* Sign-off's power report of trial 3a put 28.36 of the
64.02 mW of the standard cells in the scan flops, 15.57 mW of it in 6,423
SDFHx4 RVT flops at 2.42 uW each against 1.54 uW for an x2 RVT flop. 4,456 of
them drove nets under 10 um. Neither the layout tool's power recovery nor a
power test of random inputs changed a flop's size. A step after the
global-route repairs (``flow/power_recovery.tcl``) tries each flop with
setup slack beyond the 30 ps margin plus 15 ps as x2 RVT and then as x2 of its
own flavour, and takes a flop back where its pins miss the margin or a load
of its output net the 56 ps slew aim: 6,365 of 10,083 flops changed. The
standard cells drew 60.00 mW, the flops 24.76 mW.

*Trial 7, threshold voltages.* The same step gives every other cell outside
the clock tree RVT where its outputs keep the margins: 10,440 of 30,311
cells changed, the SLVT share fell from 24.9% to 11.0% and the standard cells
drew 59.51 mW.

*Trial 8, the M6 reserve over the memories (not kept).* The gcells over
capacity lie in single tracks on M6 over the s columns. With no M6 reserve
over the memories, global routing ended its first route with 343 tracks over
capacity instead of 34, and the change was not kept.

Figures at global routing
-------------------------

=====  ============================================  ======  ======  =====  ======  ==========  ==========
trial  change                                        setup   slew    hold   total   overflow    setup /
                                                                                    first /     hold after
                                                                                    handed on   repair (ps)
=====  ============================================  ======  ======  =====  ======  ==========  ==========
r10    route-10, release 1.2                         21,941  12,793  4,237  38,971  32 / 49     (route-10)
1      signal wires estimated on M5                  16,806  14,142  5,245  36,193  27 / 36     31.4 / 10.1
2      1, no setup buffers at placement              12,480  14,164  4,041  30,685  28 / 44     40.0 / 10.1
3a     2, clock tree step repairs hold alone         4,333   17,347  4,658  26,338  31 / 17     37.8 / 10.0
3b     2, HB delay cells allowed (not kept)          7,044   17,615  3,874  28,533  30 / 19     39.4 / 4.5
4      3a, memory clocks from earlier nets           7,867   16,580  3,285  27,732  35 / 31     (not read)
4b     4, reach grown to a net near the aim          8,250   16,552  2,542  27,344  35 / 27     23.6 / 10.1
4c     4, repeater at the source net's driver        7,155   17,028  2,277  26,460  33 / 29     (not read)
5      3a, trunk pins wholly clear of the straps     6,002   17,426  4,706  28,134  34 / 22     (not read)
7      5, flop sizes (6) and RVT where slack allows  6,002   17,426  4,706  28,134  34 / 26     21.4 / (n.r.)
8      7, no M6 reserve over memories (not kept)                                    343 / 304   (not read)
=====  ============================================  ======  ======  =====  ======  ==========  ==========

Routed layouts
--------------

===========  =======================  ===========  ===========  ===========  ========  ===========
layout       buffers after the ECO    setup (SS)   hold         standard     SLVT      clock
             (setup/slew/hold)                                  cells, TT    share     layers
===========  =======================  ===========  ===========  ===========  ========  ===========
route-10     21,941 / 12,793 / 4,852  +32.1 ps     +11.8 ps     64.24 mW     24.9%     pass
3a           4,333 / 17,347 / 5,149   +40.1 ps     +10.7 ps     64.02 mW     (n.r.)    0.24 um
6            6,002 / 17,429 / 5,373   +28.9 ps     +11.8 ps     60.00 mW     (n.r.)    pass
7            6,002 / 17,438 / 5,391   +24.0 ps     +11.7 ps     59.51 mW     11.0%     pass
===========  =======================  ===========  ===========  ===========  ========  ===========

The route-10 row is signoff-7 and signoff-8. Power is sign-off's, at TT over
the workload's load window, with the memories' power taken from the limits.
Trial 7 carries 28,831 repair buffers against 39,586 on route-10 (27% fewer)
and 100,025 instances against 109,856. The power step changes cells but
inserts none, so trials 5 and 7 have the same buffers at global routing.

The overflow counts the gcell edges over their adjusted capacity after the
first route and after the repairs; the router reports free tracks on every
one of them.

By cause, after the ECO (``scripts/buffer_report.py`` on the final DEF):

============  =============  ==================
cause         route-10       route-11, trial 7
============  =============  ==================
fanout tree   9,355          6,877
long net      21,317         14,196
local         4,062          2,367
hold          4,852          5,391
all           39,586         28,831
============  =============  ==================

Long nets lost 7,121 buffers, almost all setup buffers (13,140 to 2,852),
while their slew buffers rose from 8,177 to 11,344, since no setup repair on
the placement rebuilds the slew repair's trees any more.

Not met, and open
-----------------

* Repair buffers: 28,831 against the release's aim of 19,800. Slew buffers
  are now the largest class (17,438), most on nets of up to 16 loads that span
  60 um or more between the memory columns and the engine, whose length comes
  with the floorplan. Trials 3b, 4, 4b and 4c each changed the balance of
  hold and setup buffers without lowering the total.
* Standard-cell power: 59.51 mW against the aim of 57.8 mW. The flops draw
  24.76 mW and the clock tree 14.07 mW; synthesis infers no clock gates
  below the region gates, because the registers are kept for the RTL
  check, so every flop of an open region is clocked each cycle.
* Global-route overflow: 34 tracks after the first route and 26 handed to
  detailed routing, one track each on M6 over the s columns.
* The layout tool's own power recovery after global routing stopped at its
  power report with two corners loaded (trial 3c) or took its changes back.
