signoff-1: first whole sign-off run
===================================

The whole ``signoff run signoff/channelizer.toml`` in both modes and at every
corner, on the layout of route-3 (commit e48a40d, taken after its ECO), in
39 minutes on eight cores. Verdict SIGNOFF FAIL: 19 checks passed, and
structure, routing, ir, drc, lvs, slack, clocks, electrical and record
failed. lock, frozen, antenna, rebuilt, levels and faults had nothing to
judge (the project's checkout has no lock folder beside it in that run).

Passed: placement, size, design, grid, equiv, crossings, bench, coverage,
parasitics, corners, macros, rtl, constrained, exceptions, sdc, gatesim,
power, goals and mutants. The rtl check rests 98 of 41,563 compare points
(twiddle products) on 20,000 random cycles.

Failures, as the report gives them::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  fail shorts: 16 shorts: net316760 to net320027, net284540 to net287163, ...
  fail slew/func/SS: 683 pins over; worst load_slew263789/A 0.2702 ns (at most 0.07)
  fail setup/func/SS: -0.1088 ns (at least 0), ...control[6][22]$_DFF_P_/QN to ...g_leg[2].u_multiplier.twice_im[0]$_DFF_P_/D; 35 of 28419 endpoints miss
  fail hold/func/FF: -0.034116 ns (at least 0), u_output_drain.read_word[6]$_DFFE_PP_/QN to u_framer.fill_data[78]$_DFFE_PP_/SI; 228 of 28412 endpoints miss
  fail hold/shift/SS: -0.2687 ns (at least 0), u_register_bridge.fabric_reset_sample$_DFF_P_/QN to u_register_bridge.u_fabric_reset_sync.stage[0]$_DFF_P_/D
  fail port_skew/func/SS/core_clk: 0.055436 ns (at most 0.0345), u_framer.port_beat[11]$_DFFE_PP_/CLK at 0.4374, mean 0.382; 90 of 262 port registers over
  fail slew/func/TT: 81.481 ps (at most 40), u_bank_crossbar.g_buffer[0].g_bank[3].data_register[113]$_DFFE_PP_/CLK; 31 of 12984 pins over
  fail drop/VDD: 8.1137 % (at most 3), 56.8 mV at load_slew262708 (135.81, 79.11)
  fail drop/VSS: 8.3996 % (at most 3), 58.8 mV at _120685_ (136.134, 79.38)
  fail rule/M6.W.2: 114 of 'Max. vertical width of M6 : 640nm' ...; stock blocks have none
  fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...; stock blocks have none
  fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none
  error run: runs/signoff.csv has no row for channelizer: run once with --record, and commit it

The routing check named 50 router markers, all but one in the engine band at
the row corridor (x = 173 to 194 um, y = 80 to 93 um), where the ECO had
rerouted nets; the routed layout before the ECO had one. The figures were
die 57,402 um2, core 55,310 um2, cells 15,842 um2, 70,616 synthesized cells,
187.2 mW, and a segment of 9,871 cycles at one unit.

Diagnosis and what followed
---------------------------

* Setup, hold and slew: the ECO had repaired on placement estimates and
  rerouted 735 nets (runs/route-3.rst). The global-route repair now keeps 30 ps
  of setup, 25 ps of hold and 20% of slew in hand, and the ECO reads its
  extraction back and is taken back when it leaves more router violations.
* Shift hold: the crossing bounds applied only in func, so the
  synchronizers' functional inputs were timed as synchronous paths between
  hclk and core_clk in shift. They now hold in both modes (commit c610391).
* Port skew and clock slew: the tree spent skew on timing. It is now bounded
  at 20 ps of skew and 40 ps of sink slew (commit after c610391).
* htrans[0]: listed as unread with its reason.
* IR drop and the M6 width and V7 enclosure rules come from the power grid:
  the M5 straps at a 20.16 um pitch leave the M1 and M2 rails 10 um of run to
  each strap in the engine, where the drop peaks, and the stacked vias from
  the 0.12 um M5 straps to the 1.6 um M8 straps leave M6 and M7 landing
  shapes 1.6 um tall. Not changed in this run; listed in signoff/pending.
* record: the next whole run is made with ``--record``.
