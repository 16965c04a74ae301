Release 1.0
===========

Release 1.0 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. The RTL is frozen at commit bda2dcc.
Release 1.0 is commit e49e9ea, with the flow and layout of commit cc43355
(route-8, trial 6), and its whole sign-off run is signoff-3. Figures of the
project's own checks come from the same layout.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - commit e49e9ea, layout of commit cc43355
   * - RTL
     - commit bda2dcc, one butterfly unit, 10 scan chains
   * - layout
     - route-8, trial 6 (``runs/route-8.rst``)
   * - sign-off run
     - signoff-3, the whole run with ``--record`` on that layout
   * - sign-off verdict
     - SIGNOFF OPEN: 27 checks pass, clocks and electrical fail only on items
       of ``signoff/pending``, and antenna, faults, frozen, levels and record
       have nothing to judge
   * - sign-off configuration
     - ``signoff/channelizer.toml`` with the locked
       ``signoff/channelizer.limits.toml``; signoff-3 without the release
       bars, and signoff-4 (``make signoff SIGNOFF_FLAGS=--release`` from a
       clean checkout of commit 269807e) with them, which says SIGNOFF FAIL
       on the same two items, since the release bars take no pending row, and
       whose record check finds every figure within 2% of signoff-3's
   * - project checks on the release layout
     - scan shift passes, four-state passes, SLVT share passes (19.42%),
       clock layers fail (0.88 um off M5 to M7, in ``signoff/pending``), and
       the idle ratio passes (12.13%, signoff-4)
   * - hand-off views
     - GDS, LEF, Liberty for the slow and the fast corner, netlist, SPEF and
       SDC, built by ``make views`` from the release commit. The LEF, the
       Liberty models and the checksums of the rest are kept in ``views/``,
       and signoff-3 found the kept LEF and models equal to its build's.

