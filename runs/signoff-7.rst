signoff-7: the whole sign-off run on route-10's layout
======================================================

``signoff run signoff/channelizer.toml -j 8 --record`` on the layout of trial 3
of route-10 (flow and floorplan of commit 3512380, RTL of commit bda2dcc, eight
threads), with the views of commit 6cca727. It took 24 minutes. The verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the run, with items from its report.json:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 492 s
           slew/func/SS: 0 pins over; worst rebuffer362235/A 0.06126 ns (at most 0.07)
   PASS  slack        36 of 36 items passed, 494 s
   PASS  clocks       16 of 16 items passed, 941 s
           port_skew/func/SS/core_clk: 0.019991 ns (at most 0.0345), u_input_reset.second$_DFF_PN0_/CLK at 0.3445, mean 0.3245; 0 of 262 port registers over
           slew/func/TT: 38.488 ps (at most 40), u_correction_store.read_word[268]$_DFF_P_/CLK; 0 of 13068 pins over
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  ir           2 of 2 items passed, 1192 s
           drop/VDD: 2.5616 % (at most 5), 17.9 mV at clkbuf_4_3__f__015371_ (114.588, 71.01)
           drop/VSS: 2.399 % (at most 5), 16.8 mV at clkbuf_leaf_117__015368_ (124.74, 110.7)
   PASS  drc          3 of 3 items passed, 1337 s
           note: the deck ran on 120 of the die's 600 windows; --seed draws others
           note: 48951 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1428 s
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
   PASS  rebuilt      3 of 3 items passed, 0 s

=====================================  ==========================  ==========================
figure                                 signoff-5 (route-9)         signoff-7 (route-10)
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +28.5 / +122.5 / +166.2 ps  +32.1 / +118.9 / +167.0 ps
setup, shift, SS                       +360.2 ps                   +359.0 ps
hold, worst (func and shift, FF)       +11.7 ps                    +11.8 ps
core_clk mean arrival, SS / TT / FF    323.6 / 248.3 / 208.2 ps    324.5 / 248.9 / 208.6 ps
hclk mean arrival, SS / TT / FF        103.5 / 80.2 / 68.0 ps      102.4 / 79.4 / 67.3 ps
port registers against the mean        15.4 ps                     20.0 ps (bound 34.5)
clock pin slew, TT                     38.0 ps                     38.5 ps (limit 40)
signal slew pins over 70 ps, SS        0                           0 (worst 61.3 ps)
static drop VDD / VSS                  2.48 / 2.46%                2.56 / 2.40%
router violations                      0                           0
power, load window (TT)                183.9 mW                    185.7 mW
cell area                              14,937 um2                  15,248 um2
wire length                            1,035,003 um                1,006,622 um
=====================================  ==========================  ==========================

The power is an estimate, since the memories' power is the limits' figure
(121.5 mW of the 185.7 mW). The drop stays within the specification's 3% per
rail, and its worst points are the same tree buffers as in signoff-5.

The rtl check proved 12,963 of the 13,070 registers' next states and every
output, clock, reset and macro input equal to the RTL; the other next states
were met in its 64 random runs of 20,000 cycles.

The project's own checks on this layout ran in signoff-8 (``make signoff``
from a clean checkout, which rebuilt the same layout). ``scripts/clock_layers.py``
on the final DEF of the build that signoff-7 read: PASS, no trunk wire below M5
beyond pin access.

Not run here: ``--release``, which ``make signoff`` runs from a clean checkout
(signoff-8).
