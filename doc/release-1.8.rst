Release 1.8
===========

Release 1.8 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. Its layout is release 1.7's,
route-15 with spare cells and the fix of design review finding R7-1 made on
two of them in metal and vias alone, after a clock trunk step that routes
again each clock trunk net that the corrected clock-layer check lists below
M5; the check listed none. Its constraints time ``scan_en`` in the shift
mode, and its models carry ``scan_en``'s setup arcs. Its scripts, patches and
configurations are those of commit 90749a0, which signoff-22 signed off from
a clean checkout; the commits after it add documents and run records only. It
supersedes release 1.7 (commit 1d75adb, ``doc/release-1.7.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 90749a0, signed off by signoff-22, on the RTL and flow of
       release 1.6 with the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
       the ECO scripts of ``eco/`` and the constraints of release 1.8
   * - RTL
     - release 1.7's (release 1.6's with ``eco/rtl.patch``)
   * - layout
     - route-15 with 110 spare islands, the fix on two spares, and the trunk
       step, which routed no net (``runs/eco-1.rst``, ``runs/trunk-1.rst``)
   * - sign-off run
     - signoff-22, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
       checkout, which rebuilt route-15, the spare base, the fix and the
       trunk step (``runs/signoff-22.rst``)
   * - sign-off verdict
     - SIGNOFF PASS with the locked limits and the release's ``[frozen]``
       table against the spare base
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC of the release, built by ``make trunk``; the LEF, the models and
       the checksums of the rest are kept in ``views/trunk/``

Changes
-------

*Clock-layer check.* ``scripts/clock_layers.py`` counted a clock gate's clock
pin as a sink, so a net that fed a clock gate, or drove buffers and a
register, was a leaf net and was never held to M5 to M7. A net is now a trunk
net when any sink is a buffer, an inverter or a clock gate's clock pin, as the
flow routes it. The written bad input of a clock gate fed over 140 um of M3
passed the old check and fails the new one. On the released layout the check
finds 619 trunk nets where the old rule saw 549, and none with wire below M5
beyond pin access. The flow's ECO stage uses the same rule and lists the same
nets in each round on route-15, which rebuilds bit for bit.

*Trunk step.* ``make trunk`` runs the check on the fix's layout and routes
again each net that it lists with every other wire held, on the trunk's
layer range and length bounds (``doc/eco.rst``). It listed none, so the
released layout's DEF is the fix's.

*scan_en.* The shift mode held ``scan_en`` at 1 and the function mode at 0,
so no signed-off mode timed it. The shift mode now leaves it free, with
1,500 ps outside against both clocks, and times the shift and capture cycles
and its paths to the scan enables of 13,132 flops and the test enables of 79
clock gates at 5 ns. ``test_mode`` is held in every signed-off mode and has no
budget. The models carry ``scan_en``'s setup arcs, which the layout mode's
exception had left out.

*Documents.* The interface and the specification now give when the counters
count, how soon STATUS.idle falls and rises around a segment, how soon a
transform starts and samples CONTROL.bypass, which ``hclk`` cycle after a core
reset is the k-th, the most wait states of an AHB-Lite transfer (11 at the
nominal clocks), and the segment time that the design takes.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - figure
     - target
     - result
     - run
   * - clock-layer check on a clock gate fed on M3
     - fails
     - fails; release 1.7's check passed it
     - trunk-1
   * - clock trunk nets on the released layout
     - every wire on M5 to M7 beyond pin access, after routing again every
       listed net
     - 619 trunk nets, none listed; passes
     - trunk-1, signoff-22
   * - ``scan_en`` timed at the shift period
     - met in a signed-off mode
     - +1,229.9 ps at SS in ``shift``
     - signoff-22
   * - setup arcs of ``scan_en`` in both models
     - present
     - up to 1,932 ps and 888 ps against ``core_clk``, 1,355 ps and 645 ps
       against ``hclk`` (slow, fast)
     - trunk-1
   * - base layers changed, nets rerouted
     - none; the steps' nets only
     - none; the fix's 7 nets
     - signoff-22
   * - setup at SS / hold
     - at least 0 / at least 0
     - +2.4 ps / +11.8 ps
     - signoff-22

Open
----

Everything that release 1.7 passes passes on the released layout: SIGNOFF
PASS with the locked limits, the scan shift, four-state, SLVT, idle-ratio and
clock-layer checks, the equivalence of the final netlist with the patched
RTL, the views rebuilt equal, the bench, coverage and mutant bars, and ``make
test`` from an empty folder. No limit, derate, uncertainty, transition limit,
clock-layer rule, outline, pin side or flow margin was eased.

Open, each in ``signoff/pending``: the spares' reach (``spare_reach``), the
eight surviving mutants (``mutant_survivors``), and route-15's repair
buffers, instances, global-route overflow and DRC windows, as in release 1.7.
The trunk step's routing was not used on the release; in a probe it left one
of two rerouted trunk nets with 14.49 um below M5 where held wires crowd its
pins, which the step's check fails (``runs/trunk-1.rst``). ``make
views-check`` was not run on the ECO layouts, so the new setup arcs are not
compared with flat timing. The spare base's and the fix's views of release
1.7 rebuild with other SPEF sums and a few other M3 shapes on this build
host. The memories' power and drop rest on typical-only views.
