signoff-19: the spare base
==========================

``make signoff-spares SIGNOFF_FLAGS=--record`` on the spare base of
``runs/eco-1.rst`` (route-15 with 110 spare islands in its fill), on commit
b6fa8dc with the spare map's ``--pending`` option that commit 4c11432
committed, eight threads. The configuration is
``signoff/channelizer_spares.toml``: the locked limits, the frozen design's
RTL, bench and synthesized netlist, and ``[frozen]`` against route-15's DEF
with placement, ports, pins, pin order and outline kept. A first start of the
same target was stopped ten minutes in, because a rebuild of the spare step
that an edit of ``eco/eco.mk`` set off emptied its input folder under it; the
rebuilt spare base had the same DEF checksum, and this run started on it.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 460 s
   PASS  slack        36 of 36 items passed, 675 s
   PASS  equiv        6 of 6 items passed, 696 s
   PASS  power        4 of 4 items passed, 2250 s
   PASS  ir           2 of 2 items passed, 2767 s
   PASS  drc          3 of 3 items passed, 2835 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channelizer-spares: 30 passed; not applicable: antenna, levels, faults, record

The spares change no timing path of the design. Against signoff-17 on
route-15, setup at SS moved from +1.7 to +2.4 ps on the same sample input
path, through the coupling of the tie nets, and hold stayed at +11.8 ps.

==============================  ================  ================
figure                          signoff-17        signoff-19
==============================  ================  ================
setup at SS / TT / FF           +1.7 / +99.2 /    +2.4 / +100.1 /
                                +151.5 ps         +151.2 ps
hold at FF                      +11.8 ps          +11.8 ps
placed standard cells           94,409            96,279
power at TT                     182.47 mW         182.48 mW
standard cells, idle            6.43 mW, 13.87%   6.43 mW, 13.87%
static drop VSS                 2.07%             2.07%
frozen                          not judged        5 of 5, 220 nets
                                                  rerouted, 1,870 cells
                                                  added, none moved
==============================  ================  ================

The project's own checks of the same target:

.. code-block:: text

   scan_shift_check: 220 spare flops checked, tied and left out of the chains; 0 listed as used
   scan_shift_check: PASS, 10 chains, 13132 scan flops, 220 spare flops, 1706 cycles
   four_state_check: PASS, in_ready, out_valid, hreadyout, hresp, out_start known from the end of the minimum reset on
   slvt_share: PASS, SLVT 9.17 % of cells, limit 32 %
   idle_ratio: PASS, idle 13.87 % of load, limit 15 %
   clock_layers: PASS, every trunk wire is on M5 to M7 or within its pin access
   spare_map: OPEN, largest distance 27.57 um, limit 20 um, listed as spare_reach in signoff/pending
   equivalence: PASS, final in 26 s

The spares' leakage is in the idle ratio. The reach of the spares is open
(``spare_reach``), as ``runs/eco-1.rst`` describes.
