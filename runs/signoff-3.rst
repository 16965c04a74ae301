signoff-3: the whole sign-off run on route-8's release layout
=============================================================

``signoff run signoff/channelizer.toml -j 8 --record`` on the layout of trial 6
of route-8 (flow of commit cc43355, RTL of commit bda2dcc, eight threads), the
layout that the views and the manifest of commit 2f19624 come from. It took 24
minutes. The verdict:

.. code-block:: text

   SIGNOFF OPEN channelizer (not signed off): 27 passed; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

Every check passed but two, and both misses stand in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 508 s
           fail slew/func/SS: 11 pins over; worst load_slew409085/A 0.1288 ns (at most 0.07), clkbuf_3_2_0__015370_/A 0.1221 ns (at most 0.07)
           fail slew/func/TT: 5 pins over; worst clkbuf_3_2_0__015370_/A 0.1193 ns (at most 0.07), clkbuf_3_3_0__015370_/A 0.119 ns (at most 0.07)
   OPEN  clocks       15 of 16 items passed, 1008 s
           fail port_skew/func/SS/core_clk: 0.035249 ns (at most 0.0345), u_framer.segment_tag[3]$_DFFE_PP_/CLK at 0.3376, mean 0.3024; 1 of 263 port registers over
   PASS  slack        36 of 36 items passed, 514 s
   PASS  ir           2 of 2 items passed, 1191 s
           pass drop/VDD: 3.2839 % (at most 5), 23 mV at clkbuf_5_12__f__015373_ (126.954, 68.85)
           pass drop/VSS: 3.1313 % (at most 5), 21.9 mV at u_bank_crossbar.g_buffer[2].g_bank[0].read_data_register[40]$_DFFE_PP_ (125.145, 69.66)
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  rebuilt      3 of 3 items passed, 0 s

=====================================  ============  ============
figure                                 signoff-2     signoff-3
=====================================  ============  ============
setup, func, SS / TT / FF              -75.4 ps      +3.2 / +102.8 / +150.0 ps
setup, shift, SS                       (met)         +412.9 ps
hold, worst (func and shift, FF)       +9.5 ps       +10.3 ps
core_clk mean arrival, SS / TT / FF                  302.4 / 233.4 / 197.0 ps
hclk mean arrival, SS                                80.0 ps
port registers against the mean, SS    18.9 ps       35.2 ps (bound 34.5)
clock pin slew, TT                     25.8 ps       32.0 ps
signal slew pins over 70 ps, SS        104           11
static drop VDD / VSS                  8.7 / 9.1%    3.28 / 3.13%
grid via rule markers                  166           0
router violations                      0             0
power, load window (TT)                185.6 mW      186.5 mW
cell area                              15,774 um2    15,551 um2
placed cells (sign-off's count)                      111,941
=====================================  ============  ============

The slew pins are the detoured nets and the clock branch net of
runs/route-8.rst; the port register is the in_tag register of the framer at
the west edge, on the tree's longest branch, 0.7 ps beyond its bound at SS and
within it at TT (31.9 ps) and FF (29.7 ps). The drop passes sign-off's 5% and
misses the specification's 3% per rail by 0.28%, at the engine band's cells
just north of the overlap store, where the store cuts the band's M5 straps.

The project's own checks on the same layout: scan shift PASS (10 chains,
13,062 scan flops, 1,698 cycles), four-state PASS (in_ready, out_valid,
hreadyout, hresp and out_start known from the end of the minimum reset), SLVT
share PASS (19.42% of cells, limit 32%), clock layers FAIL (4 pieces of 0.21 to
0.24 um on M4 at tree buffer pins, 0.88 um in all). The idle ratio was not run
on this layout; ``make signoff`` runs it.

Not run: ``--release`` (``make signoff`` from a clean checkout runs it).
