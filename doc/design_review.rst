Design review
=============

Before design work the plan was checked by working concrete cases through it:
budgets across boundaries and corners, the floorplan, the clock and power plans
and the design's own hazards. Each row below is a case that failed, with its
severity, the fix that the specification now carries or the reason for none,
and the bench run (``test=NAME``) or check that covers it, with its outcome.
Rows DR1 to DR12 come from the first reading and R2-1 to R2-4 from a second
reading of the plan. R3-1 and R3-2 came up while the bounds of
``doc/specification.rst`` and the rules of ``doc/interface.rst`` were derived.
R5-1 to R5-5 come from the reading of release 1.2. R6-1 to R6-8 come from the
reading of the release 1.4 changes, on commit 6f4791a for the group clock gates
and on commit aa5d215 for the registers of the correction store. R7-1 comes
from the reading of the access reset copy (R6-5's fix) on commit c281a39,
and release 1.7 fixes it as an ECO. The
runs that these rows name, other than those of gating-1, were made on that RTL
or on copies of it and have no record in ``runs/``.

A run named here is the one of its record in ``runs/``, on the commit that the
record gives: function-2 (the twelve bench runs, coverage and mutants on the
frozen RTL, commit 136a1fe), route-4 (the layout) and signoff-2 (the whole
sign-off run on route-4), route-8 (the layout of release 1.0) and signoff-3
(the whole sign-off run on route-8), route-9 (trial 5, the layout of release
1.1) and signoff-5 (the whole sign-off run on route-9, SIGNOFF PASS), and
route-10 (trial 3, the layout of release 1.2) and signoff-7 (the whole sign-off
run on route-10, SIGNOFF PASS), and route-11 (trial 7, the layout of release
1.3) with signoff-9 (``make signoff`` with ``--record`` on route-11, SIGNOFF
PASS) and signoff-10 (``make signoff`` with the release bars from a clean
checkout), and gating-1 (the function checks and global routing of the group
clock gates).
The test command's pass on commit f979374 and the project's own checks on
route-4 are those that the README reports, since no record in ``runs/`` holds
their lines. "Not run" gives the reason that no run
covers a case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR1
     - The framer could write words that the drain never reads into a buffer
       whose transform was still running. Pass 4 writes words 0 to 3 at about
       cycle 1,600, the overlap copy overwrites them at about 2,020 and pass 5
       reads them at about 2,110, which corrupts that segment and gives the
       next one a stale overlap.
     - high
     - A buffer is handed to the framer only after the transform in it is
       done.
     - Design assertion on every macro access against its buffer's role, in
       every bench run, and ``test=stalls`` and ``test=workload``. Passed in
       function-2, and on the synthesized and final netlists of route-4 in
       the gate-level runs of signoff-2.
   * - DR2
     - A root clock gate enabled by activity alone stays closed through a reset
       with no input, so the flops behind it keep their power-up state and
       gate-level runs from random or all-ones starts fail.
     - high
     - The enable of each region clock gate is a flop, set one cycle ahead of
       its region's work and also set by the reset. The first edge of the
       synchronized reset opens the gates and the second resets the flops
       behind them. The synchronizer always gives these two edges. The group
       gates of release 1.4 take their load conditions as enables, which the
       reset does not set, and clock only registers without a reset (R6-3).
     - Gate-level runs of every bench run on the synthesized and final
       netlists, from three random starts and from all ones, passed in
       signoff-2. Four-state simulation of the final netlist of route-4
       (``scripts/four_state_check``), passed as the README reports. A design
       assertion at each region gate checks that no work meets a closed gate,
       passed in function-2.
   * - DR3
     - A synchronizer on ``hresetn`` held the slave in reset for two cycles
       after the master left reset, so a write in the first cycle got OKAY and
       was lost. A core reset asserted between edges left ``in_ready`` and
       ``out_valid`` high until the next edge, so a beat moved into logic in
       reset.
     - high
     - ``hresetn`` is used directly as the AHB-Lite reset, and the bridge's
       core half takes it through an ``hclk`` sample
       (``u_register_bridge.fabric_reset_sample``) and a synchronizer.
       ``in_ready`` and ``out_valid`` are gated at the pins by reset copies of
       their own (``u_input_reset``, ``u_output_reset``), whose assertion
       reaches them without a clock.
     - ``test=core_reset``, ``test=fabric_reset``, ``test=both_resets`` and
       ``test=bridge_resets``. Passed in function-2, and on the netlists in
       the gate-level runs of signoff-2.
   * - DR4
     - M1 and M2 rails and M8 all run horizontally, and outside the macros no
       vertical layer joined them, so about 89% of the rails in the engine
       reached no strap.
     - high
     - Vertical M5 straps about every 20 um over the standard cells, with
       stacked vias to M8.
     - Sign-off grid and IR drop checks. The grid check passed in signoff-2,
       signoff-3, signoff-5 and signoff-7. The drop read 8.7% on VDD and 9.1%
       on VSS in signoff-2, and 3.28% and 3.13% in signoff-3 with the grid
       laid out from the floorplan (grid-1: a pair of straps in every pin
       channel, the engine band at half the pitch). Closed by signoff-5 on
       route-9's layout (2.48% on VDD, 2.46% on VSS). signoff-7 on route-10's
       layout reads 2.56% on VDD and 2.40% on VSS, within the specification's
       3% and the sign-off's 5%.
   * - DR5
     - Twelve of the sixteen pin channels lie between two macros. The kit's tap
       placement skips rows under 14 um beside a macro, and its 2 um halo left
       168 um2 for about 200 um2 of cells.
     - high
     - Pin channels of about 8 um with no halo on the pin side, and a tap in
       every channel row placed by script.
     - Sign-off placement check (tap distance), passed in signoff-2. The
       floorplan check (``scripts/check_floorplan.py``) on the placed design,
       passed in the test command on commit f979374.
   * - DR6
     - The shift allowed for the butterfly's growth of 4 only. In pass 2 an
       input of 8,191 per component gives a leg output of 32,764 (1 + j), whose
       product with the twiddle of -45 degrees has a real part of 46,334 and
       saturates. A correction above 1.0 adds more.
     - medium
     - Growth of 3 bits in the twiddle passes, 4 in pass 6 and 2 in pass 10,
       from the bounds in the specification.
     - ``test=fullscale`` with SATURATIONS at 0, passed in function-2. The
       run of ``model/check_model.py`` gave no saturation in any case.
   * - DR7
     - At one unit a group waits three cycles for its last butterfly, which
       made 15 cycles from bank read to bank write.
     - medium
     - The rounding stage writes straight into the output word and the lane
       rotation rides with the write transport, which gives 14 cycles at one
       unit and 12 at two and three.
     - Design assertion on the read-to-write latency in every bench run at
       the committed one unit, passed in function-2 (14 cycles). Not run at
       two and three units, because the package sets one unit and no bench
       run has been made with another count.
   * - DR8
     - The plan assumed that the sign-off adds 10% to views that are typical
       only. It does not, so the constraints must derate them by at least 10%
       each way, with the aging on top.
     - medium
     - Macro cells are derated 0.90 early and 1.10 x 1.06 = 1.166 late in the
       constraints.
     - Sign-off sdc check in both modes, passed in signoff-2.
   * - DR9
     - The locked cell ceiling of 160,000 lets a synthesized netlist of up to
       240,000 cells pass the size check, while about 110,000 cells in one
       level is what the machine signs off.
     - medium
     - None. The ceiling is twice the planned size because synthesis settings
       alone move the count by half. The size is held by setting
       ``BUTTERFLY_UNITS`` from the count of the first synthesis.
     - Cell counts at one, two and three units in ``runs/synthesis.rst``,
       from which one unit is set. The size check passed in signoff-2 with
       65,270 cells, against the ceiling of 160,000 then locked. The limits
       now lock 132,000, which still lets a netlist above 110,000 cells pass.
   * - DR10
     - With only the twiddles conjugated, pass 10 turns a lone input on leg 1
       into (1, -j, -1, j) where the inverse needs (1, j, -1, -j), which
       exchanges output samples in every sub-band.
     - low
     - The inverse butterfly exchanges outputs 1 and 3.
     - ``test=tones`` (single bins on legs 1 and 3), passed in function-2.
       The float comparison of ``model/check_model.py`` passed, and failed
       with the exchange undone (``--fault inverse-legs``).
   * - DR11
     - Storing bin offset i at i put the lowest bin of each sub-band at the DC
       input of its inverse transform, so a tone at the sub-band centre came
       out at the fine Nyquist rate.
     - low
     - Offset i is stored at i XOR 128, and the correction store uses the same
       order. The bank mapping still holds.
     - ``test=tones`` (a tone at each sub-band centre), passed in
       function-2.
   * - DR12
     - Chains stitched by location end near the north edge, where the bridge
       and the reset synchronizers sit, and a chain that ends on a
       synchronizer's first stage fails the sign-off crossings check.
     - low
     - The stitch never ends a chain on a synchronizer stage.
     - Chain rules of the floorplan check, passed in the test command on
       commit f979374. Sign-off crossings check, passed in signoff-2. Scan
       shift through all 10 chains of the final netlist of route-4
       (``scripts/scan_shift_check``), passed as the README reports.
   * - R2-1
     - Pass 6 needs 4 bits of growth, not 3. With correction parts up to 2.0 a
       component can grow by 4 x 4 = 16.
     - medium
     - Growth of 4 bits in pass 6, which raises the largest exponent to 30.
     - ``test=fullscale`` with SATURATIONS at 0, passed in function-2. The
       run of ``model/check_model.py`` gave 1 saturation in the fullscale case
       with 3 bits in pass 6.
   * - R2-2
     - Against a clock insertion of 300 ps, an output or ``in_ready`` path has
       690 - 20 - 310 = 360 ps after the clock edge at the pin, and the
       insertion takes 300 ps of it.
     - high
     - Port budgets count from the mean clock arrival at the registers, as the
       sign-off defines them, so the insertion is not charged to the block. The
       chip top delivers the block's clock early by the insertion delay, which
       ``doc/integration.rst`` gives. The port registers are held within the
       skew window around the mean arrival.
     - Sign-off clocks and slack checks. Closed by signoff-5 on route-9's
       layout, and met again by signoff-7 on route-10's layout: mean arrival
       of ``core_clk`` 324.5 ps at SS, port registers within 20.0 ps of it at
       every corner (limit 34.5 ps), and every port path met at every corner,
       the worst being +32.1 ps at SS from ``in_valid``. The slack check had
       failed in signoff-2 (-75.4 ps at SS inside the butterfly unit).
   * - R2-3
     - A core reset in mid-block joined a zero overlap to data from the middle
       of the block and gave output under the old tag.
     - medium
     - After a core reset the framer drops beats until ``in_sob``. These beats
       make no segment and are not counted as discarded.
     - ``test=core_reset``, passed in function-2.
   * - R2-4
     - A fabric reset during a register write could change the held address or
       data under the core half of the bridge, so a register could take a
       mixed value.
     - medium
     - The held address, data and write flag have no reset, and the core half
       of the bridge is cleared through an ``hclk`` sample and a 2-stage
       synchronizer of ``hresetn``, so a write is done whole or not at all.
     - ``test=bridge_resets`` and ``test=fabric_reset``, passed in
       function-2.
   * - R3-1
     - In pass 6 a coefficient with a part of exactly -32,768, such as
       -32,768 + 32,767j, times a leg 0 sum of -8,192 - 8,192j gives 32,768,
       which saturates. The 4 bits of growth suffice for every coefficient
       whose parts lie within -32,767 to 32,767.
     - low
     - None in the design. The result is clamped and counted in SATURATIONS,
       and the model computes the same. A correction table that keeps its parts
       within -32,767 to 32,767 never saturates.
     - Not run. No bench case reaches it, because the fullscale case has
       coefficients at -2.0 but no leg 0 sum at its limit (0 saturations in
       the model run).
   * - R3-2
     - Clearing CONTROL.enable while segments still arrive can leave a complete
       segment waiting for its transform, which holds STATUS.idle at 0, so the
       correction store stays locked until enable is set again.
     - low
     - None in the design, since a transform must not start while disabled.
       ``doc/interface.rst`` gives the loading order that stops the input
       first.
     - Not run. No bench run clears CONTROL.enable while segments arrive,
       since the loading order of ``doc/interface.rst`` avoids it.
   * - R4-1
     - The overlap store's band at the west edge set the band's width at
       41.5 um and held 467 um2 of cells, while the engine band, 37 um wide,
       held 5,009 um2, the global-route overflow and the router's 43
       violations (route-4).
     - medium
     - The overlap store stands at the south end of the engine band, which
       grows to 70 um, and the sample port's registers keep an 8.2 um input
       band at the west edge.
     - Floorplan check in ``make test``; route-6 (trial 7a: overflow
       halved, no router violation) and route-7.
   * - R4-2
     - With the input band 140 um from the tree's root, the sample port's
       registers are clocked through the tree's longest branch, and the
       input budget counts from the mean arrival, so hold at those registers
       can fail and their clock can leave the port skew bound of 34.5 ps.
     - medium
     - None in the floorplan. The tree is balanced to 20 ps and hold is
       repaired at both corners. Since route-9 the clock trunk nets carry a
       length bound from their pins' span, against the detour round the row
       corridor that put ``u_framer.segment_tag[3]`` over the bound in
       route-8.
     - Sign-off's clocks check (port registers within 34.5 ps of the mean)
       and hold at every corner. In signoff-3 hold met (+10.3 ps) and
       ``u_framer.segment_tag[3]`` read 35.2 ps at SS. Closed by signoff-5 on
       route-9's layout (hold +11.7 ps at FF, port registers within 15.4 ps
       of the mean). signoff-7 on route-10's layout gives hold +11.8 ps at FF,
       and every port register within 20.0 ps of the mean at SS (18.0 ps at
       FF).
   * - R4-3
     - The M8 strap pair that fell in the row corridor, with its stacks from
       every M5 strap there, took 3.1 um of the corridor's 8.9 um of M6 at
       the columns of buffers s, where the lanes' east-west wires meet.
     - medium
     - A via stack takes at most eight rows of cuts (M6 pieces 0.60 um tall)
       and the memories' stacks stay as the grid gives them.
     - Global-route overflow: 5,848 tracks in route-4, 1,433 in route-8 and
       2,136 in route-9. route-10 holds a tenth of M6 in reserve at global
       routing instead of a quarter. Its first route ends with 32 tracks of
       overflow, and 49 single tracks are handed to detailed routing after
       the repairs, in M6 over the memories where the via stacks under the M8
       straps leave one track, in the corridor east of the s2 and s3 column
       and at the die's edge below the overlap store. The router left no
       violation in route-10. route-11 ends its first route with 34 tracks
       and hands on 26; keeping no M6 reserve over the memories (trial 8)
       gave 343. Open.
   * - R5-1
     - The limits of release 1.2 set no static drop, so sign-off read the drop
       against its default of 5%, while the specification asks 3% per rail.
     - medium
     - The locked limits now hold ``ir_drop_pct = 3``. The README, the
       integration notes and the release notes give the drop against 3%.
     - signoff-9's ir check against 3%: 2.72% on VDD, 2.25% on VSS.
   * - R5-2
     - The README and the release notes named the releases by tags that the
       repository does not carry.
     - low
     - Each release is named by its commit: 1.0 is e49e9ea, 1.1 is 5f0a378,
       1.2 is d43425d and 1.3 is 371b1a8.
     - Not a run; the README and ``doc/release-*.rst``.
   * - R5-3
     - The README's size row compared the layout's instances with the
       requirement's about 80,000 instances, which the first synthesis
       corrected to one unit and about 66,000 synthesized cells.
     - low
     - ``doc/specification.rst`` gives the derivation from
       ``runs/synthesis.rst`` once, and the size row compares synthesized
       cells with it. The instance count stays in ``signoff/pending`` as
       ``placed_instances``.
     - signoff-9: 66,057 synthesized cells; route-11: 100,025 instances
       (open).
   * - R5-4
     - Sign-off's rtl check left 107 of 41,815 compare points of release 1.2
       on random cycles, and ``make signoff`` proved no netlist with the
       equivalence checker.
     - medium
     - ``make signoff`` proves the final netlist after the ECO equal to the
       RTL with the equivalence checker, as ``make test`` does the routed
       netlist before it. An undecided point fails the target.
     - signoff-9: the final netlist proved equal with ``scan_en`` at 0 and
       ``scan_out`` left out; the rtl check leaves 103 compare points on
       random cycles, which that proof covers. Scan mode is not proved.
   * - R5-5
     - Sign-off's DRC deck ran on 120 of the die's 600 windows.
     - low
     - Two further draws of the deck on the release layout, each with its own
       seed and output folder.
     - signoff-9 and the draws with seeds 1 and 2 (``runs/signoff-9.rst``):
       no violation beyond the stock rules in any draw.
   * - R6-1
     - A wrong group enable passes every design assertion and every bench run.
       With the term ``head_valid & head_sob`` left out of ``half_open`` in
       the framer, sign-off's bench check passed and no assertion fired. In a
       four-state lockstep run against the RTL before the group gates (seed 5,
       ``in_sob`` about once in 2,500 beats, 300,000 cycles), a block that
       ``in_sob`` started after an odd number of beats of a partial segment
       (cycle 12,614) kept a stale ``low_half``. The first word of the block
       carried it into ``new_data``, the pin-channel data registers and the
       collection register, and ``out_data`` differed in 58,085 cycles. The
       group assertions follow from the region assertions and the signals'
       definitions, and the one on ``low_half`` looks only at ``take_even``,
       while a restart also loads a value that is used. No bench run starts a
       block after an odd number of beats: ``test=blocks`` cuts its partial
       block after 700 beats, ``test=leading`` drops its 41 beats while
       waiting for ``in_sob``, and ``test=registers`` checks no output after
       its beats with ``in_sob``. The same error on release 1.3's hold
       multiplexer would pass the bench as well.
     - medium
     - The RTL of release 1.3 (commit bda2dcc) is proved equal to the RTL with
       the group gates by the equivalence checker, unit by unit and at the
       top with the units boxed (``make -f tools/equiv.mk equiv-rtl
       BASE=bda2dcc``), so each gate's enable is proved to be the load
       enable it replaced. The check refuses a copy with the term left out.
       The correction store and scan mode lie outside that proof. Release 1.7
       adds a bench case with ``in_sob`` after an odd number of beats of a
       partial segment, as a patch to the locked testbench
       (``eco/tb.patch``).
     - ``runs/equivalence.rst``: PASS on main, and the copy without the term
       not equivalent in the framer. Since release 1.7, ``test=blocks`` of
       ``eco/tb.patch`` restarts a block after 1,091 beats of a first segment
       and after 23 beats of a second one; it fails from the restarted
       block's first output beat on a framer without the term and passes on
       the RTL (``runs/function-3.rst``). Closed for the bench.
   * - R6-2
     - Three design assertions added with the group gates cannot fail. At the
       framer's port gate, ``!port_load || in_ready_raw`` holds by the
       definition of ``port_load``, which contains ``in_ready_raw``. The one on
       the skid entries holds because ``port_valid`` and ``port_wake`` are
       both registered copies of ``port_load``. In ``buffer_control``,
       ``!drain_ready || !drain_open`` holds because each term that sets
       ``drain_open`` leaves ``drain_running`` at 1 or no result in the next
       cycle. The framer's assertions on the low half, the packed word, the
       tail, the overlap row, the fill head and the spare, and the crossbar's
       on the data window and the collection register, follow from the older
       activity assertions. Of the buffer control's three assertions, only
       those on the segment descriptors and the exponents check the buffer
       roles, while the specification claimed all three. With the port gate's
       enable tied to 0, ``test=short`` fails on its watchdog in a two-state
       run and the port assertion never fires.
     - low
     - None in the RTL. ``doc/specification.rst`` now names the buffer
       control's assertions that check the buffer roles and says that several
       gate assertions cannot fail. Checks of each group's value at its use
       (R6-1) would replace them.
     - Open. Reading of the RTL on commit 6f4791a, and the run with the port
       gate held closed.
   * - R6-3
     - Row DR2 said that the enable of every clock gate is a flop, also set
       by the reset, with an assertion at each gate that no work meets it
       closed. Since release 1.4 this holds for the region gates only. The 66
       group gates take their load conditions as enables, which the reset
       does not set. No group register has a reset, so the group gates need
       not open in reset.
     - low
     - DR2's text now names the region gates and the group gates.
     - Gate-level runs of every bench run on a synthesized netlist of commit
       6f4791a, from three random starts and from all ones, and the
       four-state check, passed. The release netlist's own four-state and
       scan shift checks run in ``make signoff`` (``runs/signoff-11.rst``).
   * - R6-4
     - The specification said that with the input stopped only the clock tree
       above the gates, the memories' clock pins and the correction store's
       three access-step flops toggle. The framer's port gate sits on the free
       clock with ``in_ready_raw`` as its enable, which stays 1 while
       CONTROL.enable is 1 and the block waits for input, so the 75 flops of ``port_beat`` load on every
       idle cycle. The gate enables, the pass sequencer, the buffer control,
       the control registers, the core half of the bridge and the
       synchronizers also run on the free clock and were left out.
     - low
     - The idle paragraph of the specification's clock gating section names
       the flops on the free clock and the port register.
     - gating-1: in the idle window of ``test=workload`` in an RTL simulation,
       the port register alone of the gated groups is still clocked, because
       ``in_ready`` stays high. The idle power ratio was not measured.
   * - R6-5
     - A core reset asserted near the done cycle of a correction write. The
       synchronized reset, which ``u_core_reset`` clears asynchronously, is
       taken as data at two places that must agree at one edge: the enable of
       the correction macros (``ce_in``), which the reset cuts, and the
       bridge's error answer (``answer_error``), which takes the reset's
       inverse. If ``ce_in`` falls before the edge while the bridge still sees
       the core out of reset, the answer is OKAY and the word is not written.
       In the other order the answer is ERROR and the word is written. If
       ``ce_in`` falls within the macro's setup or hold window, all 128 bits
       of the word are undefined. The store has no reset, so a wrong
       coefficient stays until the store is loaded again. The outcome depends
       on the skew between the two reset paths, while ``doc/interface.rst``
       gives ERROR with no effect or OKAY with the write done, and the false
       path from ``core_rst_n`` to every register data pin in
       ``constraints/resets.sdc`` assumes that the edge at which each register
       takes the reset does not matter. The case predates release 1.4.
     - medium
     - Since commit c281a39 the correction store and the bridge's core half
       take their reset from ``u_access_reset``, two flops on the free clock
       without a clear behind ``u_core_reset``. The macros' enable and the
       bridge's answer take the reset from that one flop, each by an ordinary
       ``core_clk`` path. The fabric side and the control registers keep the
       synchronized reset.
     - The twelve bench runs pass on commit c281a39. An RTL sweep of the
       assertion across a CORRECTION write and read (request to one cycle
       after done) and a control register write and read, three phases each,
       gave OKAY exactly with the new word and ERROR exactly with the old one.
       It was run on a copy of c281a39 and has no record in ``runs/``. A
       gate-level run with delays was not made. The two paths from
       ``u_access_reset`` are timed by sign-off's setup and hold checks
       (signoff-17). Closed for resets of at least the minimum length (R7-1).
   * - R6-6
     - The specification gave three flops of the correction store on the free
       clock. The RTL has eight: the three access steps, ``request_open``, and
       ``read_open`` and ``answer_open`` of each column.
     - low
     - The clock gating section and the table of the store's registers in
       ``doc/specification.rst`` give the eight flops.
     - Not a run; the RTL and ``doc/specification.rst``.
   * - R6-7
     - The enables of the correction store's gates (``request_open``,
       ``read_open`` and ``answer_open``) each OR in the inverted synchronized
       reset, so every gate of the store opens in every reset cycle. The
       specification's table left this out, although its rule is that gates
       in front of registers without a reset need not open during a reset.
     - low
     - The specification's text and table say that the store's gates also
       open during a reset. The RTL keeps the terms.
     - A four-state comparison bench of the store against the one before the
       change, with the three reset terms removed, gave the same results and
       no error on seeds 1 to 3, on commit aa5d215.
   * - R6-8
     - The mutant that holds the test enable of a pin-channel data gate at 1
       shows only in scan mode. Every bench run holds ``scan_en`` and
       ``test_mode`` at 0, so no functional test can kill it.
     - low
     - None. It is listed as a survivor.
     - gating-1: sign-off's mutant draw set it aside by its rules and drew
       another in its place, so the mutant score does not count it. Open.
       Release 1.7's draws on the patched RTL (``runs/function-3.rst``,
       signoff-20) keep the same eight survivors, each with its reason; none
       changes a port in the twelve runs.
   * - R7-1
     - A core reset pulse shorter than the minimum of 16 cycles during a
       control register write. With a pulse of 0.1 ns in the cycle in which
       the request is synchronized, the control registers are in reset for
       one cycle, while ``u_access_reset`` passes the pulse two cycles later.
       The core half starts the write with the copy still high, the control
       registers take it once out of reset (CONTROL.bypass set), and the copy
       then falls before the response, so the transfer gets ERROR with the
       write done. Before commit c281a39 the same case gave ERROR and no
       write. CORRECTION accesses stay consistent, because the store itself
       is reset by the copy. Within the minimum length the control registers
       are cleared after any such write, so the case cannot be seen.
     - low
     - Fixed in release 1.7 as an ECO (``eco/rtl.patch``). A write to
       CONTROL or STATUS takes effect at the edge at which the bridge takes
       its answer, and only while the reset copy is high, so the write is done
       exactly when the answer is OKAY. The layout takes the change on two
       spare cells, metal only (``eco/r7_1.tcl``).
     - ``test=bridge_resets`` of ``eco/tb.patch``: 600 writes with a pulse
       shorter than the minimum, failing on release 1.6's RTL with ERROR and
       the write done, passing on the patched RTL (``runs/function-3.rst``).
       The final netlist proved equal to the patched RTL and signed off
       (``runs/eco-1.rst``, signoff-20). Closed.
