Release 1.3
===========

Release 1.3 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. The RTL is frozen at commit bda2dcc,
as in releases 1.0 to 1.2. Release 1.3 is commit 371b1a8, with the flow and
layout of commit 3814dd3 (route-11, trial 7); the commits after it change
documents and run records only. Its layout spends fewer repair buffers and less power
than release 1.2's, and it is signed off: its whole sign-off run signoff-9
says SIGNOFF PASS with the specification's static drop of 3% per rail in the
limits, and ``make signoff`` with the release bars from a clean checkout
(signoff-10) rebuilt the same layout and says SIGNOFF PASS too. Every project
check of the target passes. It supersedes release 1.2 (commit d43425d,
``doc/release-1.2.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 371b1a8, flow and layout of commit 3814dd3
   * - RTL
     - commit bda2dcc, one butterfly unit, 10 scan chains
   * - layout
     - route-11, trial 7 (``runs/route-11.rst``); the buffers of route-10 by
       driver and cause are in ``runs/buffers-1.rst``
   * - sign-off runs
     - signoff-9, ``make signoff SIGNOFF_FLAGS=--record`` on that layout
       (``runs/signoff-9.rst``), and signoff-10, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of commit 371b1a8
       (``runs/signoff-10.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in both: 29 checks pass, and antenna, faults, frozen,
       levels and record (signoff-9) have nothing to judge
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (10.97%), idle ratio (12.61%),
       clock layers and the equivalence of the final netlist pass
       (signoff-9, signoff-10)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views``. The LEF, the Liberty models and the
       checksums of the rest are kept in ``views/`` and both sign-off runs
       found them equal to their build's. ``make views-check`` passes the LEF
       pin check and the fast model, and misses one arc of the slow model on
       the safe side (below).

Changes from release 1.2
------------------------

The RTL, the outline, the memories, the grid and the constraints are those of
release 1.2. The flow changes, each with its trial in ``runs/route-11.rst``:

* Placement and the clock tree step estimate signal wires with M5's values,
  where the router runs nets over 25 um, instead of the platform's average,
  which made those nets look 1.7 times as slow (trial 1).
* Placement repairs setup by sizing, pin swaps and threshold swaps alone, and
  the clock tree step repairs hold alone, so that setup buffers are inserted
  only on global routes (trials 2 and 3a).
* Tree cells keep all of each trunk pin 0.05 um clear of the M5 straps
  (trial 5), which closes the clock-layer check without a repeated reroute.
* After the global-route repairs, scan flops go back to x2 RVT and other
  cells outside the clock tree to RVT where every output keeps the setup
  margin and its net the slew margin (trials 6 and 7,
  ``flow/power_recovery.tcl``).
* ``make signoff`` also proves the final netlist, after the ECO, equal to the
  RTL with the equivalence checker.

No limit, derate, uncertainty, transition limit, clock-layer rule, outline,
pin side or flow margin changed.

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - figure
     - route-10
     - aim
     - route-11 (release 1.3)
   * - setup, slew and hold buffers (``scripts/buffer_report.py``)
     - 39,586
     - at most 19,800
     - 28,831 (6,002, 17,438 and 5,391), missed
   * - standard-cell power under load, TT
     - 64.24 mW
     - at most 57.8 mW
     - 59.51 mW, missed
   * - idle ratio of the standard cells
     - 12.85%
     - at most 15%
     - 12.61% (7.51 mW idle)
   * - global-route overflow, first route / handed on
     - 32 / 49
     - 0 / 0
     - 34 / 26, missed

Each missed aim stands in ``signoff/pending`` with its figure and cause.

Results
-------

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
     - +24.0 ps in ``func`` (+123.5 ps at TT, +168.9 ps at FF), +326.8 ps in
       ``shift``
     - signoff-9
   * - hold, every mode and corner
     - slack >= 0
     - +11.7 ps (FF)
     - signoff-9
   * - port registers against the mean arrival
     - 34.5 ps
     - 17.6 ps
     - signoff-9
   * - clock pin slew at TT
     - 40 ps
     - 22.0 ps
     - signoff-9
   * - signal slew
     - 70 ps
     - no pin over at any corner (worst 65.6 ps at SS)
     - signoff-9
   * - static IR drop
     - 3% per rail
     - 2.72% on VDD (19.0 mV), 2.25% on VSS (15.8 mV), judged against 3%
     - signoff-9
   * - router violations, shorts, opens, DRC
     - none beyond a stock block's rules
     - none; the deck's two further draws (seeds 1 and 2) found none either
     - signoff-9, runs/signoff-9.rst
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 (525 MS/s of input)
     - signoff-9
   * - size
     - one unit, about 66,000 synthesized cells
     - 66,057 synthesized cells; 100,025 instances in the layout (open)
     - signoff-9, route-11
   * - outline
     - die at most 57,200 um2
     - 57,147 um2
     - signoff-9
   * - SLVT share
     - at most 32% of cells
     - 10.97%
     - signoff-9
   * - clock tree latency
     - about 300 ps (plan)
     - 292.5 ps mean arrival at SS on ``core_clk``, 134.5 ps on ``hclk``
     - signoff-9
   * - clock wires above the leaf buffers
     - M5 to M7
     - on M5 to M7 beyond pin access
     - signoff-9
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.2% branches, 90.0% and 75.0%
     - signoff-9
   * - equivalence with the RTL
     - proved
     - the final netlist is proved equal to the RTL by the equivalence
       checker with ``scan_en`` at 0; sign-off's rtl check proves 12,967 of
       13,070 register next states and meets the other 103 compare points in
       64 random runs
     - signoff-9
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signoff-9, signoff-10

Power under load is 181.0 mW for one instance at the typical corner, of which
59.5 mW in the standard cells and 121.5 mW in the memories with the
specification's estimates, so it is an estimate (signoff-9). The integration
figures are in ``doc/integration.rst``.

Open items
----------

No sign-off check fails. Open, each in ``signoff/pending``:

* Repair buffers: 28,831 against 19,800. Slew buffers are the largest class
  (17,438), most on nets of up to 16 loads that span 60 um or more between the
  memory columns and the engine.
* Instances: 100,025 for 66,057 synthesized cells, against about 80,000
  planned; the repair buffers are the excess.
* Standard-cell power: 59.51 mW against 57.8 mW. The flops draw 24.76 mW and
  the clock tree 14.07 mW. Synthesis keeps every register for the RTL check and
  so infers no clock gates below the region gates.
* Global-route overflow: 34 tracks after the first route and 26 handed to
  detailed routing, single tracks in the engine band beside the s2 and s3
  column, in the row corridor and at the die's south edge below the overlap
  store. The router leaves no violation before or after the ECO.
* Timing models: ``make views-check`` misses one of the slow model's 1,096
  arcs, ``scan_out[1]`` early clock-to-output, 385.45 ps (405.73 ps x 0.95)
  against 394.59 ps of flat timing, on the safe side for hold at the top.

Known weaknesses
----------------

*Surviving mutants.* The same eight mutants survive as in releases 1.1 and 1.2
(``doc/release-1.1.rst`` gives the reasons).

*Estimates on typical-only views.* The memories have typical timing and power
views only, so every timing figure on a path through a memory, the power, and
the drop computed from that power are estimates.

*Margins.* Setup at SS is +24.0 ps, 8 ps less than in release 1.2, since the
power step gives slack beyond the global-route margin to RVT cells. The worst
signal slew is 65.6 ps against 70 ps. The drop on VDD is 2.72% against 3%.

*Fragile read-back path.* The bus read-back path from
``u_correction_store.answer_select`` to ``u_register_bridge.answer_data``
crosses the die and begins global routing 135 to 241 ps short, depending on
small changes of the clock tree, so the number of setup buffers moves by up to
2,800 between otherwise equal layouts.

*Other gaps.* The equivalence proofs leave out scan mode and the chains. Design
rules at the edge of two abutted instances were not measured. The DRC deck
ran on 120 windows in each of three draws; the run names no windows, so their
union was counted from the window clips (``runs/signoff-9.rst``). The GDS
carries the time of its merge in its header, so its checksum in
``views/manifest.sha256`` holds for the build that wrote the manifest only.
