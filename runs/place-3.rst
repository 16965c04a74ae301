place-3: one unit, port registers by their pins
===============================================

The placement of the design at one butterfly unit, on the RTL of commit
b9b92bd (66,521 synthesized cells). The generated core is 284.7 x 190.1 um at
61.8%, with an engine band of 26.8 um and a north band of 13.2 um; the macro
columns keep the widths of the plan. Ten scan chains are stitched, nine on
core_clk and one on hclk. Timing is at the slow corner with the constraints'
derates and uncertainty, ideal clocks and placement parasitics; the macro
figures rest on typical-only views and are estimates.

The floorplan keeps each sample port's registers in the rows nearest its pin:
the registers that an input reaches, where it reaches at most four, and those
that drive an output and at most four other endpoints (75 at the west edge,
84 at the east edge). Each port gets its own inclusive region, cut from the
edge band between neighbouring pins on row boundaries. The regions are made
after the scan swap, because the swap makes the flops anew and drops them
from any region.

=================================  ==============  ==============  ==============
figure                             no port rows    one band        rows by pins
=================================  ==============  ==============  ==============
worst setup slack                  -159.3 ps       -157.5 ps       -141.9 ps
total negative slack               -16,313 ps      -12,029 ps      -3,990 ps
setup endpoints                    646             408             313
hold endpoints (ideal clocks)      54              141             128
design area                        38,811 um2      38,512 um2      38,652 um2
=================================  ==============  ==============  ==============

The first column is the same netlist and floorplan with the regions lost at
the swap, the second one region for each edge band. In the band, the
registers sat in a cluster up to 170 um from their pins (``out_tag[7]``
-88.7 ps); in rows by their pins the output ports meet.

Placed figures: worst hold at the fast corner -12.0 ps before hold repair,
216 pins over the 70 ps transition limit (none in the first column), 128,262
instances with taps, 18.6% of them SLVT, 71% utilization. The transition
misses lie mostly on the input enable tree in the framer's band; a second
repair and legalization right after the setup repair was tried and made the
framer's paths worse by up to 540 ps, so it was taken back, and the misses are
left to the repair after global routing.

The early sign-off check (``signoff run signoff/channelizer.toml --early`` on
``3_place.def``) passed lock, placement (taps), constrained, exceptions and
sdc in 6 minutes, with the note that ``core_rst_n`` is timed by its delay
bound alone.

Worst paths
-----------

=====================================  =========================================  =======  ======
start                                  end                                        drivers  slack
=====================================  =========================================  =======  ======
``hresetn`` (800 ps input delay)       ``u_register_bridge.u_fabric_reset_sync``  2        -141.9
``out_ready`` (345 ps input delay)     ``u_output_drain.out_data[7]``             18       -59.0
``u_pass_sequencer.pass[0]``           ``u_pass_sequencer.issue_angles[33]``      22       -40.5
``g_unit[0]...weight_re[1][4]``        ``g_unit[0]...u_multiplier.re_re[1][19]``  27       -37.6
``in_valid`` (345 ps input delay)      ``u_framer.port_beat[10]``                 9        -30.2
=====================================  =========================================  =======  ======

* hresetn: the 800 ps input delay of the AHB-Lite budget counts inside the
  690 ps bound to the bridge's core synchronizer, so this path cannot meet
  as constrained.
* ``out_ready`` enables all 64 output data registers and ``in_valid`` all
  input beat registers, each through a buffer tree of fanout 64 and more,
  within the 345 ps that the input delay leaves.
* The pass sequencer's angle ends in a ripple of full adders; 16 of its 22
  drivers are buffers, since the sequencer's registers spread from x = 9 to
  201 um.
* The multiplier paths (251 endpoints) are the weight selection and first
  partial-product stage of the leg multipliers. The unit's registers spread
  from x = 35 to 260 um, far past the engine band.

Not run: the clock tree, hold repair, routing and the shift mode.

Floorplan checks
----------------

The floorplan generator's checks were each seen to fail once. A netlist with
one correction macro removed stopped it with ``expected 16 fakeram_256x128
and 1 fakeram7_64x256, found 15 and 1``; the pin script with the west pin row
left out stopped at ``port in_data[0] has no pin``; and the netlist of
place-3 first stopped it at ``engine band 26.78 um is under 30.0 um``, before
the least engine band was set to 20 um.
