route-13: global-route overflow at its causes
=============================================

Trials on the flow of release 1.4 (route-12, commit 4df2dda; RTL unchanged)
aimed at the one target of the release that had no trial of its own: the
global-route overflow, 64 tracks after the first route and 44 handed to
detailed routing, against 0 and 0. Each trial changed the floorplan, the
placement constraints or the grid, ran from the floorplan to global routing
in a build of its own (four threads; trial 2 on eight threads gave the same
figures), and was judged at global routing; the promising ones
were routed and judged with sign-off's slack, clocks, electrical, power and
ir checks (``signoff run ... --only slack,clocks,electrical,ir,power``, each
with its own ``--out``). Trials 12 to 15 took trial 10's grid rule, which
cures the thin drop, back to route-12's floorplan, and 14 and 15 went after
the setup buffers. Overflow is counted from the router's reports
(``congestion.rpt`` after the first route, ``congestion_post_recover_power.rpt``
as handed on), buffers from ``5_1_grt.def`` by name, as in
``scripts/instance_classes.py``.

What the overflow is
--------------------

Route-12's gcells over capacity lay in three places: over the s1 column and
the row corridor beside it (x 80 to 100 um, y 50 to 110 um), in the a3 pin
channel by the corridor (x 200 to 215, y 70 to 100), and along the die's
south edge at the west side of s3 (x 170 to 190, y 0 to 30), where 16 of
them lay in the 2.16 um margin below the core. Above the memories only M6
runs east and west, and every wire between the engine and the a, b and
correction columns crosses an s column. Counting the global routes that
cross the middle of s1 (x = 94 um) and of s3 (x = 194.5 um) in bands of
4 um:

* About 2,100 to 2,200 routes cross each s column, 1,700 to 1,900 of them
  on M6. Over the s macros a band held 50 to 59 routes on M6 where it has about
  56 tracks after the reserve, and in the corridor 125 to 169 on M2, M4 and
  M6 together.
* The routes gather towards the corridor, since the registers and the
  logic they reach sit towards the die's middle: the read data registers of
  the west north banks lie at y = 74 to 99 um on average, though their
  macros' read pins lie at 95 to 132 um.
* Over a macro, the memory grid's via stacks from M5 to M8 (eight rows of
  cuts, 0.6 um tall, at every M8 strap and every memory M5 strap 4 um
  apart) leave one to three M6 tracks in the gcells of the strap rows.
* At s3's south end, the drain's FIFO (512 flops) stood in the a3 and b3
  pin channels (x 203 to 237 um, y 2 to 93 um), took rows of the a3 and b3
  pin registers there, and drew the drain's 128 read data nets from the
  engine's south-east corner under and over s3.

Trials
------

*Trial 1, the a columns upside down (floorplan, not kept).* Mirrored in y
(R180 west, MX east, lifted 0.024 um to keep the pins on the M4 tracks),
so that their read data pins lie at other heights than the b columns'. The
M6 routes over s1 grew from 1,884 to 2,115 and gathered where the
a read pins now met the b write pins: 81 and 79 tracks.

*Trial 2, a row corridor of 10.80 um instead of 8.64 um (floorplan).* One
more 2.16 um step of east-west tracks on M2, M4 and M6 where the crossings
gather; the north band shrinks from 13.20 to 11.04 um (at least 10). The
west side cleared (two gcells left) and the overflow fell to 43 and 38.
Kept in trials 6 to 11.

*Trial 3, the b columns upside down (floorplan, not kept).* The read data of
the a and b columns then leave at different heights, but the crossings
followed the registers, not the pins: 2,575 M6 routes over s1, 97 and 65
tracks, setup -29.4 ps after the global-route repair.

*Trial 4, the pin registers fenced in their pin channels (placement, not
kept).* The plan puts each bank's address, control, write data and read data
registers in its pin channel; in route-12 the placer had pulled those of the
a and b banks into the engine. Twelve regions of 8.3 x 84 um held the 269
registers and two gates of each bank. The first route ended with 880
tracks over capacity, and the detailed placement after the repair failed
with 150,913 sites short: the regions kept every other cell out of
the channels.

