function-3: testbench of release 1.7 (R7-1, R6-1 and the surviving mutants)
=============================================================================

The testbench changes of release 1.7 stand in ``eco/tb.patch``, which applies
to ``tb/channelizer_tb.sv`` after ``eco/rtl.patch``. They add two checks inside
existing runs, so the bench keeps its twelve runs and ``tb/runs.txt`` and
``design.json`` are unchanged. All runs below were made on copies of commit
2868e52 (the RTL and testbench of release 1.6): with both patches (patched),
with the testbench patch alone (unpatched), and with both patches and the term
``head_valid & head_sob`` taken out of ``half_open`` in ``rtl/framer.sv``.
The bench runs were made with ``make -f tools/sim.mk bench`` and with
``signoff run signoff/channelizer.toml --only bench``, the function checks with
``--only bench,coverage,mutants``, each on three threads.

Short core resets across a control register write (R7-1)
---------------------------------------------------------

``test=bridge_resets`` ends with a sweep of core reset pulses shorter than the
16-cycle minimum across writes to CONTROL and STATUS. The pulse starts in each
``core_clk`` cycle from the first edge after the write's address phase to the
end of its data phase (25 cycles for the 8-cycle ``hclk`` transfer), at four
offsets within the cycle, with widths of 0.1 ns, 1.5 and 8.5 core periods:
600 writes. CONTROL is set to 1 before each one, and the write sets 2 in
CONTROL or clears STATUS.reset_seen. The check follows the interface's rule
for this case. ERROR must leave CONTROL at 0 and reset_seen at 1, as the reset
alone leaves them. OKAY must leave the written value (with reset_seen at 1 for
CONTROL), or CONTROL at 0 with reset_seen at 1, which a reset reaching the
registers at or after the write's edge gives. An OKAY write that such a reset
clears cannot be told from a lost one through the registers, so the check
catches an effect without OKAY, not an OKAY without effect. The run also fails
unless all three outcomes occur.

On the unpatched RTL the check fails in ``make bench`` and in sign-off's bench
check, only in ``test=bridge_resets``, with 8 errors, all with the 0.1 ns pulse
in cycle 3::

  BENCH FAIL bridge_resets: CONTROL write with a core reset of 0.100 ns at cycle 3 + 0.030 ns got ERROR and left CONTROL 00000002 STATUS 00000003 (at 9641.340 ns)
  BENCH FAIL bridge_resets: STATUS write with a core reset of 0.100 ns at cycle 3 + 0.030 ns got ERROR and left CONTROL 00000000 STATUS 00000001 (at 17705.340 ns)
  FAIL  bench        15 of 16 items passed, 110 s

On the patched RTL the run passes::

  bridge_resets: 600 writes with a short core reset, 132 ERROR with no effect
  bridge_resets: 8 OKAY with the new value, 460 OKAY and cleared by the reset

Restart after an odd number of beats (R6-1)
-------------------------------------------

``test=blocks`` runs its case as before and then again behind two restarts of
its first block (0x155) by its own first beat: after 1,091 beats of a first
segment and after 23 beats of a second one, while the overlap is copied (both
odd, drawn with seed 1). The segment that completes in between and the whole
case are compared with the model's output, and the counters afterwards with
the sums of both passes (two more discarded segments). The run takes 1.2 s
against 0.6 s before.

With ``half_open`` reduced to ``!beat_index[0] | waiting_sob`` (and
``eco/rtl.patch``), only ``test=blocks`` fails, from the first beat of the
restarted block, in ``make bench`` and in sign-off's bench check::

  BENCH FAIL output beat 0 (segment 0, sub-band 0, samples 32 and 33) expected start 1 subband 0 exponent 12 tag 155 data 007501eb01ca00a7, got start 1 subband 0 exponent 12 tag 155 data 006b02170002ff34 (at 32214.375 ns)
  BENCH FAIL stopped after 100 errors

On the real RTL it passes.

Function checks before and after
--------------------------------

=============================  ================  ================
figure                         release 1.6       both patches
=============================  ================  ================
bench runs                     12 of 12          12 of 12
bench time (``make bench``)    11.5 s            12.1 s
sign-off simulation time       12.1 s            15.2 s
line coverage                  99.57%            99.57%
branch coverage                99.11%            99.11%
mutants caught                 27 of 30, 90.0%   27 of 30, 90.0%
control mutants caught         15 of 20, 75.0%   15 of 20, 75.0%
survivors                      8                 8
=============================  ================  ================

