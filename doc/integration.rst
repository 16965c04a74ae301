Integration notes
=================

The channelizer is one hard block, ``channelizer``, hardened flat on ASAP7 for
the long-life grade. The backend chip carries sixteen instances, one for each
coarse-channel group, and each instance stands alone with its own clocks,
resets and AHB-Lite slave. Signals inside the block use M1 to M7, and M8 and M9
carry its power mesh. Its ports and registers are specified in
``doc/interface.rst`` and its timing budgets in ``doc/specification.rst``.

Release 1.9 is route-16 with release 1.8's ECO steps made again on it.
Route-16 is route-15 up to the flow's ECO stage, whose new clock-path slew
repair resized 22 times the clock tree's own buffers, so that every clock pin,
not only the registers', meets the 40 ps clock-path limit of the constraints
(``runs/route-16.rst``); its instances, pins, scan chains, placement before
the ECO, clock tree and global routes are route-15's. On route-16 the
release has 110 islands of spare cells in its fill, the fix of design review
finding R7-1 made on two of them in metal and vias alone, and the clock
trunk step, which found no trunk net below M5. The ECO steps, their patches
and their sign-off configurations are described in ``doc/eco.rst``. The
released layout is signed off by signoff-23 (``make signoff`` from a clean
checkout, with ``--record``). Sign-off's frozen check holds the released
layout to its spare base (base layers, ports, pins, pin order and outline
unchanged). Release 1.8 (commit 90749a0, on route-15) is kept in
``doc/release-1.8.rst`` with the notes of earlier releases; release 1.7's
spare base and fix configurations stay in the tree for reference and ran on
route-15 (signoff-19, signoff-20).

Every figure below names the run that made it, each recorded in ``runs/``.
Most tables below were measured on route-15 (signoff-17, signoff-22) and were
not measured again on route-16. Figures of the stages before the ECO (pins,
scan chains, floorplan, buffers, overflow) hold for route-16 as they stand.
Signoff-23 measured the release's timing again, and moved these figures:
setup at SS +2.4 to +1.2 ps (the same sample input path), hold at FF +11.8 to
+10.2 ps, worst port skew 28.8 to 25.7 ps, setup at TT and FF +99.5 and
+151.2 to +103.3 and +155.4 ps, ``scan_en`` at SS +1,229.9 to +1,228.5 ps,
mean core_clk arrival at SS 338.2 to 338.9 ps, power 182.48 to 182.50 mW and
the idle share 13.87 to 13.88%; drop, signal slew and the register clock pin
slew at TT are unchanged within 0.1 (``runs/signoff-23.rst``). A port slack
or model figure below that signoff-23 did not give is route-15's.
"Not measured" marks a figure that no run gives, and "constraints" or
"specification" marks a value that the design sets rather than measures.

Hand-off views
--------------

The Makefile builds the views of the release with ``make trunk`` into
``build/channelizer/trunk/views``. The LEF and the two Liberty models of
release 1.9 are kept in ``views/trunk/``, with the checksums of the GDS,
netlist and SPEF of its build in ``views/trunk/manifest.sha256``; those of
route-16 (``make views``) are in ``views/``, and those of release 1.7's fix
and spare base, both on route-15, in ``views/r7_1/`` and ``views/spares/``.
The LEF pins of release 1.9 equal release 1.8's, pin for pin. The
fix's and the spare base's were written on the host of release 1.7: a
rebuild on another host gave the same netlists but M3 wiring that differs in
a few shapes near the test pin row, and so other LEF obstructions, SPEF and
Liberty figures in their fifth digit (``runs/trunk-1.rst``). The rebuilt check of each sign-off run compares the kept LEF
and models with those of the layout that it signs off. The LEF pins of all
four layouts have the same shapes, layers and edges. The LEFs differ in
their obstructions, which follow the ECO wiring, and in the place of the two
supply pins, which come first in the ECO layouts because their databases are
read from the spliced DEF. The GDS records the time of its merge, so its
checksum holds for one build only, and a rebuild of the same DEF writes a GDS
with another one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the merged layout of the block
   * - LEF
     - outline, pins and obstructions for the top's placement and routing
   * - Liberty
     - timing model for the slow and the fast corner (see Timing models)
   * - netlist
     - the final gate-level netlist, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``
   * - kit set-up
     - the scripts that build the long-life derates and limits from the
       installed kit

