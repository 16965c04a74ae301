route-5: a denser power grid
============================

The full flow on commit 3e0ff18, which put the M5 straps over the standard
cells and the M8 straps at a 10.08 um pitch in place of 20.16 um and narrowed
the M8 straps from 1.6 to 0.544 um, to lower the static drop that signoff-2
read (8.7% and 9.1%) and to keep the stacked vias' M6 shapes under the
0.64 um width rule. Everything else was as in commit ddbe7bb.

======================  ============  ============
figure                  route-4       route-5
======================  ============  ============
setup after the tree    +0.2 ps       +2.2 ps
global-route overflow   5,848         6,452
router violations       43            720
routed setup            +9.9 ps       -55.9 ps
routed hold             -3.5 ps       -9.8 ps
routed slew misses      265           1,234
======================  ============  ============

The routed figures are the ECO's, on its extraction before the repair. The
violations are shorts and end-of-line rules on M2, M4 and M6, most of them in
the engine band at the row corridor (x = 160 to 220 um, y = 80 to 120 um),
where the doubled M5 straps and their via stacks down to M2 take the tracks
that the lane buses and the engine's pin access need. The ECO left 2,360
violations and was taken back. The grid of route-4 was restored (commit
b4eba79); the static drop and the two via rules stay open, and a grid
that keeps the engine's routing tracks (straps thinned or moved off the
corridor, M8 narrowed only where the stacks land) is the next attempt.
No sign-off run was made on this layout.
