Release 1.6
===========

Release 1.6 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. Release 1.6 is commit 778da3b,
with the RTL of commit c281a39 and the flow and layout of commit 14bec67
(route-15). It closes finding R6-5 of ``doc/design_review.rst``: a core reset
asserted near the done cycle of a CORRECTION write could give OKAY without
the write, or ERROR with it. It is signed off: its whole sign-off run
signoff-17 says SIGNOFF PASS, and ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 778da3b (signoff-18) rebuilt the same
layout and says SIGNOFF PASS with the release bars. Every project check of
the target passes. It supersedes release 1.5 (commit 71bca04,
``doc/release-1.5.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 778da3b, RTL of commit c281a39, flow and layout of commit
       14bec67
   * - RTL
     - release 1.5's with the access reset copy: one butterfly unit, 10 scan
       chains, 79 clock gates
   * - layout
     - route-15 (``runs/route-15.rst``)
   * - sign-off runs
     - signoff-17, ``make signoff SIGNOFF_FLAGS=--record`` on that layout
       (``runs/signoff-17.rst``), and signoff-18, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of commit 778da3b
       (``runs/signoff-18.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in signoff-17: 29 checks pass, and antenna, faults,
       frozen, levels and record have nothing to judge; and in signoff-18
       with the release bars
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (9.35%), idle ratio (13.87%),
       clock layers and the equivalence of the final netlist pass
       (signoff-17)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views``. The LEF, the Liberty models and the
       checksums of the rest are kept in ``views/``, and signoff-17 found
       them equal to its build's. ``make views-check`` passes the LEF pin
       check and every arc of both models.

Changes from release 1.5
------------------------

* The correction store and the core half of the register bridge take their
  reset from ``u_access_reset``, two flops without a clear behind the core
  reset synchronizer (commit c281a39). A CORRECTION write's memory enable and
  the bridge's answer take the reset from that one flop at one edge, so an
  OKAY comes with the write and an ERROR without it. The bridge's fabric
  side and the control registers keep the synchronized reset, so the
  response times after a core reset are unchanged (``doc/interface.rst``).
  The copy asserts two or three cycles after the pin and releases two cycles
  after the core.
* The floorplan's check of the clock gates' test enables follows buffers
  back to ``scan_en``, since the floorplan's timing repair can buffer it.
* The repairs after placement and in the clock tree step also take out the
  inverter trees that only repeat a net, as they take out setup buffers
  (``flow/setup_repeaters.tcl``).
* The ECO counts and repairs slew on the nets below ``test_mode`` with its
  case analysis lifted, and its clock layer repair moves the load of a trunk
  net that keeps a low hop next to its driver and runs up to six rounds.

No limit, derate, uncertainty, transition limit, clock-layer rule, pin side,
die outline or flow margin changed. The die is the same, 287.712 um by
194.400 um.

Results
-------

The targets are the rows of the README's table.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - figure
     - route-14 (release 1.5)
     - route-15 (release 1.6)
     - run
   * - setup, func at SS / TT / FF
     - +34.1 / +124.0 / +167.5 ps
     - +1.7 / +99.2 / +151.5 ps
     - signoff-17
   * - hold, worst corner
     - +4.0 ps
     - +11.8 ps
     - signoff-17
   * - static drop, VDD / VSS
     - 2.47% / 2.03%
     - 2.00% / 2.07%
     - signoff-17
   * - port registers against the mean
     - 21.6 ps
     - 28.8 ps
     - signoff-17
   * - clock pin slew at TT
     - 25.1 ps
     - 25.8 ps
     - signoff-17
   * - standard cells under load / idle
     - 46.55 / 6.79 mW (14.58%)
     - 46.34 / 6.43 mW (13.87%)
     - signoff-17
   * - repair buffers (setup, slew, hold)
     - 23,435 (1,429, 14,751, 7,255)
     - 32,842 (6,853, 17,475, 8,514)
     - route-15
   * - instances
     - 88,668
     - 97,801
     - route-15
   * - global-route overflow, first route / handed on
     - 35 / 61
     - 25 / 53
     - route-15
   * - SLVT share
     - 10.36%
     - 9.35%
     - signoff-17

Power under load is 182.5 mW for one instance at the typical corner, of
which the memories' estimate is 136.1 mW, so sixteen instances draw
about 2.92 W (``doc/integration.rst``).

Open items
----------

No sign-off check fails. Open, each in ``signoff/pending``:

* Repair buffers: 32,842 against 19,800, and 9,407 more than release 1.5.
  The netlist differs from release 1.5's by two flops, and the repair after
  placement met it with a lot of 8,308 repeaters for 14 endpoints a few
  picoseconds short of its aim, where it had added none on release 1.5's;
  global routing's repair added a second lot of 5,160. Four ways to keep the
  first repair to sizing failed (``runs/route-15.rst``). Both lots started
  at the correction macros' inputs, which reach the die's edges through
  logic alone.
* Instances: 97,801 against about 80,000 planned; the repair buffers are
  the excess.
* Global-route overflow: 25 tracks after the first route and 53 handed to
  detailed routing, single tracks. The router leaves no violation before or
  after the ECO.
* DRC windows: sign-off's own draw and two further draws (seeds 1 and 2) covered 234 of the die's 580 windows on the release layout (release 1.5's layout had 292 in five draws). The draws favour windows with many shapes, so
  the aim of 570 is out of reach by draws (``runs/drc-1.rst``).

Known weaknesses
----------------

*Margins.* Setup at SS is +1.7 ps, on the sample inputs to their port
registers, which the clock tree's latency at those registers and their hold
buffers set. Route-14 had +34.1 ps.

*A core reset pulse under the minimum.* With a core reset shorter than the
16 cycles that ``doc/interface.rst`` requires, a control register write can
get ERROR and still take effect (R7-1 in ``doc/design_review.rst``); before
this release the same case gave ERROR without the write.

*Estimates on typical-only views.* The memories have typical timing and power
views only, so every timing figure on a path through a memory, the power, and
the drop computed from that power are estimates.

*Carried from release 1.5.* The correction memories on the free clock, the
findings R6-1 and R6-2 of ``doc/design_review.rst``, eight surviving
mutants, and the gaps of the equivalence proofs (scan mode and the chains;
the proof against release 1.3's RTL leaves out the correction store), as
``doc/release-1.4.rst`` gives them. A gate-level run with delays across the
done cycle of a CORRECTION write, which R6-5 names as its covering run, was
not made.
