Release 1.2
===========

Release 1.2 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. The RTL is frozen at commit bda2dcc,
as in releases 1.0 and 1.1. Release 1.2 is commit d43425d, with the flow and
layout of commit 3512380 (route-10, trial 3), and it is signed off: its whole
sign-off run signoff-7 says SIGNOFF PASS, and ``make signoff`` with the release
bars from a clean checkout (signoff-8) rebuilt the same layout, says SIGNOFF
PASS too, and every project check of the target passes. It supersedes release
1.1 (``doc/release-1.1.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit d43425d, flow and layout of commit 3512380
   * - RTL
     - commit bda2dcc, one butterfly unit, 10 scan chains
   * - layout
     - route-10, trial 3 (``runs/route-10.rst``)
   * - sign-off runs
     - signoff-7, the whole run with ``--record`` on that layout
       (``runs/signoff-7.rst``), and signoff-8, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of commit 3a12d8e
       (``runs/signoff-8.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in both: 29 checks pass, and antenna, faults, frozen,
       levels and record (signoff-7) have nothing to judge
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (24.92%), idle ratio (12.85%) and
       clock layers pass (signoff-8)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views`` from the release commit. The LEF, the
       Liberty models and the checksums of the rest are kept in ``views/``.
       Both sign-off runs found the kept LEF and models equal to their
       build's, and ``make views-check`` passes (models within 2 ps or 2% of
       flat timing at both corners, pins on their edges and layers).

Changes from release 1.1
------------------------

The RTL, the outline, the memories, the grid and the constraints are those of
release 1.1. Four changes to the flow close two of the items that release 1.1
left open and cut the global-route overflow (``runs/route-10.rst``):

* The timing models are written with the inputs of a gate that one signal
  drives timed one by one, as sign-off times them. Before, such a gate on a
  sample input path came out 15 ps faster on the early side, and the models'
  hold arcs at the sample ports lay up to 16.9 ps above flat timing.
* Global routing holds a tenth of M6 in reserve instead of a quarter, since
  M6, the only east-west layer over the memories, has no pins there. The
  overflow after the first route fell from 2,136 to 32 tracks.
* Before timing repair, each clock tree cell whose trunk pin lies under an M5
  strap is moved off it by whole sites (65 cells, 1.0 um at most).
* After its repair, the ECO routes again each clock trunk net that the
  clock-layer check lists (one net in route-10).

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
     - +32.1 ps in ``func`` (+118.9 ps at TT, +167.0 ps at FF), +359.0 ps in
       ``shift``
     - signoff-7
   * - hold, every mode and corner
     - slack >= 0
     - +11.8 ps (FF)
     - signoff-7
   * - port registers against the mean arrival
     - 34.5 ps
     - 20.0 ps
     - signoff-7
   * - clock pin slew at TT
     - 40 ps
     - 38.5 ps
     - signoff-7
   * - signal slew
     - 70 ps
     - no pin over at any corner (worst 61.3 ps at SS)
     - signoff-7
   * - static IR drop
     - 3% per rail
     - 2.56% on VDD (17.9 mV), 2.40% on VSS (16.8 mV)
     - signoff-7
   * - router violations, shorts, opens, DRC
     - none beyond a stock block's rules
     - none
     - signoff-7
   * - global-route overflow
     - none
     - 32 tracks after the first route, 49 handed to detailed routing (open)
     - route-10
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 (525 MS/s of input)
     - signoff-7
   * - size
     - about 80,000 instances
     - 66,057 synthesized cells, 109,856 instances (open)
     - route-10
   * - outline
     - die at most 57,200 um2
     - 57,147 um2
     - signoff-7
   * - SLVT share
     - at most 32% of cells
     - 24.92%
     - signoff-8
   * - idle power of the standard cells
     - at most 15% of full load
     - 12.85% (8.25 mW idle against 64.24 mW under load)
     - signoff-8
   * - clock tree latency
     - about 300 ps (plan)
     - 324.5 ps mean arrival at SS on ``core_clk``, 102.4 ps on ``hclk``
     - signoff-7
   * - clock wires above the leaf buffers
     - M5 to M7
     - on M5 to M7 beyond pin access
     - signoff-8
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.2% branches, 90.0% and 75.0%
     - signoff-7
   * - equivalence with the RTL
     - proved
     - final netlist proved equal to the synthesized netlist; against the
       RTL every output, clock, reset and macro input and 12,963 of 13,070
       register next states proved, the other 107 met in 64 random runs of
       20,000 cycles (not a full proof), scan mode left out
     - signoff-7
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signoff-7, signoff-8

Power under load is 185.7 mW for one instance at the typical corner, of which
64.2 mW in the standard cells and 121.5 mW in the memories with the
specification's estimates, so it is an estimate (signoff-7). The integration
figures, among them the clocks' mean arrival, the supply current and each
chain's length, are in ``doc/integration.rst``.

Open items
----------

No sign-off check and no project check fails.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - figure and cause
     - run
   * - instances
     - 109,856 for 66,057 synthesized cells, against about 80,000 planned
       (in ``signoff/pending``). The setup and slew buffers of the placement
       repair (21,941 and 12,793) are the largest share.
     - route-10
   * - global-route overflow
     - 32 tracks after the first route and 49 handed to detailed routing,
       one track each: M6 gcells over the memories where the via stacks under
       the M8 straps leave one track, the corridor east of the s2 and s3
       column, and the die's edge below the overlap store. One more full
       global route after the repairs (40 tracks) and a reserve over the rows
       alone (4,273 tracks) were tried and not kept. The router leaves no
       violation before or after the ECO.
     - route-10
   * - equivalence with the RTL
     - The proof against the RTL leaves 107 of the 13,070 register next
       states undecided, met in 64 random runs of 20,000 cycles only. No
       pending row covers them, because the check passes.
     - signoff-7

Known weaknesses
----------------

*Surviving mutants.* The same eight mutants as in release 1.1 survive the
bench on the frozen RTL (function-2, signoff-7): 1, 8, 23, 96, 97, 100, 101
and 107. ``doc/release-1.1.rst`` gives the reason that no run within the
specification kills each of them. The carry logic that mutants 101 and 107
break is checked on INPUT_BEATS and DISCARDED, but not on SATURATIONS itself.

*Clamped -2.0 coefficient.* In pass 6, a correction coefficient with a part of
exactly -32,768 times a leg 0 sum of -8,192 - 8,192j gives 32,768, which the
block clamps and counts in SATURATIONS. No bench case reaches this corner.

*Estimates on typical-only views.* The memories have typical timing and power
views only, so every timing figure on a path through a memory, the power, and
the drop computed from that power are estimates.

*Narrow margins.* The worst clock pin slew at the typical corner is 38.5 ps
against 40 ps. The grid gives the engine logic above the overlap store the
strap pitch of a macro column, and the worst drop on VDD lies there
(114.6, 71.0 um).

*SLVT share.* The global-route repair now closes setup by threshold-voltage
swaps rather than buffers, so the share rose from 15.48% to 24.92% (limit
32%) and leakage at the typical corner from 2.49 to 2.66 mW (signoff-8).

*Clock-layer reroute.* The ECO's reroute of a trunk net repeats its route when
nothing around it has changed (route-10, trial 4: the same 0.27 um on M4
after three rounds), so a later layout can keep a jog, which the clock-layer
check then fails.

*Other gaps.*

* The design assertion on the read-to-write latency has run at one unit only.
* Clearing CONTROL.enable while segments still arrive can keep STATUS.idle at 0
  and the correction store locked until enable is set again. No bench run
  checks it, and ``doc/interface.rst`` gives the loading order that avoids it.
* In signoff-7 the DRC deck ran on 120 of the die's 600 windows, and 48,951
  markers in 14 rules that stock blocks break too were not judged. Design
  rules at the edge of two abutted instances were not measured.
* The equivalence proofs leave out scan mode and the chains
  (``runs/equivalence.rst``). Sign-off's equiv and rtl checks compare with
  ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out`` out.
* The GDS carries the time of its merge in its header, so its checksum in
  ``views/manifest.sha256`` holds for the build that wrote the manifest only;
  the netlist and SPEF checksums came out the same in signoff-8's rebuild.
