Release 1.1
===========

Release 1.1 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. The RTL is frozen at commit bda2dcc,
as in release 1.0. Release 1.1 is commit 5f0a378, with the flow and layout of
commit 57bc3ed (route-9, trial 5), and it is signed off: its whole sign-off run
signoff-5 says SIGNOFF PASS, and ``make signoff`` with the release bars from a
clean checkout (signoff-6) rebuilt the same layout and says SIGNOFF PASS too.
It supersedes release 1.0 (``doc/release-1.0.rst``), which was not signed off.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 5f0a378, flow and layout of commit 57bc3ed
   * - RTL
     - commit bda2dcc, one butterfly unit, 10 scan chains
   * - layout
     - route-9, trial 5 (``runs/route-9.rst``)
   * - sign-off runs
     - signoff-5, the whole run with ``--record`` on that layout
       (``runs/signoff-5.rst``), and signoff-6, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout (``runs/signoff-6.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in both: 29 checks pass, and antenna, faults, frozen,
       levels and record (signoff-5) have nothing to judge
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (15.48%) and idle ratio (12.50%)
       pass; clock layers fail on 0.31 um of M4 at two buffer pins (in
       ``signoff/pending``)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views`` from the release commit. The LEF, the
       Liberty models and the checksums of the rest are kept in ``views/``,
       and both sign-off runs found the kept LEF and models equal to their
       build's.

Changes from release 1.0
------------------------

The RTL, the outline, the memories and the constraints are those of release
1.0. Three changes to the flow and the floorplan close the two items that
release 1.0 left open (``runs/route-9.rst``):

* Each clock trunk net has a length bound of 1.5 times the span of its pins and
  10 um, so that the routers take the trunk first. The framer's gated branch
  that made a sample port register late and three clock pins slow went from
  214 um of wire to 151 um.
* Every net that the ECO routes again gets the same bound, and the ECO's slew
  repair aims 10% under the limit, since sign-off's extraction counts the
  vias' resistance and reads slews 2 to 6 ps slower than the ECO's.
* The row corridor's two stretches over the columns of buffers s hold no
  cells, so that their tracks carry the wires between the engine band and the
  columns behind them.

Targets and results
-------------------

The targets are the rows of the README's table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 42 16

   * - target
     - specification
     - release result
     - run
   * - core clock at SS, aged
     - 690 ps, setup slack >= 0
     - +28.5 ps in ``func`` (+122.5 ps at TT, +166.2 ps at FF), +360.2 ps in
       ``shift``
     - signoff-5
   * - hold, every mode and corner
     - slack >= 0
     - +11.7 ps (FF)
     - signoff-5
   * - port registers against the mean arrival
     - 34.5 ps
     - 15.4 ps
     - signoff-5
   * - clock pin slew at TT
     - 40 ps
     - 38.0 ps
     - signoff-5
   * - signal slew
     - 70 ps
     - no pin over at any corner
     - signoff-5
   * - static IR drop
     - 3% per rail
     - 2.48% on VDD (17.4 mV), 2.46% on VSS (17.2 mV)
     - signoff-5
   * - router violations, shorts, opens, DRC
     - none beyond a stock block's rules
     - none
     - signoff-5
   * - global-route overflow
     - none
     - 2,136 tracks (open)
     - route-9
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 (525 MS/s of input)
     - signoff-5
   * - size
     - about 80,000 instances
     - 66,057 synthesized cells, 109,967 instances (open)
     - route-9
   * - outline
     - die at most 57,200 um2
     - 57,147 um2
     - signoff-5
   * - SLVT share
     - at most 32% of cells
     - 15.48%
     - signoff-5
   * - idle power of the standard cells
     - at most 15% of full load
     - 12.50% (7.81 mW idle against 62.48 mW under load)
     - signoff-6
   * - clock tree latency
     - about 300 ps (plan)
     - 323.6 ps mean arrival at SS on ``core_clk``, 103.5 ps on ``hclk``
     - signoff-5
   * - clock wires above the leaf buffers
     - M5 to M7
     - 0.31 um on M4 in two pin jogs (open)
     - route-9
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.2% branches, 90.0% and 75.0%
     - signoff-5
   * - equivalence with the RTL
     - proved
     - final netlist proved equal to the synthesized netlist, and to the RTL
       at 41,715 of 41,815 compare points, with the other 100 met in 64
       random runs of 20,000 cycles (not a full proof), scan mode left out
     - signoff-5
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signoff-5, signoff-6

Power under load is 183.9 mW for one instance at the typical corner, of which
62.5 mW in the standard cells and 121.5 mW in the memories with the
specification's estimates, so it is an estimate (signoff-5). The integration
figures, among them the clocks' mean arrival, the supply current and each
chain's length, are in ``doc/integration.rst``.

Open items
----------

The first two items stand in ``signoff/pending`` with their figure and cause.
No sign-off check fails.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - figure and cause
     - run
   * - instances
     - 109,967 for 66,057 synthesized cells, against about 80,000 planned.
       The setup and slew buffers of the placement repair (22,865 and 12,297)
       are the largest share.
     - route-9
   * - clock wires off M5 to M7
     - 0.31 um of clock trunk wire on M4 in two pieces (0.213 and 0.096 um),
       each where the router steps one jog beyond the 0.2 um that the check
       allows for pin access at a buffer. The first buffer's pin lies under
       the M5 strap pair of the overlap store's pin channel, so its way up to
       M5 steps aside on M4. Two changes cut the wire from 463 um (route-4)
       to 0.88 um (route-8, a layer range for each trunk net) and 0.31 um
       (route-9, the trunk's length bound); keeping tree buffers clear of the
       straps was not tried.
     - route-9
   * - global-route overflow
     - 2,136 tracks over the adjusted capacity, mostly at the die's south
       edge below the overlap store and buffer s3 and in the corridor beside
       the s2 and s3 column. The router leaves no violation before or after
       the ECO.
     - route-9
   * - Liberty models against flat timing
     - The project's own check of the models' port arcs fails: at the slow
       corner 148 hold, 151 setup and 44 early clock-to-output arcs lie beyond
       2 ps or 2% (144, 150 and 17 at the fast corner), every one on the safe
       side for the top (more hold and setup asked, outputs earlier). OpenSTA's own model writer on the same inputs missed
       834 arcs, with early output arcs up to 100 ps late, so the models stay
       the layout tool's.
     - route-9
   * - equivalence with the RTL
     - The proof against the RTL leaves 100 of 41,815 compare points
       undecided, next states of product registers in the twiddle generators
       of the butterfly unit. They are met in 64 random runs of 20,000 cycles
       only, and no pending row covers them, because the check passes.
     - signoff-5

Known weaknesses
----------------

*Surviving mutants.* Eight mutants of the draw survive the bench on the frozen
RTL (function-2), and signoff-5 reports the same eight. No run within the
specification kills them, for these reasons.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - why no run kills it
   * - 1, twiddle ``sin_offset_product[4]`` inverted
     - all 513 folded angles round to the same sine
   * - 8, correction ``macro_enable`` stuck at 1
     - extra reads only, since read data is used only at fixed delays after
       a real read
   * - 23, framer ``copy_pending`` without ``copy_word[7]``
     - the overlap read is already blocked, and only the framer's clock gate
       stays open
   * - 96, buffer B ``channel_open`` stuck at 1
     - clock power only, because the registers load only on real accesses
   * - 97, B3 ``enable_register`` set in reset
     - macro reads during reset, with no write
   * - 100, framer ``copy_active`` with ``!zero_overlap`` inverted
     - clock gate enable only, and the timing of ``in_ready`` is free by the
       interface
   * - 101 and 107, counter upper parts of ``control_registers``
     - they act on SATURATIONS alone, which passes 65,535 only after more than
       64 segments of clamping input (about 630,000 cycles)

The carry logic that mutants 101 and 107 break is checked on INPUT_BEATS and
DISCARDED, but not on SATURATIONS itself.

*Clamped -2.0 coefficient.* In pass 6, a correction coefficient with a part of
exactly -32,768 (-2.0), such as -32,768 + 32,767j, times a leg 0 sum of
-8,192 - 8,192j gives 32,768, which the block clamps and counts in SATURATIONS
(``doc/specification.rst``, Bounds). The reference model computes the same.
No bench case reaches this corner, because the fullscale case has
coefficients at -2.0 but no leg 0 sum at its limit. A correction table whose
parts stay within -32,767 to 32,767 never saturates.

*Estimates on typical-only views.* The memories have typical timing and power
views only. Their cells are derated 0.90 early and 1.166 late in the
constraints, so every timing figure on a path through a memory is an
estimate. The sign-off's power, the static drop that it computes from that
power, and the integration notes' power per instance and for sixteen
instances add the specification's 4 mW for each 256x128 macro and 3 mW for
the 64x256, and are estimates too.

*Narrow margins.* The worst clock pin slew at the typical corner is 38.0 ps
against 40 ps, and a trial with another placement went 0.4 ps over it
(route-9, trial 6). The grid gives the engine logic above the overlap store
the strap pitch of a macro column, and the worst drop on VDD lies there
(114.6, 71.0 um).

*Other gaps.*

* The design assertion on the read-to-write latency has run at one unit only,
  because no bench run has been made at two or three units.
* Clearing CONTROL.enable while segments still arrive can keep STATUS.idle at 0
  and the correction store locked until enable is set again. No bench run
  checks it, and ``doc/interface.rst`` gives the loading order that avoids it.
* In signoff-5 the DRC deck ran on 120 of the die's 600 windows, and 55,064
  markers in 13 rules that stock blocks break too were not judged. Design
  rules at the edge of two abutted instances were not measured.
* The equivalence proofs leave out scan mode and the chains
  (``runs/equivalence.rst``). Sign-off's equiv and rtl checks compare with
  ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out`` out.
* The GDS carries the time of its merge in its header, so its checksum in
  ``views/manifest.sha256`` holds for the build that wrote the manifest only;
  the netlist and SPEF checksums come out the same on every rebuild.
