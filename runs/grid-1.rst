grid-1: a power grid laid out from the floorplan
================================================

Three runs of the flow to global routing, each changing one cause in
``flow/pdn.tcl`` on the netlist of commit 53be7dd, and the detailed routing,
ECO and GDS of the last. The grid of route-4 was run the same way first. Its
globally routed database is identical to that of the build of commit 53be7dd,
so it stands as the reference. Each grid was judged on its own globally routed
database.

The grid script now finds the macros, their columns and the side that their
signal pins face, the pin channel on that side of each column, the engine
band between the two innermost channels, the corridor between the macro rows
and the bands beyond them, and lays pairs of straps over each of these strips.
On the floorplan of commit 53be7dd it reports::

  pdn: M5 channel 135.520 to 143.856, 1 pairs
  pdn: M5 engine 143.856 to 180.880, 4 pairs
  pdn: M5 channel 180.880 to 189.216, 1 pairs
  pdn: M8 row 2.160 to 86.160, 5 pairs
  pdn: M8 corridor 86.160 to 95.040, 1 pairs
  pdn: M8 band 179.040 to 194.400, 1 pairs

Estimate of the static drop
---------------------------

The drop was estimated with ``analyze_power_grid`` on each globally routed
database: typical libraries at 0.7 V, one switching activity of 0.294 on every
net, chosen so that the standard cells draw about 119 mW, 4 mW for each
256x128 macro and 3 mW for the 64x256 (186 mW in all), M8 and M9 at
0.01 kohm/um as sign-off takes them, and sources at the M9 pins. On the grid
of route-4 this reads 14.11% on VDD and 14.68% on VSS, in the pin channel of
``buffer_s1`` at x = 135.8 um, where signoff-2 read 8.73% and 9.11% in the
mirrored channel of ``buffer_s0``. Estimates are therefore scaled by 0.62 to
compare with sign-off's figure. The factor rests on that one layout and
mainly reflects the uniform activity, which is not the workload's.

Stacks
------

The via stacks from the M5 straps to the 1.6 um M8 straps filled the whole
width of the M8 strap. Their M6 pieces were 1.51 to 1.54 um tall, over the
0.64 um limit of M6.W.2, and their M7 pieces were 32 nm wide with the V7 cuts
flush at both ends, so no pair of opposite sides had the 11 nm that V7.M7.EN.1
asks for. On the reference 779 of the 780 stacks break both rules, of which
signoff-2 sampled 124 and 42 markers. A stack now takes at most eight rows of
cuts (32 nm cuts at 78 nm, with 11 nm of metal past each end, fit 0.64 um
eight times), so its M6 and M7 pieces are 0.60 um tall and reach 11 nm past
the end cuts. Run 1a has no stack that breaks M6.W.2, M6.W.5, M7.W.2, the V5
to V7 enclosures or their cut spacings, by the rules of the ASAP7 PDK Design
Rule Manual (sections "M6-M7 Design Rules" and "V6-V7 Design Rules"). The
stacks carry 8 cuts in place of 20, which raised the estimated drop.

Pin channels and bands
----------------------

The worst drop of signoff-2 lies in the pin channel of ``buffer_s0``. The
core's M5 straps stood at a uniform 20.16 um pitch and were cut over the
macros, so that channel had none, and its rails were fed from one side by the
strap at x = 153.4 um, 17.6 um away. Run 1b puts a pair of straps in the
middle of every pin channel, the overlap store's included, and spreads pairs
at most 20.16 um apart over the other strips. Over a macro column these stand
only in the corridor and the north band. M8 pairs are spread the same way
over each macro row, one lies over the corridor and one over the north band,
so that the short M5 straps there reach M8. The worst drop then moves to the
engine band.

Engine band
-----------

At the estimate's activity the engine band draws about 5.2 uW per um2, the
pin channels 5.3, the corridor 6.4, the north band 2.1, and the west and drain
bands 0.6 and 0.5. The engine had two pairs across its 37 um. Run 1c straps it
at half the pitch, which gives four pairs about 9.3 um apart.

Results
-------

