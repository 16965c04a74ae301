Release 1.9
===========

Release 1.9 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. Its layout is route-16, which is
route-15 up to the flow's ECO stage, where a new clock-path slew repair sizes
the clock tree's own buffers, with release 1.8's spare islands, fix of design
review finding R7-1 and clock trunk step made again on it. Every clock pin,
not only the registers', now lies under the constraints' 40 ps clock-path
limit. Its scripts, patches and configurations are those of commit e3097be,
which signoff-23 signed off from a clean checkout; the commits after it add
documents, run records and the reworded head comment of
``flow/clock_slew_repair.tcl`` only. It supersedes release 1.8 (commit 90749a0,
``doc/release-1.8.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit e3097be, signed off by signoff-23, on the RTL of release 1.6
       with the patches ``eco/rtl.patch`` and ``eco/tb.patch``
   * - RTL
     - release 1.8's, unchanged
   * - layout
     - route-16 with 110 spare islands, the fix on two spares, and the trunk
       step, which routed no net (``runs/route-16.rst``)
   * - sign-off run
     - signoff-23, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
       checkout (``runs/signoff-23.rst``)
   * - sign-off verdict
     - SIGNOFF PASS with the locked limits and the release's ``[frozen]``
       table against route-16's spare base; every project check passes, the
       clock-slew check among them
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC of the release, built by ``make trunk``; the LEF, the models and
       the checksums of the rest are kept in ``views/trunk/``; the LEF pins
       equal release 1.8's

Changes
-------

*Clock-path slew.* The constraints hold every clock pin to 40 ps
(``set_max_transition -clock_path``), but the tree builder aims only at the
registers' clock pins and the ECO's slew repair leaves clock nets alone. On
release 1.8's layout 13 clock pins lay over 40 ps at SS on sign-off's
extraction, worst ``clkbuf_memory_15/A`` at 42.51 ps and
``clkbuf_leaf_2__015457_/A`` at 42.13 ps: the inputs of eight leaf buffers
behind one clock gate's BUFx6f, of two memory clock buffers, of a clock gate
and of two fanout buffers (reported by a newer sign-off as
``channelizer-trunk:electrical:slew/func/SS`` and ``.../shift/SS``). Sign-off 1.6d's
electrical check reads only the design and data-path limits and passed them.
The flow's ECO stage now sizes the drivers of such nets up, or a load buffer
one size down, aiming every clock pin at 36 ps on its own extraction and
naming those where no larger driver or smaller load buffer fits
(``flow/clock_slew_repair.tcl``), and the clock-layer
repair that follows moves a stuck net's cell by a few sites. A new project
check, ``scripts/clock_slew_check.py``, times every one of the 14,871 clock
pins in OpenSTA on sign-off's own extraction at SS and FF in both modes
against the constraints' limit; ``make signoff`` runs it, and it fails on
release 1.8's layout and on its two written bad inputs.

*Saturation test.* No case of the bench saturated, so a fault that held the
saturation events at 0 (``rtl/pass_sequencer.sv``, the reset condition of
``saturation_events`` inverted) passed every test. A new case,
``tests/cases/saturate`` (a constant input at -32768 - 32768j with the
coefficient -2.0 - 2.0j on bin 0, two saturations in three segments), runs
with the bench's own case run on the RTL and on the patched RTL, and ``make
test`` runs it once more on that fault, where it must fail on SATURATIONS
reading 0. The locked run list is unchanged, so the sign-off's mutant draw
does not use the case.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 32 16

   * - figure
     - target
     - result
     - run
   * - clock pins over the clock-path limit, SS and FF, both modes
     - none over 40 ps
     - none of 14,871; worst 38.26 ps at SS, 32.50 ps at FF
       (``clkbuf_memory_15/A``); release 1.8: 13 over at SS, worst 42.51 ps
     - signoff-23, route-16
   * - clock-slew check on its bad inputs
     - fails
     - fails on a register clocked through 60 fF (457 ps) and on
       constraints without the limit
     - make test
   * - saturating case on the RTL, on the patched RTL, on the fault
     - passes, passes, fails
     - as targeted; the fault reads SATURATIONS 0 for 2
     - make test
   * - base layers changed, nets rerouted
     - none; the steps' nets only
     - none; the fix's 7 nets
     - signoff-23
   * - setup at SS / hold
     - at least 0 / at least 0
     - +1.2 ps / +10.2 ps (release 1.8: +2.4 / +11.8 ps)
     - signoff-23

Open
----

Everything that release 1.8 passes passes on the released layout: SIGNOFF
PASS with the locked limits, the scan shift, four-state, SLVT, idle-ratio and
clock-layer checks, the new clock-slew check, the equivalence of the final
netlist with the patched RTL, the views rebuilt equal, the bench, coverage and
mutant bars, and ``make test`` from an empty folder (13 passed). No limit,
derate, uncertainty, transition limit, clock-layer rule, outline, pin side or
flow margin was eased.

Open, each in ``signoff/pending``: the spares' reach (``spare_reach``), the
eight surviving mutants of sign-off's draw (``mutant_survivors``), and the
repair buffers, instances, global-route overflow and DRC windows of route-15's
stages before the ECO, which route-16 keeps. Setup at SS lost 1.2 ps to the
resized tree buffers and is +1.2 ps. Sign-off 1.6d does not judge the
constraints' clock-path limit; the project's check stands in at SS and FF and
was not run at TT. Two clock nets stay over the repair's 36 ps aim on the
flow's extraction but under the limit (``runs/route-16.rst``), and on
sign-off's extraction pins up to 38.26 ps remain. The trunk step's routing was not used on
the release. ``make views-check`` was not run on route-16 or the ECO layouts.
Release 1.7's spare base and fix configurations and views are route-15's and
were not run on route-16. The memories' power and drop rest on typical-only
views.
