Release 1.0
===========

Release 1.0 of ``channelizer`` is the 4,096-point overlapped fine channelizer
hardened flat on ASAP7 at 1.45 GHz (690 ps) to the long-life grade, with one
radix-4 butterfly unit and 17 SRAM macros. The RTL is frozen at commit bda2dcc.
These notes are a draft. Every field marked "to be filled from the release
run" waits for the release run, and the results given today come from route-4,
signoff-2 and function-2.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - release commit
     - to be filled from the release run
   * - RTL
     - commit bda2dcc, one butterfly unit, 10 scan chains
   * - layout
     - to be filled from the release run (run name in ``runs/``)
   * - sign-off run
     - to be filled from the release run (run name in ``runs/``)
   * - sign-off verdict
     - to be filled from the release run
   * - sign-off configuration
     - ``signoff/channelizer.toml`` with the locked
       ``signoff/channelizer.limits.toml``
   * - project checks after the sign-off
     - to be filled from the release run (scan shift, four-state, SLVT share,
       idle ratio, clock layers)
   * - hand-off views
     - built by ``make views`` from the release commit, to be filled from
       the release run

Until the release run gives SIGNOFF PASS the block is not signed off. The last
whole sign-off run, signoff-2 on route-4, ended SIGNOFF FAIL with 23 checks
passed and setup, slew, static drop and two design rules of the power grid
failed.

Targets and results
-------------------

The results are those of the README's table, with the run that made each.

.. list-table::
   :header-rows: 1
   :widths: 20 18 30 12 20

   * - target
     - specification
     - result today
     - run
     - release run
   * - core clock at SS, aged
     - 690 ps, setup slack >= 0
     - -75.4 ps at 87 endpoints (open), +92.4 ps at TT and +145.6 ps at FF
     - signoff-2
     - to be filled from the release run
   * - hold, every mode and corner
     - slack >= 0
     - +9.5 ps (FF)
     - signoff-2
     - to be filled from the release run
   * - port registers against the mean arrival
     - 34.5 ps
     - 18.9 ps (SS)
     - signoff-2
     - to be filled from the release run
   * - clock pin slew at TT
     - 40 ps
     - 25.8 ps
     - signoff-2
     - to be filled from the release run
   * - signal slew
     - 70 ps
     - 104 pins over at SS (open)
     - signoff-2
     - to be filled from the release run
   * - static IR drop
     - 3% per rail
     - 8.7% VDD, 9.1% VSS (open)
     - signoff-2
     - to be filled from the release run
   * - router violations, shorts, opens
     - none
     - none after the ECO (43 before it)
     - signoff-2, route-4
     - to be filled from the release run
   * - DRC (the flow's deck)
     - no rule beyond a stock block's
     - M6.W.2 and V7.M7.EN.1 at the grid's stacked vias (open)
     - signoff-2
     - to be filled from the release run
   * - segment time x units
     - at most 10,400 cycles
     - 9,871 x 1 = 9,871 (525 MS/s of input)
     - signoff-2
     - to be filled from the release run
   * - bank read to bank write
     - at most 14 cycles
     - 14 at one unit (design assertion)
     - function-2
     - to be filled from the release run
   * - size
     - about 80,000 instances
     - 66,057 synthesized cells, 114,991 instances at global route (open)
     - route-4
     - to be filled from the release run
   * - outline
     - 1.5 : 1 at 62%
     - core 286.4 x 192.2 um at 61.4% starting utilization
     - route-4
     - to be filled from the release run
   * - SLVT share
     - at most 32% of cells
     - 17.7%
     - route-4
     - to be filled from the release run
   * - idle power of the standard cells
     - at most 15% of full load
     - 11.45% (7.35 mW idle against 64.18 mW under load, estimates)
     - signoff-2
     - to be filled from the release run
   * - clock wires above the leaf buffers
     - M5 to M7
     - 463 um on M2 to M4 (open)
     - route-4
     - to be filled from the release run
   * - scan shift through every chain
     - every chain shifts
     - 10 chains, 13,062 flops, shifted and checked on the final netlist
     - route-4
     - to be filled from the release run
   * - control outputs after reset
     - known
     - four-state check passes on the final netlist
     - route-4
     - to be filled from the release run
   * - testbench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.6% lines, 99.2% branches, 90.0% and 75.0%
     - function-2
     - to be filled from the release run
   * - equivalence with the RTL
     - proved
     - routed netlist before the ECO proved by the equivalence checker, final
       netlist by the sign-off's equiv and rtl checks
     - signoff-2
     - to be filled from the release run
   * - sign-off at the long-life settings
     - SIGNOFF PASS
     - SIGNOFF FAIL, 23 checks pass and 4 fail (open)
     - signoff-2
     - to be filled from the release run

The integration figures that no run has recorded yet (the clocks' mean arrival,
the ``hclk`` skew at its port registers, the supply current and each chain's
length) are listed in ``doc/integration.rst`` and are to be filled from the
release run as well.

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause. The release
run decides which of them are still open.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - item
     - figure and cause
     - run
   * - setup at the slow corner
     - -75.4 ps at 87 of 28,587 endpoints. The worst path runs through six
       slew buffers that the ECO inserted without regard to timing. The ECO of
       commit 7afea1a repairs setup after them and ends at -63.5 ps, with no
       sign-off run on it.
     - signoff-2, route-4
   * - signal slew
     - 104 pins over 70 ps at SS (53 at TT, 37 at FF), worst 269 ps at the
       input of an ECO slew buffer.
     - signoff-2
   * - static drop
     - 8.7% on VDD and 9.1% on VSS in the engine band, against the
       sign-off's 5% and the specification's 3%. The M1 and M2 rails run up
       to 10 um to an M5 strap. A denser grid (route-5) left 720 router
       violations and was taken back.
     - signoff-2, route-5
   * - power grid design rules
     - 124 markers of M6.W.2 and 42 of V7.M7.EN.1 at the stacked vias from
       the M5 straps to the M8 straps.
     - signoff-2
   * - instances
     - 114,991 at global route with taps, clock tree, repair and hold
       buffers, against about 80,000 planned.
     - route-4
   * - clock wires below M5
     - 463 um of clock wire above the leaf buffers on M2 to M4, in 298
       pieces of 0.2 um or more.
     - route-4
   * - router violations before the ECO
     - 43 in the engine band at the row corridor. The ECO's routing ends with
       none and the sign-off routing check passes on it.
     - route-4

Known weaknesses
----------------

*Surviving mutants.* Eight mutants of the draw survive the bench on the frozen
RTL (function-2). No run within the specification kills them, for these
reasons.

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
* In signoff-2 the DRC deck ran on 120 of the die's 600 windows, and 60,295
  markers in 15 rules that stock blocks break too were not judged.
* The equivalence proof leaves out scan mode and the chains
  (``runs/equivalence.rst``).
* ``make signoff`` as one target has not been run in full. Its steps were
  run one by one on route-4.