The drop is the estimate on the globally routed database, with the scaled
figure in parentheses. Overflow is the count of tracks over the adjusted
capacity after the first global routing and after the last repair of the
stage. The track share is the share of the M5, M6 and M7 tracks in the engine
band (x = 143.9 to 180.9 um, full height) that a supply shape touches, widened
by the 72 nm spacing of a wide wire and half a minimum wire. An M5 strap runs
the full height, so its tracks are lost. M6 and M7 are touched only at the
stacks, where an M6 track can no longer carry a wire across the band.

=========================  =============  =============  =============  =============
figure                     route-4 grid   1a stacks      1b channels    1c engine
=========================  =============  =============  =============  =============
drop VDD                   14.11% (8.7%)  16.98% (10.5%) 6.40% (4.0%)   3.98% (2.5%)
drop VSS                   14.68% (9.1%)  17.16% (10.6%) 6.03% (3.7%)   3.72% (2.3%)
overflow, first            5,848          5,371          6,083          5,974
overflow, last             6,405          4,710          5,748          4,764
M5 tracks, engine          2.6%           2.6%           2.3%           4.7%
M6 tracks, engine          17.6%          8.0%           9.6%           9.6%
M7 tracks, engine          1.4%           1.4%           1.4%           2.8%
stacks breaking M6.W.2     779 of 780     0 of 780       0 of 1,044     0 of 1,092
setup at global route      -13.0 ps       -34.9 ps       -82.5 ps       -9.9 ps
=========================  =============  =============  =============  =============

In every run about nine tenths of the overflow is horizontal, over the macro
rows, where M6 alone carries the lane buses. Global routing is deterministic
but sensitive. On one clock tree, a grid that only gave M6 more capacity still
moved the overflow by up to 1,400 tracks, so differences of that size between
runs say little. Halving the pitch of the memories' own straps moved it by 26
tracks on the database of run 1c and left the drop unchanged, so it was not
taken. The setup figures at global routing vary the same way between runs, and so
does the instance count after repair (114,991 on the reference, 118,214,
121,378 and 121,231 in runs 1a to 1c, though run 1a changed only the vias).

Run 1c was routed and taken to GDS. Detailed routing left no violation,
where the reference grid, routed from the same netlist in the build of commit
53be7dd, left 43. Before its
repair the ECO read +8.9 ps of setup, +7.2 ps of hold and 385 slew misses
(reference: +9.9 ps, -3.5 ps, 265). After it, -111.5 ps, +10.8 ps and 166
(reference: -63.5 ps, +10.1 ps, 143). The ECO's slew buffers take no account
of timing, as route-4 found. The estimate on the final layout equals that at
global routing. ``signoff run --only drc`` on its GDS ran 258 rules on 120 of
the 600 windows and found no marker outside the 15 rules that stock blocks
break (65,169 markers there), so the pending rows of M6.W.2 and V7.M7.EN.1
were removed.

``signoff run --only power,ir`` on the same layout read 187.5 mW on the
workload and a static drop within the 3% target on both rails, close to the
scaled estimates of 2.5% and 2.3%, so the pending rows of the drop and of
the 3% target were removed too::

  pass drop/VDD: 2.5457 % (at most 5), 17.8 mV at clkbuf_leaf_59__015371_ (188.676, 113.13)
  pass drop/VSS: 2.4667 % (at most 5), 17.3 mV at _087203_ (188.406, 110.16)

The worst drop now lies in the pin channel of ``buffer_s2``, north of the
corridor. The memories' power is the limits' estimate, so these figures are
estimates as well.
``signoff run --only grid,macros,routing,placement`` passed on the same
layout, so every supply net is in one piece, every macro's supply pins reach
the grid, and the straps short no signal wire.

Not checked
-----------

* The drop of runs 1a and 1b, which rests on the estimate alone, with a
  uniform activity and one scale factor.
* Current density in the straps and vias, which sign-off does not judge.
* The 480 DRC windows that the sample left out.
* Timing and slew after the ECO, which this grid did not aim at. The setup
  lost by the ECO was not traced.
* LVS and the other sign-off checks, which were not run on this layout.
