place-1: first full-size placement
==================================

The first placement of the whole design, two butterfly units, on the
generated floorplan (core 302.4 x 203.0 um, 61.6% at the floorplan). The RTL
was that of commit 8e965b3 with the modules of the working tree. Setup was not
repaired before legalization in this run, so the figures are those of the
placer and the slew repair alone.

=====================  ==========
figure                 place-1
=====================  ==========
worst setup slack      -499.7 ps
total negative slack   -340,507 ps
setup endpoints        4,463
worst hold (ideal)     -4.1 ps
slew violations        14
design area            44,737 um2 (73%)
=====================  ==========

Worst paths
-----------

The four kinds of miss were these.

* ``u_correction_store.read_word[*]`` to the write data of the correction
  macros, -499.7 ps. The read-modify-write selects the read word of any bank
  and drives it to the write data of all four macros, two at the west end of
  the die and two at the east end, in one cycle.

* ``core_rst_n`` to ``out_valid`` and ``in_ready``, -361 ps. Synthesis builds
  the reset synchronizer's test-mode bypass as a hazard-free multiplexer,
  with a consensus term, because ``core_rst_n`` is asynchronous. The case
  analysis of ``test_mode`` then no longer blocks the path, which runs from
  the north pin to the east and west pins within the 380 ps that the
  690 ps bound leaves after the 310 ps output delay.

* ``u_register_bridge.answer_error`` to ``response_error``, -207 ps, timed
  between the two clocks as if they were related. The scan swap after the
  floorplan replaces each flop's master, and the exceptions that named those
  flops were dropped with their old pins.

* The scan outputs of the hclk chain, -443 ps in the runs that followed,
  because the constraints were read before the chains were stitched and gave
  every scan port core_clk.

Fixes
-----

The constraints name pins in the bridge exceptions and are read again after
the scan swap, and again in each placement step on the stitched netlist, so
that every scan port takes its chain's clock. Setup is repaired on the global
placement before legalization. Synthesis keeps the reset synchronizer as a
module of its own; the consensus term remains, so the bypass path stays
timed under the reset bound. The correction store's read-modify-write is
unchanged. The figures after these changes are those of place-2.