*Trial 5, the memory grid's stacks of four rows (grid).* Half as tall, so
that each leaves more M6 tracks over the macros. 31 tracks after the first
route, 45 handed on.

*Trial 6, trials 2 and 5 together (floorplan and grid).* 39 and 18 tracks,
no setup buffer and 20,590 repair buffers at global routing. Routed with no
router violation. Sign-off's checks: setup +9.3 ps, hold +11.3 ps, electrical,
clocks and power passed (standard cells 46.79 mW of 182.89 mW), but the
static drop on VDD was 3.094% against 3% (21.7 mV at 128.7, 51.6 um, in the
engine above the overlap store).

*Trial 7, trial 6 and the drain FIFO in the drain band (placement, not
kept).* The FIFO's words in the west half of the drain band, beside the
output registers they feed. 55 and 23 tracks; the read data then crossed
the b3 and correction3 columns at the south end instead (tightest gcell at
261.1, 4.6 um), and 7,095 setup buffers came with the global-route repair.

*Trial 8, trial 6 and the engine band's M5 straps at a third of the pitch
(grid).* Meant to cut the drop of trial 6: 24 and 27 tracks; routed with no
router violation; sign-off's slack, electrical, clocks and power passed, but
the drop was 3.012% on VDD and 3.006% on VSS. The straps had been added only
between x = 152 and 178 um, since the grid script counted the overlap store
as a macro column of its own and gave the engine band above it, x = 111 to
152 um, a column's two pairs of straps and a pin channel's one. Route-12 has
its worst drop in that stretch too (2.94% on VDD at 127.4, 52.7 um).

*Trial 9, trial 8 and the memory stacks of two rows (grid).* 14 tracks
after the first route and 8 handed on, the lowest of all trials. Routed,
with two router violations before the ECO and none after; sign-off: setup
-4.8 ps (``in_tag[4]`` to ``u_framer.port_beat[68]``), three clock pins over
the slew limit (``clkbuf_memory_16/A`` 122 ps at the slow corner) and a drop
of 3.013%. Not kept.

*Trial 10, trial 6 with the overlap store making no column (grid).* A macro
that takes under half of the core's height makes no column, so the whole
engine band, x = 111 to 178 um, takes the engine's straps at half the pitch
(seven pairs instead of two, one and three). 28 and 13 tracks; routed with
no router violation, ECO setup +17.7 ps. Every one of sign-off's five checks
passed: setup +28.1 ps, hold +11.8 ps, electrical, clocks, power (standard
cells 46.56 mW of 182.66 mW) and the drop, 2.33% (16.3 mV) against
route-12's 2.98%. But the repairs after placement and global routing
inserted 10,697 setup buffers,
so the layout holds 31,443 repair buffers and 96,546 instances, against
route-12's 22,663 and 87,886 (``scripts/instance_classes.py``).

*Trial 11, trial 10 with the memory stacks of two rows (grid, not kept).* 21
and 36 tracks, and one router violation left after the ECO.

*Trials 12 and 13, trial 10's grid rule alone and with the taller corridor
(grid, not kept).* On route-12's floorplan the rule alone gave 61 and 70
tracks, with the corridor 57 and 83, and the repairs added 10,356 and 16,455
setup buffers. Routed, trial 12 passed sign-off's slack and ir checks (setup +25.9 ps,
hold +8.9 ps) with a drop of 2.38% on VDD and 2.10% on VSS, against
route-12's 2.94% and 2.98%: the rule alone cures the thin drop. Trial 13 was stopped in its ECO.