Outline and pins
----------------

The floorplan script sizes the outline from the cell area of each synthesis,
so the die of releases 1.4 to 1.6 is smaller than release 1.3's (290.736 x
196.560 um).
The core lies 2.16 um inside the die on every side, so no cell of the block
comes nearer than that to its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - figure
     - value
     - run
   * - die
     - 287.712 x 194.400 um (55,931 um2)
     - signoff-17
   * - core
     - 283.392 x 190.080 um (53,867 um2)
     - signoff-17
   * - starting utilization
     - 61.4%
     - route-15

``flow/floorplan.py`` places the pins of each row at equal steps along its
span, in dictionary order of their names, from south to north on the west and
east edges and from west to east on the north edge, except that each
handshake's valid pin follows its ready pin (``in_valid`` after ``in_ready``
at y = 155.676 um, ``out_valid`` after ``out_ready`` at y = 150.396 um). The
sample rows run from 8 um above the core's lower edge to the top of the north
macro row. The positions below are the pin centres in the LEF of route-15
(``views/``), after the snap to the routing tracks, and the pitch is the mean
step between them. Every signal and supply pin lies where it lay in release
1.5. Against release 1.4 the pins keep their edges and layers, the two valid
pins moved beside their ready pins, and the sample rows reach 2.16 um further
north with the taller row corridor.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 8 20 12

   * - edge
     - layer
     - pins
     - count
     - span (um)
     - pitch (um)
   * - west
     - M4
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_sob``, ``in_tag``
     - 77
     - y = 11.292 to 180.108
     - 2.221
   * - east
     - M4
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_subband``,
       ``out_exponent``, ``out_tag``, ``out_start``
     - 86
     - y = 11.148 to 180.204
     - 1.989
   * - north
     - M5
     - AHB-Lite pins and ``hresetn``
     - 91
     - x = 44.364 to 131.388
     - 0.967
   * - north
     - M5
     - ``hclk`` and ``core_clk``
     - 2
     - x = 137.868 and 143.868
     -
   * - north
     - M5
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 23
     - x = 157.164 to 214.572
     - 2.609