The block is not signed off, because only SIGNOFF PASS signs it off. Every
check that fails in signoff-3 stands in ``signoff/pending`` with its figure
and cause, and the static drop misses the specification's 3% while it meets
the sign-off's 5%. The last whole run before it, signoff-2 on route-4, ended
SIGNOFF FAIL on setup, slew, static drop and two design rules of the power
grid.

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
     - +3.2 ps at SS (``in_data[39]`` to ``u_framer.port_beat[39]``),
       +102.8 ps at TT, +150.0 ps at FF
     - signoff-3
   * - hold, every mode and corner
     - slack >= 0
     - +10.3 ps (FF)
     - signoff-3
   * - port registers against the mean arrival
     - 34.5 ps
     - 35.2 ps at SS on ``core_clk``, 1 of 263 port registers over (open),
       31.9 ps at TT, 29.7 ps at FF, 0.6 ps on ``hclk``
     - signoff-3
   * - clock pin slew at TT
     - 40 ps
     - 32.0 ps
     - signoff-3
   * - signal slew
     - 70 ps
     - 11 pins over at SS, 5 at TT and at FF, worst 128.8 ps (open)
     - signoff-3
   * - static IR drop
     - 3% per rail
     - 3.28% VDD, 3.13% VSS (open against the 3%, within the sign-off's 5%)
     - signoff-3
   * - router violations, shorts, opens
     - none
     - none, and none before the ECO
     - signoff-3, route-8
   * - DRC (the flow's deck)
     - no rule beyond a stock block's
     - none beyond them, on 120 of the die's 600 windows
     - signoff-3
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 = 9,871 (525 MS/s of input)
     - signoff-3
   * - bank read to bank write
     - at most 14 cycles
     - 14 at one unit (design assertion), not measured by the sign-off
     - function-2
   * - size
     - about 80,000 instances
     - 66,057 synthesized cells, 115,357 instances in the final layout, of
       which 3,416 taps (open)
     - signoff-3, route-8
   * - outline
     - 1.5 : 1 at 62%
     - core 286.4 x 192.2 um at 61.4% starting utilization
     - route-8
   * - SLVT share
     - at most 32% of cells
     - 19.42% of 111,941 standard cells
     - route-8
   * - idle power of the standard cells
     - at most 15% of full load
     - 12.13% (7.88 mW idle against 65.02 mW under load, estimates)
     - signoff-4
   * - clock wires above the leaf buffers
     - M5 to M7
     - 0.88 um on M4 in four pieces beyond 0.2 um of their cells (open)
     - route-8
   * - scan shift through every chain
     - every chain shifts
     - 10 chains, 13,062 flops, shifted and checked on the final netlist
     - route-8
   * - control outputs after reset
     - known
     - four-state check passes on the final netlist
     - route-8
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.2% branches, 90.0% and 75.0%
     - signoff-3
   * - equivalence with the RTL
     - proved
     - final netlist proved equal to the synthesized netlist, and to the RTL
       at 41,712 of 41,815 compare points, with the other 103 left undecided
       and met in 64 random runs of 20,000 cycles (not a full proof), scan
       mode left out
     - signoff-3
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF OPEN, 27 checks pass and 2 are open (open)
     - signoff-3

Power under load is 186.5 mW for one instance at the typical corner, of which
65.0 mW in the standard cells and 121.5 mW in the memories with the
specification's 67 mW of estimate, so it is an estimate (signoff-3). The
integration figures, among them the clocks' mean arrival, the supply current
and each chain's length, are in ``doc/integration.rst``.

Open items
----------

The first four items stand in ``signoff/pending`` with their figure and cause.
The sign-off run failed no check outside them.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - figure and cause
     - run
   * - signal slew
     - 11 pins over 70 ps at SS (5 at TT and FF), worst 128.8 ps. They are
       short nets that the router led round the crowded row corridor and the
       columns of buffers s, and the clock branch net
       ``clknet_2_0_0__015370_`` of 214 um. The ECO's slew repair met 60 of
       the flow's 92 misses, and repairs that buffer the rest cost 80 ps of
       setup.
     - signoff-3, route-8
   * - port register skew
     - ``u_framer.segment_tag[3]`` is clocked 35.2 ps after the mean arrival
       at SS (bound 34.5 ps). The sample port's registers stand 140 um west
       of the tree's root, at the end of its longest branch.
     - signoff-3, route-8
   * - instances
     - 115,357 for 66,057 synthesized cells, against about 80,000 planned.
       The setup and slew buffers of the placement repair (22,312 and 15,074)
       are the largest share.
     - route-8
   * - clock wires off M5 to M7
     - 0.88 um of clock trunk wire on M4 in four pieces, each where the
       router steps one jog beyond the 0.2 um that the check allows for pin
       access at a buffer.
     - route-8
   * - static drop against the specification
     - 3.28% on VDD (23.0 mV) and 3.13% on VSS (21.9 mV) in the engine band
       north of the overlap store, over the specification's 3%. The
       sign-off's bar of 5% passes, so no pending row covers it.
     - signoff-3
   * - equivalence with the RTL
     - The proof against the RTL leaves 103 of 41,815 compare points
       undecided, the next states of 103 product and correction registers in
       the three twiddle generators of the butterfly unit. They are met in 64 random runs of
       20,000 cycles only, and no pending row covers them, because the check
       passes.
     - signoff-3

Known weaknesses
----------------

*Surviving mutants.* Eight mutants of the draw survive the bench on the frozen
RTL (function-2), and signoff-3 reports the same eight. No run within the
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

*Other gaps.*

* The design assertion on the read-to-write latency has run at one unit only,
  because no bench run has been made at two or three units.
* Clearing CONTROL.enable while segments still arrive can keep STATUS.idle at 0
  and the correction store locked until enable is set again. No bench run
  checks it, and ``doc/interface.rst`` gives the loading order that avoids it.
* In signoff-3 the DRC deck ran on 120 of the die's 600 windows, and 60,837
  markers in 13 rules that stock blocks break too were not judged.
* The equivalence proofs leave out scan mode and the chains
  (``runs/equivalence.rst``). Sign-off's equiv and rtl checks compare with
  ``scan_en`` and ``test_mode`` at 0 and leave ``scan_out`` out.
* The GDS carries the time of its merge in its header, so its checksum in
  ``views/manifest.sha256`` holds for the release build of signoff-4 only;
  the netlist and SPEF checksums come out the same on every rebuild.
