Release 1.7
===========

Release 1.7 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. It is the layout of release 1.6,
route-15, with spare cells added to its fill without moving a cell, and with
the fix of design review finding R7-1 made on two of them in metal and vias
alone. The frozen RTL, testbench and scripts of release 1.6 stay as they are,
and the ECO's RTL and testbench changes are patches in ``eco/``
(``doc/eco.rst``). Its scripts, patches and configurations are those of commit 1d75adb, which
signoff-20 signed off from a clean checkout; the commits after it add
documents and run records only. It supersedes release 1.6
(commit 778da3b, ``doc/release-1.6.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit 1d75adb, signed off by signoff-20, on the RTL and flow of
       release 1.6 with the patches ``eco/rtl.patch`` and ``eco/tb.patch`` and the ECO scripts of
       ``eco/``
   * - RTL
     - release 1.6's with ``eco/rtl.patch``: a write to CONTROL or STATUS
       takes effect at the edge at which the bridge takes its answer, and
       only while the reset copy is high
   * - layout
     - route-15, with 110 spare islands (spare base), and the fix on two
       spares (``runs/eco-1.rst``)
   * - sign-off runs
     - signoff-19, ``make signoff-spares SIGNOFF_FLAGS=--record`` on the spare
       base (``runs/signoff-19.rst``), and signoff-20, ``make signoff
       SIGNOFF_FLAGS=--record`` from a clean checkout, which rebuilt route-15,
       the spare base and the fix (``runs/signoff-20.rst``)
   * - sign-off verdict
     - SIGNOFF PASS in both, with the locked limits and each configuration's
       ``[frozen]`` table
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC of the fix, built by ``make fix``; the LEF, the models and the
       checksums of the rest are kept in ``views/r7_1/``

Changes
-------

*R7-1.* A core reset pulse shorter than the 16-cycle minimum during a control
register write could give ERROR with the write done, because the control
registers took the write one cycle before the bridge sampled the reset copy
for its answer. ``eco/rtl.patch`` makes the write strobe
``response & access_rst_n`` in place of ``reg_request``, so the write and the
answer take the copy at one edge. ``eco/tb.patch`` adds 600 writes with short
pulses to ``test=bridge_resets``; they fail on release 1.6's RTL and pass on
the patched one (``runs/function-3.rst``).

*Spares.* 110 islands of 17 cells, 1,870 cells and 1.76% of the
standard-cell area, stand in filler sites of route-15, with inputs tied,
outputs open and ``dont_touch``. Sign-off's frozen check found no cell of
route-15 moved or removed and the 220 tie nets the only nets rerouted.

*The fix.* ``eco/r7_1.tcl`` moves the two pins at which ``reg_request``
enters the write decode to a spare NOR2 and OR2 of the island beside the
control registers. The step changed seven nets and the frozen check found
seven rerouted, no cell added, moved or removed, and the base layers
unchanged.

*R6-1.* ``test=blocks`` restarts a block after odd beat counts and fails on a
framer without the term that the finding names.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - figure
     - target
     - result
     - run
   * - R7-1 check in the patched bench
     - passes on the patched RTL and the final netlist
     - fails on release 1.6's RTL, passes on the patched RTL and on the final
       netlist from four start states
     - function-3, signoff-20
   * - cells of route-15 moved or removed by the spare step
     - 0
     - 0 and 0, with 1,870 spares added
     - signoff-19
   * - base layers changed by the fix
     - none
     - none
     - signoff-20
   * - nets rerouted by each step
     - only those that the step changed
     - 220 tie nets; the fix's 7 nets
     - signoff-19, signoff-20
   * - spare cells
     - 1 to 2% of the standard-cell area, no cell more than about 20 um
       from an island
     - 1.76%; 609 cells in one full pin channel up to 27.57 um away (open)
     - eco-1
   * - setup at SS / hold
     - at least 0 / at least 0
     - +2.4 ps / +11.8 ps
     - signoff-20
   * - repair buffers
     - 32,842, the patch's drive from spares
     - 32,842; the patch needed no drive
     - eco-1
   * - idle ratio, spares' leakage in
     - at most 15%
     - 13.87% (6.43 mW idle against 46.35 mW under load; estimates)
     - signoff-20
   * - mutant survivors
     - fewer than 8
     - 8, each with its reason (open)
     - function-3

Open
----

Everything that release 1.6 passes passes on the final layout: SIGNOFF PASS
with the locked limits, the scan shift, four-state, SLVT, idle-ratio and
clock-layer checks, the equivalence of the final netlist (with the patched
RTL), the views rebuilt equal, the bench, coverage and mutant bars, and
``make test`` from an empty folder in 31 minutes. No limit, derate,
uncertainty, transition limit, clock-layer rule, outline, pin side or flow
margin was eased. The LEF's pins are unchanged, and its obstructions follow
the new wiring (``doc/integration.rst``).

Open, each in ``signoff/pending``. The spares do not reach the full pin
channel between ``u_buffer_s3`` and ``u_buffer_a3`` below y = 25 um, which
route-15 leaves without a filler site (``spare_reach``). The eight mutants of
release 1.6 still survive (``mutant_survivors``): six change no port in the
twelve runs, and the carries of SATURATIONS and SEGMENTS need 65,536 events,
about 65,537 segments for SATURATIONS by the reference model. Route-15's own
open items stand as in release 1.6: repair buffers, instances, global-route
overflow and the DRC windows that the sign-off's draws cover. The spare flops
have not been used in a patch, so a register added by a metal-only change is
untried. No gate-level run with delays was made of the fix, and reads and
CORRECTION writes under short resets are not swept. The memories' power and
drop rest on typical-only views.