*Trials 14 and 15, the handshake pins side by side (floorplan, not kept).*
In name order ``in_valid`` stood 26 um from ``in_ready`` and ``out_valid``
31 um from ``out_ready``, so the register that takes one and drives the other
(``u_framer.in_ready_raw``, ``u_output_drain.out_valid_raw``) could not sit by
both; those two were the worst ends after sizing in route-12 and in most
trials. Trial 14 put each valid pin beside its ready pin, on trial 12's
grid, and its repair after placement added 7,272 setup buffers at once, so it
was stopped there. Trial 15 added the option that bars buffering in the
repairs after placement and in the tree step: the repair after placement
added the same 7,272 buffers regardless, and global routing ended with
11,589 setup buffers and 52 and 37 tracks, though neither handshake register
was among the worst ends any more. It was stopped in detailed routing.

Figures at global routing
-------------------------

Setup is the flow's own figure after the global-route repairs. Buffers are
those in ``5_1_grt.def`` (setup / slew / hold), from every stage so far.

=====  ==========================================  ==========  =========================  ======
trial  change                                      overflow    buffers                    setup
                                                   first /     setup / slew / hold        (ps)
                                                   handed on   = total
=====  ==========================================  ==========  =========================  ======
r12    route-12, release 1.4                       64 / 44     0 / 15,297 / 6,758         21.7
                                                               = 22,055
1      a columns upside down                       81 / 79     0 / 16,242 / 4,607         17.5
                                                               = 20,849
2      corridor 10.80 um                           43 / 38     5,330 / 14,197 / 6,097     -6.4
                                                               = 25,624
3      b columns upside down                       97 / 65     1 / 17,438 / 8,378         -29.4
                                                               = 25,817
4      pin registers fenced in their channels      880 / -     (placement failed)
5      memory stacks of four rows                  31 / 45     11,111 / 13,250 / 8,111    23.3
                                                               = 32,472
6      2 + 5                                       39 / 18     0 / 15,339 / 5,251         20.2
                                                               = 20,590
7      6 + drain FIFO in the drain band            55 / 23     7,095 / 14,604 / 7,309     19.4
                                                               = 29,008
8      6 + engine straps at a third of the pitch   24 / 27     6,228 / 14,371 / 7,663     20.5
                                                               = 28,262
9      8 + memory stacks of two rows               14 / 8      4,733 / 14,932 / 4,229     16.6
                                                               = 23,894
10     6 + overlap store makes no column           28 / 13     10,697 / 13,542 / 6,422    18.3
                                                               = 30,661
11     10 + memory stacks of two rows              21 / 36     6,160 / 14,497 / 7,375     21.8
                                                               = 28,032
12     route-12 + overlap store makes no column    61 / 70     10,356 / 12,846 / 5,342    26.3
                                                               = 28,544
13     12 + corridor 10.80 um                      57 / 83     16,455 / 11,712 / 7,957    23.0
                                                               = 36,124
15     12 + handshake pins side by side, no        52 / 37     11,589 / 13,185 / 6,240    18.1
       setup buffering before global routing                   = 31,014
=====  ==========================================  ==========  =========================  ======

Routed trials, sign-off's partial checks:

=====  ================  ================  =============================  ========================
trial  setup / hold      electrical,       drop VDD / VSS (limit 3%)      repair buffers, final
       (ps, SS / FF)     clocks, power                                    (setup / slew / hold)
=====  ================  ================  =============================  ========================
r12    +21.0 / +10.5     pass              2.94% / 2.98% (signoff-11)     0 / 15,356 / 7,307
6      +9.3 / +11.3      pass              3.094% (fail) / 2.81%          0 / 15,421 / 5,973
8      +10.3 / +10.9     pass              3.012% / 3.006% (both fail)    6,228 / 14,417 / 8,243
9      -4.8 / +12.7      electrical fail   3.013% (fail) / 2.72%          4,733 / 15,018 / 4,896
10     +28.1 / +11.8     pass              2.33% / 2.08%                  10,697 / 13,558 / 7,188
12     +25.9 / +8.9      not run           2.38% / 2.10%                  10,356 / 12,855 / 5,958
=====  ================  ================  =============================  ========================

The VSS figures of trials 6, 9, 10 and 12 and trial 12's VDD figure are
the solver's own summary in the ir check's log, rounded to 0.01%.

What the trials show
--------------------

