place-2: placement with the constraint and repair fixes
=======================================================

The placement after the fixes listed in place-1, on the RTL of commit ac3cd72
with ``rtl/framer.sv`` and ``rtl/output_drain.sv`` from the working tree. The
floorplan is the generated one (core 302.4 x 203.0 um, engine band 44.5 um,
north band 26.2 um), with the scan swap, 16 stitched chains (15 on core_clk,
one on hclk) and setup repair on the global placement. Timing is at the slow
corner with the constraints' derates and uncertainty, ideal clocks and
placement parasitics. The macro timing rests on typical-only views, so every
figure that involves a macro is an estimate.

=====================  =============  =============
figure                 place-1        place-2
=====================  =============  =============
worst setup slack      -499.7 ps      -157.5 ps
without the reset      -499.7 ps      -38.0 ps
crossing below
total negative slack   -340,507 ps    -4,536 ps
setup endpoints        4,463          345
worst hold (ideal)     -4.1 ps        -5.4 ps
hold endpoints         78             173
slew violations        14             0
design area            44,737 um2     44,360 um2
utilization            73%            72%
=====================  =============  =============

Placement grew the cell area from 13,600 um2 at the floorplan to about
20,300 um2, mostly in buffers for the 70 ps transition limit. The placed
design has 178,699 instances, taps included, of which 15.9% are SLVT. Hold is
left for the clock tree stage.

The early sign-off check (``signoff run signoff/channelizer.toml --early`` on
``3_place.def``) passed lock, placement (taps), exceptions, constrained and
sdc, with the note that ``core_rst_n`` is timed by its delay bound alone.

Worst paths
-----------

===========================================  =====================================  =======  ======
start                                        end                                    drivers  slack
===========================================  =====================================  =======  ======
``hresetn`` (port, 800 ps input delay)       ``u_fabric_reset_sync.stage[0]/D``     2        -157.5
``g_unit[1]...leg0_weight_re[12]``           ``g_unit[1]...u_leg0.im_re[3][18]``    23       -38.0
``out_ready`` (port, 345 ps input delay)     ``u_output_drain.fifo_count[1]``       18       -37.5
``u_pass_sequencer.pass[0]``                 ``u_pass_sequencer.issue_angles[70]``  22       -36.7
``u_output_drain.segment_tag[2]``            ``out_tag[2]`` (port)                  13       -24.0
``core_rst_n`` (port)                        ``out_valid`` (port)                   --       -20.0
===========================================  =====================================  =======  ======

The driver count is that of the path, repair buffers included.

* The hresetn path cannot meet its bound as written: the port's input delay of
  800 ps counts within the 690 ps maximum delay to the synchronizer of the
  bridge's core half. The miss is set by the constraints, not the layout.
* The butterfly paths (245 endpoints, the worst -38 ps) are the weight
  selection and first partial-product stage of the leg multipliers, 8 of the
  23 drivers being repair buffers. The units' registers spread over most of
  the die (x from 11 to 270 um for unit 0), well beyond the 44.5 um engine
  band.
* ``out_ready`` feeds the drain's state through some 18 cells, 15 of them
  buffers on the way from the east pin to the drain logic, which lies near the
  middle of the die, within the 345 ps left after its input delay.
* The angle path of the pass sequencer ends in an eight-bit ripple of full
  adders after a wire from the pass register.
* ``out_tag`` is driven by ``segment_tag`` directly, and that register sits
  with the drain logic, about 150 um from its pin, so twelve buffers carry
  it there.
* ``out_valid`` is reached from ``core_rst_n`` through the reset bypass,
  which case analysis does not cut (place-1).

Not checked here: the clock tree, hold repair, routing and the shift mode's
timing, which the flow does not reach yet.
