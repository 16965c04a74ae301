signoff-4: make signoff with the release bars from a clean checkout
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 269807e,
with an empty build folder and the default eight threads: synthesis, the
whole flow to GDS and views, the whole sign-off run with ``--release``, the
idle power run and the project's own checks, as one target. It took 41
minutes. The rebuilt layout equals route-8's trial 6: the ECO read the same
figures (+24.3 ps, 92 slew misses before; +6.2 ps, 32 after), the LEF, both
Liberty models, the netlist and both SPEF files came out byte for byte the
same, and sign-off's record check found every figure within 2% of
runs/signoff.csv (23 of 23). Only the GDS differs, by the time stamp that the
GDS merge writes into its header.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 696 s
   PASS  slack        36 of 36 items passed, 698 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL channelizer (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

The release bars take no pending row, so the two open items of signoff-3
(slew at 11 pins, one port register 0.7 ps beyond its bound) fail here. The
lock check had nothing to compare in a clone outside the project's tree.

The project's own checks, as ``make signoff`` ran them:

.. code-block:: text

   scan_shift_check: PASS, 10 chains, 13062 scan flops, 1698 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 19.42 % of cells, limit 32 %
   idle_ratio: PASS, idle 12.13 % of load, limit 15 %
   clock_layers: 4 trunk wires off M5 to M7, 0.88 um, beyond 0.2 um of their cells
   clock_layers: FAIL

The idle window gives 7.88 mW of standard-cell power and 123.86 mW for the
instance, against 65.02 mW and 186.53 mW under load (typical corner, memories'
power as Liberty and the limits give it, so estimates).

The views' own checks (``make views-check``) on the same build: the LEF's pins
pass; the models' arcs miss flat timing at 360 arcs (slow) and 304 (fast), each
on the side that is safe for the top: the late clock-to-output arcs times the
late derate agree (0 misses, 1.000 and 1.003 of flat), the early ones times
the early derate read up to 18.1 ps early, and the setup and hold arcs read up
to 6.1 and 16.8 ps above flat timing at the slow corner.