* The taller corridor and the shorter memory stacks lower the first route's
  overflow (64 tracks on route-12, 14 to 43 with either or both), except in
  trial 7, whose drain FIFO moved the crossings (55). The handed-on figure
  follows less steadily (8 to 45).
* The repairs' setup buffers do not follow the cause under test. They come
  in lots of 4,700 to 18,200, from the repair after placement (trials 2, 5,
  10, 12, 14 and 15: 5,364 to 9,656, although its move list leaves buffering
  out, and in trial 15 with buffering barred as well),
  from the clock tree step's hold repair (trial 13: 18,208, while mending
  the setup that its hold buffers took) or after global routing (trials 5
  and 7 to 11), or not at all (route-12, trials 1, 3 and 6). The worst
  endpoints before each lot are the same few: the correction macros' write
  data, enable and address pins and ``u_framer.in_ready_raw``. At global routing a lot came wherever the
  sizing step left the worst slack below -9 ps: ``u_framer.in_ready_raw``
  (from the ``in_valid`` port) at -17 to -40 ps in trials 7, 8, 9 and 11, a
  correction macro's enable at -57 and -106 ps in trials 5 and 10. Any
  change of the grid moves the placement (58,298 of the 63,341 cells common
  to trials 6 and 10 moved), so each trial's buffer count mixes its cause
  with a new placement. The correction macros' enable, address and write
  data reach the die's west and east edges from the engine through logic
  alone, with no register at the column.
* The drop is broad, not local: on trial 8 it rises from 14 mV at x = 102 um
  to 20 mV at 124 um and falls to 9 mV at 159 um along one row. The hill
  lies over the stretch whose M5 straps stood at a column's pitch. With the
  engine's straps there (trial 10), the worst drop was 16.3 mV.

Decision
--------

No trial is kept for a release: trial 6 misses the drop limit, trials 8
and 9 miss it and trial 9 misses setup and slew too, and trial 10, which
passes every check that was run and lowers both the overflow and the drop,
carries 8,780 more repair buffers and 8,660 more instances than route-12,
against the release aims of 19,800 buffers and about 80,000 instances.
Trials 12 to 15 carried as many setup buffers or more. The release stays
route-12 (release 1.4). The overflow target stays in
``signoff/pending`` with route-12's figure and, as the best figure reached,
trial 9's 14 and 8 at global routing (not signed off). The grid's treatment
of the overlap store is listed as a weakness of release 1.4 with its fix
(trial 10's rule), which is not in that release's flow. Route-14
(``runs/route-14.rst``) later took up trial 10's grid rule, the corridor, the
memory stacks of four rows and trial 15's pin order, with the early repairs'
setup buffers taken out, and became release 1.5.

Left for the next release
-------------------------

The setup buffer lots have three causes that the trials name. The repair
after placement buffers where sizing leaves a few picoseconds short, whatever
its move list and options say (trials 14 and 15). The correction macros'
enable, address and write data cross from the engine to the die's west and
east edges through logic alone; a register stage at each column needs the
engine's correction read a cycle earlier (an RTL change). The handshake
registers are cured by the pin order of trials 14 and 15. Trial 10's grid
rule and the pin order cost nothing in area.

Trial 10's changes
------------------

On the flow of commit 4df2dda, as the next release may take them up:

* ``flow/floorplan.py``: ``ROW_CORRIDOR = 10.80`` (was 8.64).
* ``flow/pdn.tcl``, memory grid: ``add_pdn_connect -grid memories -layers
  {M5 M8} -cut_pitch 0.078 -max_rows 4`` (was 8).
* ``flow/pdn.tcl``, ahead of the pin-side test in the loop over the column
  spans: a span whose macros take under half of the core's height is
  skipped, so that it makes no column and no pin channel.

.. code-block:: tcl

   set height 0.0
   foreach macro $macros {
     if {[lindex $macro 0] >= $low && [lindex $macro 1] <= $high} {
       set height [expr {$height + [lindex $macro 3] - [lindex $macro 2]}]
     }
   }
   if {$height < 0.5 * ($core_y1 - $core_y0)} {
     continue
   }
