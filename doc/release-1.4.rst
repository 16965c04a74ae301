Release 1.4
===========

Release 1.4 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. Release 1.4 is commit 79984fc,
with the RTL, flow and layout of commit 4df2dda (route-12, trial 4); the
commits after it change documents, run records and the folder names of the
RTL-to-RTL equivalence target only. Its RTL gives the
wide register groups clock gates of their own and registers the correction
store's read data by macro column, so that its standard cells draw a fifth
less power and its layout carries a fifth fewer repair buffers than release
1.3's. It is signed off: its whole sign-off run signoff-11 says SIGNOFF PASS,
and ``make signoff`` with the release bars from a clean checkout of commit
79984fc (signoff-12) rebuilt the same layout and says SIGNOFF PASS too. Every
project check of the target passes. It supersedes release 1.3 (commit
371b1a8, ``doc/release-1.3.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 79984fc, RTL, flow and layout of commit 4df2dda
   * - RTL
     - one butterfly unit, 10 scan chains, 79 clock gates; release 1.3's RTL
       (commit bda2dcc) proved equal to it outside the correction store
       (``runs/equivalence.rst``)
   * - layout
     - route-12, trial 4 (``runs/route-12.rst``); route-11's buffers by
       driving group and consumer are in ``runs/buffers-2.rst``
   * - sign-off runs
     - signoff-11, ``make signoff SIGNOFF_FLAGS=--record`` on that layout
       (``runs/signoff-11.rst``), and signoff-12, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of commit 79984fc
       (``runs/signoff-12.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in both: 29 checks pass, and antenna, faults, frozen,
       levels and record (signoff-11) have nothing to judge
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (8.78%), idle ratio (14.59%), clock
       layers and the equivalence of the final netlist pass (signoff-11,
       signoff-12)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views``. The LEF, the Liberty models and the
       checksums of the rest are kept in ``views/``, and both sign-off runs
       found them equal to their build's. ``make views-check`` passes the LEF
       pin check and every arc of both models.

Changes from release 1.3
------------------------

Each change has its trial in ``runs/route-12.rst``.

* 66 wide register groups of the crossbar, the framer, the drain and the
  buffer control (6,229 bits) have clock gates of their own, whose enable is
  the group's load condition, in place of a hold multiplexer on every bit
  (``runs/gating-1.rst``). A group inside a region takes the region's gated
  clock. The enable trees of up to 2,048 loads are gone, and the flops of a
  group are clocked only when it loads.
* The correction store registers its read words and a 32-bit answer in each
  macro column behind gates of their own, and the bridge takes the OR of the
  two answers, so the bus read-back no longer crosses the die as the
  multiplexer over 512 bits. The store's macros and its access steps take the
  free clock, and the pass sequencer's ``correction_wake`` is gone
  (``runs/readback-1.rst``). The AHB-Lite wait states are unchanged.
* Every scan chain starts and ends on the flop of its domain nearest its
  ``scan_in`` and ``scan_out`` pins (``flow/scan_stitch.tcl``), so no scan
  port hangs on a long net.
* The die follows the smaller netlist at the floorplan's 62% starting
  utilization: 287.712 x 194.400 um (55,931 um2) against 290.736 x 196.560 um.
  Every pin keeps its edge, layer and order, and the sixteen instances need
  less room (``doc/integration.rst``).
* ``make -f tools/equiv.mk equiv-rtl BASE=REV`` proves the RTL of an earlier
  revision equal to the present one unit by unit.

No limit, derate, uncertainty, transition limit, clock-layer rule, pin side or
flow margin changed.

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - figure
     - route-11
     - aim
     - route-12 (release 1.4)
   * - setup, slew and hold buffers (``scripts/buffer_report.py``)
     - 28,831
     - at most 19,800
     - 22,663 (none, 15,356 and 7,307), missed
   * - standard-cell power under load, TT
     - 59.51 mW
     - at most 57.8 mW
     - 47.02 mW, met
   * - idle ratio of the standard cells
     - 12.61%
     - at most 15%
     - 14.59% (6.86 mW idle), met
   * - global-route overflow, first route / handed on
     - 34 / 26
     - 0 / 0
     - 64 / 44, missed
   * - ``make views-check``
     - one slow arc missed
     - every arc within its bound
     - every arc within its bound, met
   * - DRC windows covered on the release layout
     - 253 of 600
     - at least 570 of 600
     - at least 374 of 580 (sign-off's draw and seeds 1 to 12), missed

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
     - +21.0 ps in ``func`` (+112.5 ps at TT, +160.8 ps at FF), +424.6 ps in
       ``shift``
     - signoff-11
   * - hold, every mode and corner
     - slack >= 0
     - +10.5 ps (FF)
     - signoff-11
   * - port registers against the mean arrival
     - 34.5 ps
     - 14.6 ps
     - signoff-11
   * - clock pin slew at TT
     - 40 ps
     - 27.6 ps
     - signoff-11
   * - signal slew
     - 70 ps
     - no pin over at any corner (worst 66.3 ps at SS)
     - signoff-11
   * - static IR drop
     - 3% per rail
     - 2.94% on VDD (20.6 mV), 2.98% on VSS (20.8 mV)
     - signoff-11
   * - router violations, shorts, opens, DRC
     - none beyond a stock block's rules
     - none; the further draws found none either
     - signoff-11, ``runs/drc-1.rst``
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 (525 MS/s of input)
     - signoff-11
   * - size
     - one unit, about 66,000 synthesized cells
     - 59,721 synthesized cells; 87,886 instances in the layout (open)
     - signoff-11, route-12
   * - outline
     - die at most 57,200 um2
     - 55,931 um2
     - signoff-11
   * - SLVT share
     - at most 32% of cells
     - 8.78%
     - signoff-11
   * - clock tree latency
     - about 300 ps (plan)
     - 332.4 ps mean arrival at SS on ``core_clk``, 94.8 ps on ``hclk``
     - signoff-11
   * - clock wires above the leaf buffers
     - M5 to M7
     - on M5 to M7 beyond pin access
     - signoff-11
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.1% branches, 90.0% and 75.0%
     - signoff-11
   * - equivalence with the RTL
     - proved
     - the final netlist is proved equal to the RTL by the equivalence
       checker with ``scan_en`` at 0; sign-off's rtl check proves 13,035 of
       13,137 register next states and meets the other 102 compare points in
       64 random runs
     - signoff-11
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF PASS
     - signoff-11, signoff-12

Power under load is 183.1 mW for one instance at the typical corner, of which
47.0 mW in the standard cells and 136.1 mW in the memories with the
specification's estimates, so it is an estimate (signoff-11). The integration
figures are in ``doc/integration.rst``.

Open items
----------

No sign-off check fails. Open, each in ``signoff/pending``:

* Repair buffers: 22,663 against 19,800. The read data registers of the
  segment memories sit behind their channel gate and a gate of their own, so
  they are clocked well after the memory that they capture from, and 1,157
  hold buffers pad the read data of memories a3, b3, s3 and s1. Taking those
  gates onto the free clock removed most of the hold buffers but cost setup
  margin, slew and overflow (trial 5, not kept). The later trials of
  ``runs/route-13.rst`` show the repairs adding setup buffers in lots of
  several thousand wherever sizing leaves a few picoseconds short, which
  route-12 escaped.
* Instances: 87,886 against about 80,000 planned; the repair buffers are the
  excess.
* DRC windows: sign-off's draw and thirteen further draws covered at least
  378 of the die's 580 windows against the aim of 570. The draws favour
  windows with many shapes, so the windows over the memories are seldom
  drawn (``runs/drc-1.rst``).
* Global-route overflow: 64 tracks after the first route and 44 handed to
  detailed routing, single tracks mostly in the pin channel of the s1 column
  by the row corridor and beside the overlap store. The router leaves no
  violation before or after the ECO. After the release, eleven trials aimed
  at it (``runs/route-13.rst``). A row corridor of 10.80 um and via stacks of
  four or two rows in the memories' grid brought it to 14 to 39 tracks after
  the first route. None was kept, since those layouts missed the drop,
  setup or slew limits or carried up to 8,780 more repair buffers.

Known weaknesses
----------------

*Margins.* The static drop lies 0.06 points (VDD) and 0.02 points (VSS) under
3%, leaving the chip's top almost nothing. Its worst lies in the engine band
above the overlap store, which the grid script takes for a macro column and
gives a column's M5 straps (two pairs over 33 um) instead of the engine's.
With the engine's straps over the whole band, a trial layout had 2.33% and
2.08% (``runs/route-13.rst``, trial 10). That change is not in this
release's flow. The idle ratio lies 0.41 points
under 15%. Setup at SS is +21.0 ps and hold +10.5 ps.

*Memory power.* The four correction memories take the free clock, and their
views charge the clock pin in every cycle, so the memories' estimate rose by
14.6 mW and the instance draws 2.1 mW more than release 1.3 in all, although
its standard cells draw 12.5 mW less.

*Findings of the reading of the changes* (``doc/design_review.rst``, R6-1 to
R6-8). A wrong group enable would pass every bench run (R6-1): the group gates
are proved equal to release 1.3's load enables, but the bench gap remains.
Three gate assertions cannot fail (R6-2). A core reset asserted at the done
cycle of a coefficient write reaches the memories and the bridge's answer by
two paths (R6-5), a case that predates this release.

*Surviving mutants.* Eight mutants survive. Survivor 7 (the west read gate of
the correction store held open) replaces release 1.3's survivor on
``macro_enable``. A mutant holding a pin-channel data gate's test enable at 1
shows only in scan mode and was set aside by sign-off's draw (R6-8).

*Estimates on typical-only views.* The memories have typical timing and power
views only, so every timing figure on a path through a memory, the power, and
the drop computed from that power are estimates.

*Other gaps.* The equivalence proofs leave out scan mode and the chains, and
the proof against release 1.3's RTL leaves out the correction store. Design
rules at the edge of two abutted instances were not measured. The runs name
no DRC windows, so their union was counted from the window clips
(``scripts/drc_windows.py``, ``runs/drc-1.rst``). The GDS carries the time of
its merge in its header, so its checksum in ``views/manifest.sha256`` holds
for the build that wrote the manifest only.
