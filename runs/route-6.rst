route-6: floorplan, clock tree and hold margin trials
====================================================

Trials on the frozen RTL (commit bda2dcc) from the flow of commit 53be7dd,
each changing one cause, judged at the tree, at global route and, where
global route looked sound, after detailed routing. All ran on six or eight
threads; the baseline is route-4 built again on this machine (the same
figures to the tenth of a picosecond).

Floorplan
---------

The density map of route-4 (doc/maps/density-route-4.png) shows the west band
holding 467 um2 of cells in about 6,400 um2 of rows, and the engine band 5,009
um2 in about 6,800 um2. The band was as wide as the overlap store and its pin
channel (41.5 um), and the framer's cells sat in the west columns beside the
macros that its fill word reaches. The overlap store now stands at the south
end of the engine band, against the pin channel of buffer s1, and the west
band is an 8.2 um input band for the sample port's registers like the drain
band in the east (trial 7a). The engine band grows from 37.0 to 70.0 um; the
outline is unchanged.

Global routing overflowed in the row corridor at the columns of buffers s and
at the die's south edge below s3 (doc/maps/congestion-route-4.png). With the
overlap store in the engine band the overflow halved, and detailed routing
left no violation, where route-4 left 43 and trial 7b 87.

Clock tree
----------

The tree of route-4 has 12 to 13 levels on core_clk. Each of the nine region
gates sits at the leaves of the tree above it (5 to 7 levels, 195 to 282 ps)
and has a tree of its own below it (5 to 7 levels, 170 to 200 ps), with
fanouts of 2 to 5 on the inner levels. The gate of the butterfly unit has
3,773 registers below it and the seven others 550 to 1,565; 1,344 registers
and the memories hang on core_clk directly. Built of SLVT buffers (trial 7b)
the tree has 11 to 12 levels and 301.4 to 311.2 ps of latency, where larger
root buffers and 32 sinks a cluster gave 331.9 to 348.3 ps (tree trial c).
The memories' own clock buffers lead their registers by -42 to +176 ps in
route-4, against 60 ps asked: a weakness of the search for a net that leads, which stays.

Hold margin
-----------

The repair on global routes held 25 ps of hold in hand, from route-3, whose
routed layout had read 42 ps worse than its global routes. In route-4 the
routed hold read 4.2 ps better than at global route. Every trial that moved
the tree or the floorplan then took 6,860 to 8,191 hold buffers at global
route, against 1,591 in route-4; with 10 ps, as at the tree, 1,041 to 1,791.

Figures
-------

======  ====================================  ==========  ========  =========  ========  ==========  ===========
trial   change                                latency ps  overflow  GRT setup  GRT hold  GRT hold    routed
                                                                                         buffers     violations
======  ====================================  ==========  ========  =========  ========  ==========  ===========
base    route-4 again                         397-413     5,848     +9.4       -4.7      1,591       43
6       overlap store in engine, SLVT tree    301-323     2,455     +40.0      -21.7     8,191
7a      overlap store in engine               395-416     2,873     +18.8      -11.0     1,791       0
7b      SLVT tree                             301-311     5,894     +25.6      +8.0      1,041       87
8a      7a, memory stacks of two cut rows     358-371     2,659     +26.3      +9.1      1,975       0
8b      7a, row corridor 12.96 um             380-407     2,046     -25.5      +10.3     1,484       0
======  ====================================  ==========  ========  =========  ========  ==========  ===========

Trials 6 and the first runs of 7a and 7b held 25 ps of hold at global route;
the figures of 7a and 7b above, and 8a and 8b, hold 10 ps. Setup and hold at
global route are the stage's own figures with its margins (30 ps setup).

The remaining overflow of 8b lies in the row corridor at the columns of
buffers s, where the core grid's M8 strap pair lies in the corridor and the
stacks from the M5 straps there take 3.1 um of its 8.9 um of M6 (route-4's
grid: VSS at 87.0 to 88.6 um, VDD at 89.6 to 91.2 um). That is the next
trial's cause.

Routed trials
-------------

After detailed routing, 7a read +24.5 ps of setup, -5.5 ps of hold and 282
slew misses, and 7b +29.6 ps, +6.4 ps and 80. The slew misses are short nets
that the router led round the crowded corridor: pins 18 to 63 um apart,
routed 100 to 210 um. The ECO of route-4 took 7a to -37.4 ps of setup and 130
slew misses, and 7b to +3.3 ps and 24. The layout tool's own repair of routed
layouts, which takes back every round that loses a check, took 7a to +5.9 ps
of setup, +2.6 ps of hold and 56 slew misses, and route-4's routed layout to
+6.4 ps, +4.1 ps and 270; on both it took back the rounds that repaired the
slews by buffering, since they cost 57 to 104 ps of setup.

Not checked: static drop and design rules on any trial (no sign-off run);
the hold at the input port registers of 7a (-5.5 ps routed) comes from their
clock, which reaches the west edge through the longest branch of the tree.