The draw differs in one control mutant, since ``eco/rtl.patch`` changes
``register_write``: ``register_write`` inverted is replaced by
``reg_request`` stuck at 0, and both are caught. The same eight mutants
survive, numbered 95, 96, 99, 100 and 106 in the control draw after the patch
(96, 97, 100, 101 and 107 before). With each survivor switched on in the
mutant bench of the run with both patches, ``in_ready``, ``out_valid``,
``out_data``, ``out_subband``, ``out_exponent``, ``out_tag``, ``out_start``,
``hreadyout``, ``hresp`` and ``hrdata`` had the same values at every
``core_clk`` edge of all twelve runs as with no mutant (a caught mutant, 91,
differed from cycle 5). That comparison used a copy of the testbench that
prints the ports and is not part of the patch.

=====================================  ============================================
survivor                               why no run kills it
=====================================  ============================================
1, twiddle ``sin_offset_product[4]``   every one of the 513 folded angles leaves the
inverted                               correction sum at least 26 from a rounding
                                       edge, so a change of 16 never reaches the
                                       sine (computed from the table files)
7, correction ``macro_read[0]`` stuck  the west column's read register loads in
at 1                                   every cycle, but the memory outputs change
                                       only on an access, and a done write leaves
                                       on them the word the lookup read, so the
                                       register reloads what it holds
23, framer ``copy_pending`` without    keeps the framer's clock gate open after
``!copy_word[7]``                      the overlap copy; the reads are already
                                       blocked by ``copy_row[6]``
95 (96), buffer B ``channel_open``     keeps buffer B's pin-channel gate open; the
stuck at 1                             registers behind it load what an idle
                                       channel holds (clock power only)
96 (97), B3 ``enable_register`` set    memory B3 is read during the reset and its
in reset                               read data register loads once after it;
                                       every use of it follows a real read
99 (100), framer ``copy_active`` with  the framer's gate may close while the first
``!zero_overlap`` inverted             overlap row waits for a fill buffer, which
                                       delays that read until the grant; only the
                                       timing of ``in_ready`` can move, which the
                                       interface leaves free
100 (101), ``count_top[4]`` stuck at   SATURATIONS bits 31:16 never count. The
0 into ``count_high``                  block shift lets only leg 0 of pass 6 clamp,
                                       with a coefficient part at -2.0 and all four
                                       inputs at the negative bound; the model
                                       gives one clamp a segment at most (the DC
                                       bin), so the carry needs about 65,537
                                       segments (see Not run)
106 (107), ``count_top[0]`` never      SEGMENTS bits 31:16; the carry needs 65,536
updated                                segments
=====================================  ============================================

Survivors 100 and 106 remain a listed weakness: the carry into bits 31:16 is
checked on INPUT_BEATS and DISCARDED by ``test=registers``, but not on
SATURATIONS or SEGMENTS.

Not run
-------

* Gate-level runs, the four-state check and the rest of the sign-off were not
  run with the patched testbench, and no gate-level run with delays was made
  of the short resets.
* The R7-1 sweep covers writes only, with one ``hclk`` phase (seed 1) and the
  0.69 ns period. Reads and CORRECTION writes under short resets are not
  swept.
* The R6-1 case restarts only block 0x155, at one pair of odd counts.
* No input drives SATURATIONS across 65,535. A probe of the reference model
  found one saturation a segment at most: only leg 0 of pass 6 can clamp, on
  the DC bin, with all inputs at the negative bound and a coefficient part at
  -2. Full-scale DC input with coefficients of -2+2j gave one a segment, and
  tones at bins 1, 5, 300 and 1024 and 40 segments of random full-scale
  samples gave none. A scratch case of four DC segments read SATURATIONS 3 on
  the patched RTL in 1.1 s, as the model expects, and failed when 4 was
  expected; it is not part of the patch. The carry would need about 65,537
  segments, some 6.5e8 core cycles against the 40 s of a run, and the
  counters can neither be written nor preset by scan in the RTL bench. No
  bench run drives SATURATIONS above 0, so even its low part is not
  exercised; this is listed as a weakness.