The supply pins are the M9 straps of the block's grid (``flow/pdn.tcl``).
Fourteen VDD and fourteen VSS straps, 1.6 um wide and 1.0 um apart, repeat
every 20.16 um from the VSS strap at x = 6.36 um and run over the whole height
of the die (route-15's LEF). The top's grid feeds them from above.

The block's keep-out is its whole die. Its signal wiring uses M1 to M7 anywhere
in the core and its M8 and M9 straps run across it, so the top places no cell
and routes no wire over the block, and reaches M9 only at the supply pins. The
LEF of route-15 does not carry that keep-out by itself. It obstructs M1 and M2
over the whole core, M3 to M7 only where the block has shapes, M8 at the
twelve strap pairs and M9 at the fourteen strap pairs, and it leaves tracks
free between them. The top must
therefore place its own routing blockage over the die on M1 to M9, open only at
the supply pins.

.. list-table:: Sixteen instances side by side
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - area of sixteen dies
     - 894,899 um2 (16 x 55,931.21 um2)
     - signoff-17
   * - row of sixteen, abutted
     - 4,603.4 x 194.4 um
     - signoff-17
   * - array of four by four, abutted
     - 1,150.8 x 777.6 um
     - signoff-17
   * - channel between two instances
     - set by the top's routing
     -
   * - design rules at an abutted edge
     - not measured
     -

Side by side, the east pin row of one instance faces the west pin row of the
next. Both rows are on M4 and both reach the top, so the top must leave a
channel for 163 sample wires between each pair, or place the instances so that
those edges face its own logic. No layout with two instances has been checked
against the design rules.

Clocks
------

Both clocks enter at the north edge and are asynchronous to each other. No port
is on a divided or generated clock.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - figure
     - ``core_clk``
     - ``hclk``
     - run
   * - period in ``func``
     - 690 ps
     - 2.0 ns
     - constraints
   * - period in ``shift``
     - 5.0 ns
     - 5.0 ns
     - constraints
   * - setup and hold uncertainty
     - 20 ps, 8 ps
     - 60 ps, 8 ps
     - constraints
   * - insertion delay after the clock tree stage
     - 334.9 to 353.2 ps
     - 75.2 to 75.6 ps
     - route-15
   * - skew after the clock tree stage
     - 18.2 ps
     - 0.4 ps
     - route-15
   * - mean arrival at the registers, extracted
     - 338.2 ps at SS, 257.5 ps at TT, 213.9 ps at FF
     - 72.8 ps at SS, 55.8 ps at TT, 46.7 ps at FF
     - signoff-17
   * - port registers from the mean arrival, SS
     - 28.8 ps, 263 registers (limit 34.5 ps)
     - 0.6 ps, 84 registers (limit 100 ps)
     - signoff-17
   * - port registers from the mean arrival, TT and FF
     - 24.4 ps and 21.9 ps
     - 0.6 ps and 0.6 ps
     - signoff-17

The port budgets count from the mean arrival of each clock at the block's
registers. The top must therefore deliver each clock to the block's pin early by
the block's mean insertion delay, so that the block's port registers and the
top's registers on the same paths see the edge at the same instant. In the top's
clock tree the block's clock pin is a sink with that insertion delay. The
extracted mean arrival that the sign-off times against is the figure to use,
at the corner that the top times.

The spread of the block's own port registers around the mean arrival is inside
its budgets. The room of at least 5.7 ps that signoff-17 leaves under the
34.5 ps bound belongs to the block and is not offered to the top. The budgets
hold no allowance for skew between the top's registers and an instance, or
between instances, because the uncertainty is spent inside the block. Any
skew between a top register's clock and the mean arrival of an instance comes
out of the top's outside budget for setup, and out of its own hold margin over
the minimum delay of 0 ps. A top register that
serves several instances, as the AHB-Lite master does, must meet the budget of
each instance with the skew between them inside it.

Port budgets
------------

The budgets come from ``constraints/channelizer.sdc`` and the limits in
``signoff/channelizer.limits.toml``. Outside delays count from the mean clock
arrival at the block's registers. The top's path from its register to an input
pin may take at most the input delay, and its path from an output pin to its
register at most the output delay, each including the top's own skew and
setup. The minimum delays of 0 ps mean that the same paths must cover the top's
own hold requirement and skew. Every input is modelled as driven by a
``BUFx4_ASAP7_75t_R``, and every output as driving 5 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 40 14 16 14 16

   * - ports
     - clock
     - input, max and min
     - output, max and min
     - run
   * - ``in_valid``, ``in_data``, ``in_sob``, ``in_tag``, ``out_ready``
     - ``core_clk``
     - 345 ps, 0 ps
     -
     - constraints
   * - ``in_ready``, ``out_valid``, ``out_data``, ``out_subband``,
       ``out_exponent``, ``out_tag``, ``out_start``
     - ``core_clk``
     -
     - 310 ps, 0 ps
     - constraints
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``,
       ``hready``, ``hresetn``
     - ``hclk``
     - 800 ps, 0 ps
     -
     - constraints
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 800 ps, 0 ps
     - constraints
   * - ``scan_en``
     - held at 0
     -
     -
     - constraints
   * - ``test_mode``
     - held at 0, static
     -
     -
     - constraints
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 345 ps, 0 ps
     - 310 ps, 0 ps
     - constraints
   * - ``core_rst_n``
     - ``core_clk``, ideal edge
     - 345 ps, 0 ps
     -
     - constraints

In ``shift`` every port has 1,500 ps outside each way. ``scan_en`` is timed
only there, with 1,500 ps against each clock, and ``test_mode`` is held at 1
there and at 0 in ``func``: it is static and has no budget (see Test). The inside budget of a
sample input is 690 - 20 - 345 = 325 ps, of a sample output 360 ps, and of an
AHB-Lite path 1,140 ps. Every port path meets these budgets in signoff-17.
At every corner an input path sets the worst setup slack of the whole block,
at SS by only 1.7 ps. The worst path inside the block, into the write data of
a correction memory, has +19.4 ps at SS, an estimate on the memory's
typical-only view. The table gives the worst slack of each kind of port path,
from the sign-off's slack items and its timing of each endpoint.

.. list-table:: Worst port slacks in ``func``, signoff-17
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - SS
     - TT
     - FF
   * - input to register, setup
     - +1.7 ps
     - +99.2 ps
     - +151.5 ps
   * - register to output, setup
     - +62.8 ps
     - +159.0 ps
     - +207.6 ps
   * - input to register, hold
     - +43.4 ps
     - +23.4 ps
     - +12.2 ps
   * - register to output, hold
     - +113.1 ps
     - +74.9 ps
     - +52.9 ps

The worst input path at SS runs from ``in_data[58]`` into
``u_framer.port_beat[58]`` through six hold buffers, and at TT and FF from
``out_ready`` to ``u_output_drain.out_valid_raw``. The worst output path runs
from ``u_output_drain.send_pointer[2]`` to ``out_data[40]`` at SS and TT, and
from ``u_output_drain.send_pointer[0]`` to ``out_data[6]`` at FF. For hold,
the worst input path is ``hwdata[24]`` into ``u_register_bridge.held_data[24]``
at every corner, and the worst output path runs from
``u_register_bridge.response_read_data[14]`` to ``hrdata[14]`` at every
corner. The worst hold slack of the block (+11.8 ps at FF) lies inside it, on
the scan input of a sample port register. The 1.7 ps behind the input budgets
at SS are the block's margin and not part of the budget, so the top must keep
within the input delay.

``core_rst_n`` is the exception. Its input delay counts from the ideal
``core_clk`` edge and not from the mean arrival, and the block bounds its own
path to the three reset synchronizers so that both parts together stay within
690 ps (met by 106.5 ps at SS in signoff-17). ``hresetn`` is an AHB-Lite input
with the bus budget of 800 ps, and the block samples it on ``hclk`` before its
crossing into ``core_clk``.

Timing models
-------------

The Liberty model of each corner describes the block as one cell at its
ports. The top times each instance under the long-life set-up like any other
cell, with ``set_timing_derate -late -cell_delay 1.113`` and
``set_timing_derate -early -cell_delay 0.95`` on its cell delays. The models'
clock-to-output arcs are written without these derates and give the block's
timing only with them applied. The setup and hold arcs already carry the
derates, so the top must not derate them again (a ``-cell_check`` derate on
the instances would).

``make views-check`` compares each model, with its clock-to-output arcs
derated in this way, against flat timing of the final netlist with the same
parasitics and constraints, and allows 2 ps or 2% for each arc. The table gives
the median of model over flat and the worst difference of the model.

.. list-table:: Models against flat timing, route-15 (``make views-check`` on the views of signoff-17's layout)
   :header-rows: 1
   :widths: 24 10 10 14 14 14 14

   * - arcs
     - corner
     - arcs
     - as written
     - as the top uses them
     - worst difference
     - beyond 2 ps or 2%
   * - clock to output, late
     - slow
     - 260
     - 0.897
     - 0.998
     - -5.75 ps
     - 0
   * - clock to output, early
     - slow
     - 260
     - 1.044
     - 0.992
     - -7.42 ps
     - 0
   * - setup
     - slow
     - 286
     - 0.999
     - 0.999
     - +0.15 ps
     - 0
   * - hold
     - slow
     - 290
     - 0.999
     - 0.999
     - -0.21 ps
     - 0
   * - clock to output, late
     - fast
     - 260
     - 0.900
     - 1.002
     - +2.49 ps
     - 0
   * - clock to output, early
     - fast
     - 260
     - 1.045
     - 0.993
     - -3.49 ps
     - 0
   * - setup
     - fast
     - 286
     - 1.000
     - 1.000
     - +0.06 ps
     - 0
   * - hold
     - fast
     - 290
     - 1.000
     - 1.000
     - -0.07 ps
     - 0

The check passes at both corners, with all 1,096 arcs of each model within
2 ps or 2% of flat timing. On route-11's views the slow model missed on one
arc, the early clock-to-output arc of ``scan_out[1]``, whose path ran from
``g_unit[0].u_butterfly_unit.angles[13]`` over a long net to the north edge.
Each chain now ends on a flop near its ``scan_out`` (see Test), and that arc
is among those that pass. The models are written with the inputs of a gate
that one signal drives timed one by one, as the sign-off times them
(``tools/README.rst``), so their setup and hold arcs agree with flat timing
to 0.21 ps at both corners. On route-9's views, written with such inputs
taken as switching together, the same check failed on 343 arcs at the slow
corner and 311 at the fast one, each on the safe side. The LEF's pins pass
their own check on the views of signoff-17's layout. OpenSTA's own model
writer, tried on route-9's netlist and parasitics, missed flat timing on 834
arcs at each corner (``tools/README.rst``), so it does not write the models.

The models also keep arcs of ``core_rst_n`` that flat timing does not have.
These are a setup arc to ``core_clk`` and one to ``hclk``, each for rise and
fall, and combinational arcs to ``in_ready`` and ``out_valid``. They come from
the paths that the block's constraints declare false, from ``core_rst_n`` to
the register data pins, the clock gate enables and the outputs. The bound that
the constraints do apply, the delay to the reset synchronizers counted from
the ideal ``core_clk`` edge, is not in the models. The check passes these arcs
because ``flow/views_unmatched_ports.tsv`` lists them with this reason, and it
fails on any other arc without a flat path.

The top must therefore treat ``core_rst_n`` as an asynchronous reset. It
declares the models' arcs of ``core_rst_n`` false, including the paths through
``in_ready`` and ``out_valid`` (see Resets), and bounds its own path to the pin
by the input delay of 345 ps from the ideal ``core_clk`` edge (see Port
budgets). Timed through the setup arcs, the reset would be taken for a
synchronous input of both clocks, which it is not.

Power and supply
----------------

Power was taken in signoff-17 on the final netlist of route-15 at the typical
corner (TT, 0.70 V), in mode ``func``, with the activity of the bench run
``test=workload`` over its load window (74,022 to 94,455 ns, inputs at full
rate). The idle figures come from the power check that the same ``make
signoff`` ran next on the same layout over the idle window of that run
(102,709 to 104,809 ns, no valid input, clocks running), as ``signoff run
--only power -D window=idle``, and the idle ratio is that of
``scripts/idle_ratio.py`` on the two reports of signoff-17. The memories'
views are typical only, and the sign-off adds the specification's estimate of
4 mW for each 256x128 macro and 3 mW for the 64x256 to the power of each
memory, so every figure that includes the memories is an estimate. Glitch
power is left out, because the activity comes from a run without cell
delays.

.. list-table::
   :header-rows: 1
   :widths: 38 22 22 18

   * - figure
     - one instance
     - sixteen instances
     - run
   * - standard cells under load
     - 46.34 mW
     - 741.5 mW
     - signoff-17
   * - of which the clock network
     - 10.47 mW
     - 167.4 mW
     - signoff-17
   * - memories under load, estimate
     - 136.13 mW
     - 2,178.0 mW
     - signoff-17
   * - of which the added estimate
     - 67 mW (16 x 4 mW + 3 mW)
     - 1,072 mW
     - specification
   * - whole instance under load, estimate
     - 182.47 mW
     - 2,919.5 mW
     - signoff-17
   * - supply current under load, estimate
     - 260.7 mA
     - 4,171 mA
     - signoff-17
   * - standard cells idle
     - 6.43 mW
     - 102.8 mW
     - signoff-17
   * - idle over load, standard cells
     - 13.87% (limit 15%)
     - the same
     - signoff-17
   * - memories idle, estimate
     - 131.57 mW
     - 2,105.1 mW
     - signoff-17
   * - whole instance idle, estimate
     - 137.99 mW
     - 2,207.9 mW
     - signoff-17
   * - supply current idle, estimate
     - 197.1 mA
     - 3,154 mA
     - signoff-17

The sixteen-instance figures are sixteen times those of one instance. The
supply current is the power divided by the 0.70 V of the typical corner at
which the sign-off took it. The standard cells' share is the sign-off's
clock, sequential and combinational power (10.47, 17.60 and 18.28 mW), and
the memories' share is the rest, 69.13 mW from their own views and the added
67 mW. The memories' idle figure holds 64.57 mW from their own views and the
same added 67 mW, since the estimate takes no account of activity. The
sign-off takes power at the typical corner only. Against release 1.5
(signoff-13) the standard cells draw 0.21 mW less under load and 0.36 mW less
idle, and the idle ratio lies 1.13 points under its limit.

The static drop is measured from the block's M9 pins, taken as ideal supplies,
to the cells at the power of the load window. The drop of the top's grid up to
the M9 pins adds to it, so the top must keep its own share. Both rails meet the
specification's 3% per rail, the limit that signoff-17 judged them against.
Where the 3% is shared between the block and the top, the top's grid has
1.00% (7.0 mV) left on VDD and 0.93% (6.5 mV) on VSS (signoff-13 left 0.53%
and 0.97%).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rail
     - worst static drop inside the block
     - run
   * - VDD
     - 2.00% (14.0 mV), at a repair inverter in the pin channel of the S2
       memory column, (185.9, 132.0) um
     - signoff-17
   * - VSS
     - 2.07% (14.5 mV), at an inverter in the engine band, (139.3, 130.1) um
     - signoff-17

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - assertion and release
     - minimum low time
   * - ``core_rst_n``
     - asserted at any time, released at any time (the block synchronizes the
       release)
     - 16 ``core_clk`` cycles
   * - ``hresetn``
     - asserted at any time, released on an ``hclk`` edge, and taken as a
       synchronous reset
     - 4 ``hclk`` cycles

Both minimum lengths assume that both clocks run during the reset. Either reset
may be asserted alone or both together, in any order and with any overlap, and
neither has to be released first. A start from power-up runs as follows:

#. Start both clocks with ``core_rst_n`` and ``hresetn`` low and with
   ``test_mode`` and ``scan_en`` at 0.
#. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and ``hresetn``
   for at least 4 ``hclk`` cycles.
#. Release ``hresetn`` on an ``hclk`` edge and ``core_rst_n`` at any time.
#. Make the first register access at least 5 ``hclk`` cycles after
   ``core_rst_n`` rises. An access in the first 2 cycles gets ERROR, and one in
   the third or fourth may get either response. Cycle k is the one whose
   address phase is sampled at the k-th rising ``hclk`` edge after
   ``core_rst_n`` rises.
#. Load CORRECTION, which is not reset, unless every segment runs with
   CONTROL.bypass. After the reset CONTROL.enable is 0 and STATUS.idle is 1, as
   the loading order asks.
#. Write CONTROL.enable = 1 and start the input with a beat that has
   ``in_sob``. The framer drops every beat before it.

``in_ready`` and ``out_valid`` fall as soon as ``core_rst_n`` falls, without a
clock edge, because each is gated by a reset synchronizer of its own whose
clear the assertion reaches directly. These paths are false in the block's
constraints, so no timing covers the fall, and either signal may change close
to the sampling edge of the source or the sink. The source and the sink should
therefore be reset with the block, or treat the handshake in the cycle of the
assertion as void. The false paths rest on the minimum low time of 16
``core_clk`` cycles, and a shorter reset is outside the specification.
Since release 1.7 a control register write that meets a core reset pulse
shorter than the minimum still gets either ERROR with no effect or OKAY with
the write done (``doc/interface.rst``).

Test
----

In function ``scan_en`` and ``test_mode`` must both be 0. ``test_mode`` must
stay at 0, because synthesis merges the test-mode bypass of the reset
synchronizers into gates that keep a structural path from ``core_rst_n`` to
the synchronized resets, which is harmless only with the bypass off. That
path is listed in ``signoff/channelizer.toml`` with the crossing scheme
``other``, which the sign-off does not verify.

In ``shift`` both clocks run at 5.0 ns with ``test_mode`` at 1 and both resets
held inactive, and ``scan_en`` changes between the shift and capture cycles of
each pattern. Each chain runs on one clock, takes its input at ``scan_in`` and
gives its output at ``scan_out`` of the same index.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flops per chain
     - run
   * - 0 to 8
     - ``core_clk``
     - 1,449 (1,450 in chains 4 and 8)
     - route-15
   * - 9
     - ``hclk``
     - 89
     - route-15

``scan_en`` reaches the scan enables of 13,132 flops and the test enables of
79 clock gates through a tree of 602 buffers. ``shift`` times it at 5.0 ns
with 1,500 ps outside against each clock, and its worst path, into a scan
enable of the crossbar, meets that with +1,229.9 ps at SS (signoff-22). The
models give its setup arcs: at the slow corner the block needs ``scan_en``
up to 1,932 ps before the ``core_clk`` edge and 1,355 ps before the ``hclk``
edge at its pins, and 888 ps and 645 ps at the fast corner (``runs/trunk-1.rst``).
The top's scan controller must settle it within the shift period less these
times and its own skew. ``test_mode`` is static in each mode and has no
budget.

The ten chains (``SCAN_CHAINS`` in ``channelizer_pkg``) hold 13,132 flops,
13,043 on ``core_clk`` and 89 on ``hclk``, within the stitch's bound of 1,500
a chain. The lengths are counted from the stitch's chain list of route-15's
layout, and the order of the flops in each chain comes with the final netlist.
The project's shift check passed on the final netlist of route-15's layout,
where it traced every chain at the length above and shifted all ten for
1,706 cycles without an error (signoff-17).

All scan ports stand in the test pin row at the north edge (see Outline
and pins). Each chain starts on the flop of its clock domain nearest its
``scan_in`` and ends on the one nearest its ``scan_out``, so the long wire
between the pin row and the rest of the chain lies between two flops and not
at a port. In route-15's final layout the first flops of chains 0 to 8 lie
9.1 to 19.7 um from their ``scan_in`` and the last flops 13.3 to 27.2 um from
their ``scan_out``. The ``hclk`` chain's ends lie 60.8 and 88.1 um from its
ports, at the register bridge. The distances are taken from the flop's origin
to the pin's centre along x and y.

Of the 13,138 flops of route-15's final netlist, the six below are on no chain.
They are the only flops that are not scan flops.

.. list-table:: Flops on no chain
   :header-rows: 1
   :widths: 45 55

   * - flops
     - reason
   * - ``u_core_reset.first``, ``u_core_reset.second``
     - Stages of the core reset synchronizer. They keep their asynchronous
       clear, and no scan flop of the kit has one. ``test_mode`` = 1 bypasses
       them in scan.
   * - ``u_input_reset.first``, ``u_input_reset.second``
     - Stages of the reset synchronizer that gates ``in_ready``, kept for the
       same reason.
   * - ``u_output_reset.first``, ``u_output_reset.second``
     - Stages of the reset synchronizer that gates ``out_valid``, kept for the
       same reason.

Spare cells and later changes
-----------------------------

Release 1.7's layout holds 110 islands of spare cells, 1,870 cells and 1.76%
of the standard-cell area. Each island holds two sizes of inverter and
buffer, a NAND2, NOR2, AND2, OR2, XOR2, AO22, AOI22, OAI21 and AOI21, a scan
flop (SDFHx2), a flop with asynchronous set and reset (DFFASRHQNx1), and a
tie-high and tie-low cell. Their inputs are tied, their outputs open, and they
are named ``spare_<island>_<kind>``. ``spares.tsv`` in the build lists them.
No standard cell lies farther than 20 um from a spare, except 609 cells in
the full pin channel between ``u_buffer_s3`` and ``u_buffer_a3`` below
y = 25 um, up to 27.57 um (``runs/eco-1.rst``). The fix of R7-1 uses
``spare_i97_nor2`` and ``spare_i97_or2``. The 220 unused spare flops are on no
scan chain, and the scan shift check holds each to having its clock, data,
scan input and scan enable tied. A later functional change is taken as
``doc/eco.rst`` describes.

Throughput and registers
------------------------

One instance has one butterfly unit. A segment of 3,584 new input samples
(1,792 beats) gives 3,136 output samples (1,568 beats).

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - figure
     - value
     - run
   * - segment time at one unit
     - 9,871 cycles (limit 10,400 x units)
     - signoff-17
   * - input samples per second per instance at 1.45 GHz
     - 525 MS/s
     - signoff-17
   * - bank read to bank write
     - 14 cycles (limit 14)
     - function-2

The rate is the bench's figure from ``test=workload``. The slave decodes
``haddr[15:0]`` and takes word transfers only. The top's decoder drives
``hsel`` and the bus gives ``hready``. HBURST, HPROT and HMASTLOCK are not used.
The register map and the responses are given in ``doc/interface.rst``
(Register map).

Open items
----------

Release 1.9 leaves these open. Each stands in ``signoff/pending`` with its
figure and cause. The first three come from route-15's stages before the ECO,
which route-16 keeps; the ECO's clock repair resized and moved cells but
added none, and the ECO steps added only spares.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - figure
     - run
   * - instances against about 80,000 planned
     - 97,801 in the final layout for 59,612 synthesized cells, of which
       3,392 taps (88,668 on route-14)
     - route-15
   * - repair buffers against the aim of 19,800
     - 32,842 (6,853 setup, 17,475 slew and 8,514 hold buffers), against
       23,435 on route-14
     - route-15
   * - global-route overflow
     - 25 tracks after the first route and 53 handed to detailed routing,
       one track each, with no router violation (35 and 61 on route-14)
     - route-15
   * - reach of the spares
     - 609 standard cells farther than 20 um from every spare, at most
       27.57 um, all in one full pin channel
     - eco-1
   * - surviving mutants
     - the same eight as in release 1.6; none changes a port in the twelve
       runs, and the counters' carries need 65,536 events
     - function-3

The sign-off's own RTL check still rests 100 of its 42,024 compare points on
20,000 random cycles without a proof, but the equivalence step of ``make
signoff`` proves the whole final netlist, after the ECO, equal to the RTL with
``scan_en`` at 0 (signoff-23). The wires of every clock trunk net, a net with
a buffer, an inverter or a clock gate's clock pin among its sinks, stay on M5
to M7 beyond 0.2 um of their cells: 619 trunk nets (clock-layer check of
signoff-23, ``runs/signoff-23.rst``). Every one of the 14,871 clock pins lies
under the constraints' 40 ps clock-path limit on sign-off's extraction, worst
38.26 ps at SS and 32.50 ps at FF in both modes (clock-slew check of
signoff-23); sign-off 1.6d itself does not judge that limit, and the check
was not run at TT.

The design rules at an abutted edge and the dynamic drop were not measured.
The DRC deck of signoff-17 ran on 116 of the die's 580 windows of route-15,
and two further draws brought the cover to 234 windows. On route-14, with
the same die, sign-off's own draw and four further draws
covered 292 windows, and on route-12 fourteen draws covered at least 378
(``runs/drc-1.rst``). Equivalence was
checked with ``scan_en`` at 0 only, and the sign-off's own check also with
``test_mode`` at 0, so scan mode rests on the shift check.
