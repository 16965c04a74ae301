route-10: a smaller M6 reserve at global routing, tree cells clear of the M5 straps, and clock trunk nets routed again in the ECO
================================================================================================================================

Trials on route-9's release layout (commit 57bc3ed), each a full run of the
flow on eight threads from the stage that changed, judged at global routing
and with sign-off's slack, clocks and electrical checks
(``--only slack,clocks,electrical``). Trial 3 is the layout of commit 3512380;
its whole sign-off run is signoff-7.

Causes and fixes
----------------

Global routing of route-9 ended its first route with 2,136 tracks of
overflow, 1,911 of them on M6, and handed 1,790 to detailed routing after the
repairs. The overflow lay in gcells over the s columns and along the die's
south edge below the overlap store: above the memories M6 is the only layer
that runs east and west, and the platform holds a quarter of every layer in
reserve for pin access, which has no use over a memory. Trial 1 holds a tenth
of M6 in reserve instead (``flow/global_route.tcl``). The first route then
ended with 44 tracks, the global-route repair met setup with 37.9 ps in hand
instead of 21.0 ps and inserted 74 buffers in its design repair instead of
319 and none in its timing repair instead of 1,931. The router left one short
on M4, which the ECO's route cleared.

route-9 kept 0.31 um of clock trunk wire on M4 in two jogs. The larger was a
leaf buffer's input in the 72 nm gap between the M5 straps of the overlap
store's channel, and trial 1 had another one, 0.54 um, at a buffer input that
overlapped a strap by 12 nm. Trial 2 moves every tree cell whose trunk pin
keeps less than one M5 pitch clear of the straps by 0.05 um, by whole sites,
before timing repair, and legalizes with the moved cells held
(``flow/tree_clearance.tcl``). It moved 65 cells by 1.0 um at most, and no
pin was left under a strap. Its routed layout still had one jog, 0.34 um on
``clknet_5_8__f__015370_``, where the router changed M5 track through M4
beside a leaf buffer's input because the track above the pin was taken.

Trial 3 adds a step to the ECO (``flow/clock_layer_repair.tcl``): the
layout is written as DEF, ``scripts/clock_layers.py`` lists every trunk net
with wire below M5 beyond its pin access, and those nets lose their wires and
are routed again, for up to three rounds. One round routed the net above
straight up, and the clock-layer check passes on the final layout.

Trial 4 ran one more full global route after the repairs, with 100
congestion rounds, so that detailed routing would start from a route solved
with every repair cell in place. The overflow handed on fell only from 49 to
40 tracks, the router again stopped after 26 rounds, and the ECO's reroute
kept 0.27 um of M4 on ``clknet_5_10__f__015370_`` through three rounds, so the
change was not kept. Trial 5 went further and held tracks in reserve only over
the rows (22 row areas, a quarter on each layer and a tenth on M6), with
none over the memories and the die's margin. The overflow handed on rose to
4,273 tracks, mostly on the vertical layers, and the change was not kept.

Figures
-------

=====  ==========================================  ==========  =================  ======================================
trial  change                                      overflow    flow, after the    sign-off
                                                   first /     ECO (setup, slew)
                                                   handed on
=====  ==========================================  ==========  =================  ======================================
5 of   route-9's release layout                    2,136 /     +19.1 ps / 10      setup +28.5 ps, hold +11.7 ps,
9                                                  1,790                          clock layers 0.31 um (own check)
1      a tenth of M6 in reserve                    44 / -      +5.8 ps / 11       not run; clock layers 0.54 um
2      1, tree cells clear of the M5 straps        32 / 49     +24.5 ps / 11      not run; clock layers 0.34 um
3      2, the ECO routes trunk nets with wire      32 / 49     +24.5 ps / 11      setup +32.1 ps, hold +11.8 ps, no
       below M5 again                                                             slew pin over, clock layers pass
4      3, one more full global route with 100      32 / 40     +23.1 ps / 11      not run; clock layers 0.27 um
       rounds (not kept)
5      4, reserve only over the rows (not kept)    4,455 /     +26.8 ps / 11      not run
                                                   4,273
=====  ==========================================  ==========  =================  ======================================

"flow, after the ECO" gives setup and slew misses on the ECO's own extraction,
which leaves out the vias' resistance and aims its slew repair 10% under the
limit. The handed-on overflow of trial 1 was not read.

Not checked, and open
---------------------

* Global routing still hands 49 tracks of overflow to detailed routing, in
  single tracks: M6 gcells over the memories where the M5-to-M8 via stacks
  under the M8 straps take all but one track, the corridor east of the s2 and
  s3 column, and the die's edge below the overlap store. The router leaves no
  violation before or after the ECO.
* The ECO's reroute of a trunk net repeats its route when nothing around it
  has changed (trial 4: three rounds alike), so a later layout can keep a jog;
  the clock-layer check would then fail it.
* Trials 1, 2, 4 and 5 had no sign-off run.
