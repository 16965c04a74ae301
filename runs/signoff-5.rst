signoff-5: the whole sign-off run on route-9's layout
=====================================================

``signoff run signoff/channelizer.toml -j 8 --record`` on the layout of trial 5
of route-9 (flow and floorplan of commit 57bc3ed, RTL of commit bda2dcc, eight
threads), with the views of commit 5d842dd. It took 24 minutes. The verdict:

.. code-block:: text

   SIGNOFF PASS channelizer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Lines of the run, with items from its report.json:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 486 s
   PASS  slack        36 of 36 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 1054 s
           port_skew/func/SS/core_clk: 0.015263 ns (at most 0.0345), u_input_reset.second$_DFF_PN0_/CLK at 0.3389, mean 0.3236; 0 of 262 port registers over
           slew/func/TT: 38.025 ps (at most 40), u_correction_store.read_word[268]$_DFF_P_/CLK; 0 of 13068 pins over
   PASS  ir           2 of 2 items passed, 1302 s
           drop/VDD: 2.4829 % (at most 5), 17.4 mV at clkbuf_4_3__f__015371_ (114.588, 71.01)
           drop/VSS: 2.4583 % (at most 5), 17.2 mV at clkbuf_leaf_117__015368_ (124.74, 110.7)
   PASS  drc          3 of 3 items passed, 1311 s
           deck: ran 258 rules (120 of the die's 600 windows; 55064 markers in 13 rules that stock blocks break too)
   PASS  mutants      2 of 2 items passed, 1410 s
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
   PASS  rebuilt      3 of 3 items passed, 0 s

=====================================  ==========================  ==========================
figure                                 signoff-3 (route-8)         signoff-5 (route-9)
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +3.2 / +102.8 / +150.0 ps   +28.5 / +122.5 / +166.2 ps
setup, shift, SS                       +412.9 ps                   +360.2 ps
hold, worst (func and shift, FF)       +10.3 ps                    +11.7 ps
core_clk mean arrival, SS / TT / FF    302.4 / 233.4 / 197.0 ps    323.6 / 248.3 / 208.2 ps
hclk mean arrival, SS / TT / FF        80.0 ps (SS)                103.5 / 80.2 / 68.0 ps
port registers against the mean        35.2 ps (bound 34.5)        15.4 ps
clock pin slew, TT                     32.0 ps                     38.0 ps (limit 40)
signal slew pins over 70 ps, SS        11                          0
static drop VDD / VSS                  3.28 / 3.13%                2.48 / 2.46%
router violations                      0                           0
power, load window (TT)                186.5 mW                    183.9 mW
cell area                              15,551 um2                  14,937 um2
wire length                            1,095,550 um                1,035,003 um
=====================================  ==========================  ==========================

The drop meets the specification's 3% per rail as well as sign-off's 5%. Its
worst points moved to tree buffers of the engine band, one just north of the
overlap store. The power is an estimate, since the memories' power is the
limits' figure (121.5 mW of the 183.9 mW).

The project's own checks on the same layout: scan shift PASS (10 chains,
13,062 scan flops, 1,698 cycles), four-state PASS (in_ready, out_valid,
hreadyout, hresp and out_start known from the end of the minimum reset), SLVT
share PASS (15.48% of cells, limit 32%), clock layers FAIL (2 pieces on M4 at
tree buffer pins, 0.213 and 0.096 um, 0.31 um in all).

The power check over the idle window (``signoff run --only power -D
window=idle`` on the same layout) read 123.8 mW, of which 7.81 mW in the
standard cells, and ``scripts/idle_ratio.py`` put that at 12.50% of the load
window's 62.48 mW (limit 15%, PASS).

Not run here: ``--release``, which ``make signoff`` runs from a clean checkout
(signoff-6).
