route-14: the grid's engine straps, the taller corridor and the handshake pins
==============================================================================

Release 1.4's RTL (commit 4df2dda) on a flow that takes up the fixes of
``runs/route-13.rst`` together, built from the floorplan on eight threads:

* the overlap store makes no macro column, so the engine band above it has
  the engine's M5 straps (``flow/pdn.tcl``, commit b915119), and the
  memories' via stacks take four rows of cuts;
* a row corridor of 10.80 um, and each handshake's valid pin beside its
  ready pin (``flow/floorplan.py``, commit 84f8f67);
* the setup buffers that the repairs after placement and in the tree step
  add are taken out again (``flow/place_repair.tcl``,
  ``flow/cts_repair.tcl``, commit f559891). Neither repair added any in
  this run, so nothing was taken out.

Figures
-------

Buffers as setup / slew / hold, overflow from the router's reports (tracks
after the first route / handed to detailed routing); flow figures on the
flow's own extraction.

=========================  ======================  ======================
figure                     route-12 (release 1.4)  route-14
=========================  ======================  ======================
overflow                   64 / 44                 35 / 61
buffers at global routing  0 / 15,297 / 6,758      1,429 / 14,703 / 6,863
                           = 22,055                = 22,995
setup after the global-    +21.7 ps, 148 slew      +19.8 ps, 116 slew
route repairs (flow)       misses                  misses
router violations before   0 / 0                   0 / 0
and after the ECO
ECO, setup / hold (flow)   +21.0 / +11.7 ps        +19.8 / +11.8 ps, 7
                                                   slew misses
repair buffers, final      0 / 15,356 / 7,307      1,429 / 14,751 / 7,255
                           = 22,663                = 23,435
instances                  87,886                  88,668
=========================  ======================  ======================

After the first route, 16 of the 35 tracks lie at the south end of s3's west
side (x = 180 to 190 um, y = 0 to 30 um), 7 in the a3 pin channel by the
corridor and 7 over s1 by the corridor. Of the 61 handed on, 34 lie in the a3
pin channel by the corridor (x = 200 to 215 um, y = 70 to 100 um) and 19 at
the south end of s3's west side. ``make views-check`` passes at both corners
(1,096 arcs within 2 ps or 2%) and holds the LEF pins to their edges and
layers.

Its whole sign-off run, signoff-13 (``runs/signoff-13.rst``), says SIGNOFF
PASS: setup +34.1 ps at SS, hold +4.0 ps at FF, static drop 2.47% on VDD and
2.03% on VSS, and every project check passes. Against route-12 the drop has
half a point of room, setup 13 ps more and hold 6.5 ps less, and the layout
carries 772 more repair buffers; the first route's overflow fell and the
overflow handed on rose.
