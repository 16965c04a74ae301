signoff-2: second whole sign-off run
====================================

The whole ``signoff run signoff/channelizer.toml --record`` in both modes and
at every corner, on the layout of route-4 after its ECO (commit 3f5a909,
RTL of commit bda2dcc), in 30 minutes on eight cores. Verdict SIGNOFF FAIL:
23 checks passed, and ir, drc, slack and electrical failed. lock was run in
the project's checkout and passed; the clean copy that ran the rest has no
lock folder beside it. The recorded figures are in runs/signoff.csv.

Passed: placement, size, structure, grid, design, crossings, lvs,
parasitics, corners, equiv, macros, coverage, bench, rtl, constrained,
clocks, exceptions, sdc, routing, gatesim, power, goals and mutants.

=============================  ==================  ==================
figure                         signoff-1           signoff-2
=============================  ==================  ==================
worst setup, func SS           -108.8 ps           -75.4 ps
endpoints missing setup        35                  87
worst hold, all modes          -268.7 ps (shift)   +9.5 ps (FF)
port skew, core_clk SS         55.4 ps             18.9 ps (34.5)
clock pin slew, TT             81.5 ps             25.8 ps (40)
slew misses, SS                683 pins            104 pins
router markers                 50                  0
shorts (lvs)                   16                  0
static drop VDD / VSS          8.1% / 8.4%         8.7% / 9.1% (3%)
DRC rules broken               3                   2
die, core                      57,402 / 55,310     57,147 / 55,061 um2
cells (size check)             69,876              65,270
power, load window             187.2 mW            185.6 mW
=============================  ==================  ==================

Failures, as the report gives them::

  fail setup/func/SS: -0.075357 ns (at least 0), g_unit[0].u_butterfly_unit.magnitude[2][12]$_SDFF_PP0_/QN to g_unit[0].u_butterfly_unit.maximum[5][12]$_SDFF_PP0_/D; 87 of 28587 endpoints miss, by 1.792 ns in all
  fail slew/func/SS: 104 pins over; worst load_slew539623/A 0.269 ns (at most 0.07), load_slew539622/Y 0.2373 ns (at most 0.07)
  fail drop/VDD: 8.7343 % (at most 3), 61.1 mV at load_slew410554 (135.81, 103.41)
  fail drop/VSS: 9.11 % (at most 3), 63.8 mV at load_slew482318 (135.783, 99.36)
  fail rule/M6.W.2: 124 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
  fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...; stock blocks have none

The DRC deck ran on 120 of the die's 600 windows, and 60,295 markers in 15
rules that stock blocks break too were not judged. Paths that touch the
memories are estimates, since their timing views are typical only, and so
are power and drop, which take the memories' power from the limits.

A second power run over the idle window (``--only power -D window=idle``)
gave 123.3 mW, of which 7.35 mW in the standard cells, against 64.18 mW in
them over the load window, so ``scripts/idle_ratio.py`` reads 11.45% (at
most 15%, pass). The same script read 11.06% on the layout of signoff-1.

Diagnosis
---------

* Setup and slew: the routed layout read +9.9 ps of setup and 265 slew
  misses before the ECO. The ECO's slew buffers, placed without regard to
  timing, made the worst path (six of them between ``magnitude`` and
  ``maximum``, 99 ps on one BUFx2 stage) and most of the remaining slew
  misses. The ECO of commit 7afea1a repairs setup after them and ends at
  -63.5 ps; a run of sign-off on it has not been made.
* IR drop and the two via rules come from the power grid, which this run
  leaves as in signoff-1: the drop peaks in the engine band, where the M1 and
  M2 rails run up to 10 um to an M5 strap, and the stacked vias from the
  0.12 um M5 straps to the 1.6 um M8 straps leave M6 shapes 1.6 um tall and
  M7 shapes 0.12 um wide. The next grid halves the M5 pitch over the
  standard cells and brings M8 under 0.64 um where the stacks land.
