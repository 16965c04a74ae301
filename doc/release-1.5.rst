Release 1.5
===========

Release 1.5 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. Release 1.5 is commit 71bca04,
with the RTL of commit 4df2dda (release 1.4's) and the flow and layout of
commit 4b50608 (route-14); the commits after it change documents and run
records only. It changes the floorplan, the power grid and the
early timing repairs, so that the static drop has half a point of room under
its 3% limit where release 1.4 had 0.02 points. It is signed off: its whole
sign-off run signoff-13 says SIGNOFF PASS, and ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
71bca04 (signoff-14) rebuilt the same layout and says SIGNOFF PASS with the
release bars. Every
project check of the target passes. It supersedes release 1.4 (commit
79984fc, ``doc/release-1.4.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 71bca04, RTL of commit 4df2dda, flow and layout of commit
       4b50608
   * - RTL
     - release 1.4's, unchanged: one butterfly unit, 10 scan chains, 79
       clock gates
   * - layout
     - route-14 (``runs/route-14.rst``), from the trials of
       ``runs/route-13.rst``
   * - sign-off runs
     - signoff-13, ``make signoff SIGNOFF_FLAGS=--record`` on that layout
       (``runs/signoff-13.rst``), and signoff-14, ``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout of commit 71bca04
       (``runs/signoff-14.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in signoff-13: 29 checks pass, and antenna, faults,
       frozen, levels and record have nothing to judge; and in signoff-14 with the release bars, the record check finding all 23 recorded figures again
   * - project checks on the release layout
     - scan shift, four-state, SLVT share (10.36%), idle ratio (14.58%),
       clock layers and the equivalence of the final netlist pass
       (signoff-13)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views``. The LEF, the Liberty models and the
       checksums of the rest are kept in ``views/``, and signoff-13 found
       them equal to its build's. ``make views-check`` passes the LEF pin
       check and every arc of both models.

Changes from release 1.4
------------------------

Each change has its trial in ``runs/route-13.rst``.

* The grid script no longer takes the overlap store, which stands over a
  quarter of the core's height, for a macro column. The engine band above it
  had a column's two pairs of M5 straps over 33 um and a pin channel's one,
  and release 1.4's worst drop lay there. It now has the engine's straps
  across the whole band (seven pairs about 10 um apart).
* The memories' via stacks from M5 to M8 take four rows of cuts instead of
  eight, so that M6, the only east-west layer over the memories, keeps more
  of its tracks at the strap rows.
* The row corridor between the macro rows is 10.80 um instead of 8.64 um,
  and the north band 11.04 um instead of 13.20 um.
* On the west and east edges, each handshake's valid pin follows its ready
  pin: ``in_valid`` moved from y = 177.948 to 155.676 um and ``out_valid``
  from 178.044 to 150.396 um, and the sample rows reach 2.16 um further
  north (``doc/integration.rst``). Every pin keeps its edge and layer.
* The repairs after placement and in the clock tree step take out again any
  setup buffer that they add, since both are meant to add none and the
  repair buffered in lots of several thousand regardless. In route-14 they
  added none.

No limit, derate, uncertainty, transition limit, clock-layer rule, pin side,
die outline or flow margin changed.

Results
-------

The targets are the rows of the README's table.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - figure
     - route-12 (release 1.4)
     - route-14 (release 1.5)
     - run
   * - setup, func at SS / TT / FF
     - +21.0 / +112.5 / +160.8 ps
     - +34.1 / +124.0 / +167.5 ps
     - signoff-13
   * - hold, worst corner
     - +10.5 ps
     - +4.0 ps
     - signoff-13
   * - static drop, VDD / VSS
     - 2.94% / 2.98%
     - 2.47% / 2.03%
     - signoff-13
   * - port registers against the mean
     - 14.6 ps
     - 21.6 ps
     - signoff-13
   * - clock pin slew at TT
     - 27.6 ps
     - 25.1 ps
     - signoff-13
   * - standard cells under load / idle
     - 47.02 / 6.86 mW (14.59%)
     - 46.55 / 6.79 mW (14.58%)
     - signoff-13
   * - repair buffers (setup, slew, hold)
     - 22,663 (0, 15,356, 7,307)
     - 23,435 (1,429, 14,751, 7,255)
     - route-14
   * - instances
     - 87,886
     - 88,668
     - route-14
   * - global-route overflow, first route / handed on
     - 64 / 44
     - 35 / 61
     - route-14
   * - SLVT share
     - 8.78%
     - 10.36%
     - signoff-13

Power under load is 182.7 mW for one instance at the typical corner, of which
the memories' estimate is 136.1 mW, so sixteen instances draw about 2.92 W
(``doc/integration.rst``).

Open items
----------

No sign-off check fails. Open, each in ``signoff/pending``:

* Repair buffers: 23,435 against 19,800. The read data registers sit two
  gates deep, so the memories' read data take hold buffers. The trials of
  ``runs/route-13.rst`` show the repairs adding setup buffers in lots of
  several thousand wherever sizing leaves a few picoseconds short, before
  each lot on the correction macros' inputs, which reach the die's edges
  from the engine through logic alone. Route-14 escaped them.
* Instances: 88,668 against about 80,000 planned; the repair buffers are the
  excess.
* Global-route overflow: 35 tracks after the first route and 61 handed to
  detailed routing, single tracks at the south end of the s3 column's west
  side and in the a3 pin channel by the corridor. The router leaves no
  violation before or after the ECO.
* DRC windows: sign-off's own draw and four further draws covered 292 of the
  die's 580 windows on the release layout, 55 of sign-off's 116 over a bank
  macro. The draws favour windows
  with many shapes, so the aim of 570 is out of reach by draws
  (``runs/drc-1.rst``, where fourteen draws on release 1.4's layout covered
  at least 378).

Known weaknesses
----------------

*Margins.* Hold at the fast corner is +4.0 ps, on the sample inputs
``in_tag`` and ``in_data`` to their port registers, which the clock tree's
latency at those registers sets. The idle ratio lies 0.42 points under 15%.

*Estimates on typical-only views.* The memories have typical timing and power
views only, so every timing figure on a path through a memory, the power, and
the drop computed from that power are estimates.

*Carried from release 1.4.* The correction memories on the free clock, the
findings R6-1, R6-2 and R6-5 of ``doc/design_review.rst``, eight surviving
mutants, and the gaps of the equivalence proofs (scan mode and the chains;
the proof against release 1.3's RTL leaves out the correction store), as
``doc/release-1.4.rst`` gives them. The RTL is unchanged, so the bench,
coverage and mutant figures are release 1.4's, run again in signoff-13.
