Integration notes
=================

The channelizer is one hard block, ``channelizer``, hardened flat on ASAP7 for
the long-life grade. The backend chip carries sixteen instances, one for each
coarse-channel group, and each instance stands alone with its own clocks,
resets and AHB-Lite slave. Signals inside the block use M1 to M7, and M8 and M9
carry its power mesh. Its ports and registers are specified in
``doc/interface.rst`` and its timing budgets in ``doc/specification.rst``.

The block is signed off. Release 1.2 (commit d43425d, ``doc/release-1.2.rst``)
carries the layout of trial 3 of route-10 (flow and floorplan of commit
3512380, RTL of commit bda2dcc), and its whole sign-off run signoff-7 says
SIGNOFF PASS with 29 checks passed. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 3a12d8e (signoff-8) rebuilt the same layout and
says SIGNOFF PASS with the release bars too, and every project check that the
target runs passes, the clock-layer check included.
Release 1.1 (commit 5f0a378) carried the layout of route-9, signed off by
signoff-5 (``doc/release-1.1.rst``), and release 1.0 (commit e49e9ea) that of
route-8, whose sign-off run signoff-3 ended SIGNOFF OPEN
(``doc/release-1.0.rst``).

Every figure below names the run that made it, each recorded in ``runs/``. A
figure of an older run stands only where route-10, signoff-7 and signoff-8 give
none. "Not measured" marks a figure that no run gives, and "constraints" or
"specification" marks a value that the design sets rather than measures.

Hand-off views
--------------

The Makefile builds the views from a clean checkout (``make views``). The
LEF and the two Liberty models of release 1.2 are kept in ``views/``, with
the checksums of the GDS, netlist and SPEF of route-10's build in
``views/manifest.sha256``. The rebuilt checks of signoff-7 and signoff-8 found
the kept LEF and models equal to those of the layout that they signed off. The
GDS records the time of its merge, so its checksum holds for route-10's build
only, and signoff-8's rebuild of the same DEF wrote a GDS with another one.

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

The outline is frozen with the RTL. The core lies 2.16 um inside the die on
every side, so no cell of the block comes nearer than that to its edge.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - figure
     - value
     - run
   * - die
     - 290.736 x 196.560 um (57,147 um2)
     - signoff-7
   * - core
     - 286.416 x 192.240 um (55,061 um2)
     - signoff-7
   * - starting utilization
     - 61.4%
     - route-10

``flow/floorplan.py`` places the pins of each row at equal steps along its
span, in dictionary order of their names, from south to north on the west and
east edges and from west to east on the north edge. The sample rows run from
8 um above the core's lower edge to the top of the north macro row. The
positions below are the pin centres in the LEF of route-10 (``views/``), after
the snap to the routing tracks, and the pitch is the mean step between them.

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
     - y = 11.244 to 177.948
     - 2.193
   * - east
     - M4
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_subband``,
       ``out_exponent``, ``out_tag``, ``out_start``
     - 86
     - y = 11.148 to 178.044
     - 1.963
   * - north
     - M5
     - AHB-Lite pins and ``hresetn``
     - 91
     - x = 46.092 to 133.116
     - 0.967
   * - north
     - M5
     - ``hclk`` and ``core_clk``
     - 2
     - x = 139.596 and 145.596
     -
   * - north
     - M5
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 23
     - x = 158.892 to 216.300
     - 2.609

The supply pins are the M9 straps of the block's grid (``flow/pdn.tcl``).
Fourteen VDD and fourteen VSS straps, 1.6 um wide and 1.0 um apart, repeat
every 20.16 um from the VSS strap at x = 6.36 um and run over the whole height
of the die (route-10's LEF). The top's grid feeds them from above.

The block's keep-out is its whole die. Its signal wiring uses M1 to M7 anywhere
in the core and its M8 and M9 straps run across it, so the top places no cell
and routes no wire over the block, and reaches M9 only at the supply pins. The
LEF of route-10 does not carry that keep-out by itself. It obstructs M1 and M2
over the whole core, M3 to M7 only where the block has shapes (between 28% of
the die on M7 and 85% on M4), M8 at the twelve strap pairs and M9 at the
fourteen strap pairs, and it leaves tracks free between them. The top must
therefore place its own routing blockage over the die on M1 to M9, open only at
the supply pins.

.. list-table:: Sixteen instances side by side
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - area of sixteen dies
     - 914,353 um2 (16 x 57,147.07 um2)
     - signoff-7
   * - row of sixteen, abutted
     - 4,651.8 x 196.6 um
     - signoff-7
   * - array of four by four, abutted
     - 1,162.9 x 786.2 um
     - signoff-7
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
     - 322.0 to 337.7 ps
     - 106.5 to 107.4 ps
     - route-10
   * - skew after the clock tree stage
     - 15.6 ps
     - 0.9 ps
     - route-10
   * - mean arrival at the registers, extracted
     - 324.5 ps at SS, 248.9 ps at TT, 208.6 ps at FF
     - 102.4 ps at SS, 79.4 ps at TT, 67.3 ps at FF
     - signoff-7
   * - port registers from the mean arrival, SS
     - 20.0 ps, 262 registers (limit 34.5 ps)
     - 0.8 ps, 85 registers (limit 100 ps)
     - signoff-7
   * - port registers from the mean arrival, TT and FF
     - 18.6 ps and 18.0 ps
     - 0.8 ps and 1.0 ps
     - signoff-7

The port budgets count from the mean arrival of each clock at the block's
registers. The top must therefore deliver each clock to the block's pin early by
the block's mean insertion delay, so that the block's port registers and the
top's registers on the same paths see the edge at the same instant. In the top's
clock tree the block's clock pin is a sink with that insertion delay. The
extracted mean arrival that the sign-off times against is the figure to use,
at the corner that the top times.

The spread of the block's own port registers around the mean arrival is inside
its budgets. The room of at least 14.5 ps that signoff-7 leaves under the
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
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 345 ps, 0 ps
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

In ``shift`` every port has 1,500 ps outside each way. The inside budget of a
sample input is 690 - 20 - 345 = 325 ps, of a sample output 360 ps, and of an
AHB-Lite path 1,140 ps. Every port path meets these budgets in signoff-7, and
the inputs of the sample ports, ``out_ready`` among them, set the worst setup
slack of the whole block at every corner. The table gives the worst slack of each kind of port path, from the sign-off's
slack items and its timing of each endpoint.

.. list-table:: Worst port slacks in ``func``, signoff-7
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - SS
     - TT
     - FF
   * - input to register, setup
     - +32.1 ps
     - +118.9 ps
     - +167.0 ps
   * - register to output, setup
     - +110.4 ps
     - +177.7 ps
     - +212.2 ps
   * - input to register, hold
     - +48.8 ps
     - +26.2 ps
     - +13.7 ps
   * - register to output, hold
     - +94.3 ps
     - +69.0 ps
     - +48.4 ps

The worst input paths run from ``in_valid`` to ``u_framer.port_wake`` at SS,
from ``out_ready`` to ``u_output_drain.send_pointer[2]`` at TT and from
``in_data[23]`` to ``u_framer.port_beat[23]`` at FF. The worst output paths
start at ``u_output_drain.send_pointer[3]`` and end at ``out_exponent[3]``
(``out_exponent[4]`` at FF). For hold, the worst input path is ``hwdata[12]``
into ``u_register_bridge.held_data[12]`` at every corner, and the worst output
path ends at ``out_data[55]`` at SS and TT and at ``hresp`` at FF. The worst
hold slack of the block, +11.8 ps at FF, lies inside the correction store. The
32.1 ps behind the input budgets at SS are the block's margin and not part of
the budget, so the top must keep within the input delay.

``core_rst_n`` is the exception. Its input delay counts from the ideal
``core_clk`` edge and not from the mean arrival, and the block bounds its own
path to the three reset synchronizers so that both parts together stay within
690 ps (met by 175.3 ps at SS in signoff-7). ``hresetn`` is an AHB-Lite input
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

.. list-table:: Models against flat timing, route-10 (``make views-check`` on the views of signoff-7's layout)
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
     - 0.899
     - 1.001
     - -5.45 ps
     - 0
   * - clock to output, early
     - slow
     - 260
     - 1.046
     - 0.994
     - -7.55 ps
     - 0
   * - setup
     - slow
     - 286
     - 1.000
     - 1.000
     - +0.14 ps
     - 0
   * - hold
     - slow
     - 290
     - 1.000
     - 1.000
     - -0.13 ps
     - 0
   * - clock to output, late
     - fast
     - 260
     - 0.903
     - 1.005
     - +3.52 ps
     - 0
   * - clock to output, early
     - fast
     - 260
     - 1.046
     - 0.994
     - -3.71 ps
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
     - -0.09 ps
     - 0

The check passes at both corners, with all 1,096 arcs of each model within
2 ps or 2% of flat timing. The models are written with the inputs of a gate
that one signal drives timed one by one, as the sign-off times them
(``tools/README.rst``), so their setup and hold arcs now agree with flat timing
to 0.14 ps. On route-9's views, written with such inputs taken as switching
together, the same check failed on 343 arcs at the slow corner and 311 at the
fast one, each on the safe side. The LEF's pins pass their own check on the
views of signoff-7's layout. OpenSTA's own model writer, tried on route-9's
netlist and parasitics, missed flat timing on 834 arcs at each corner
(``tools/README.rst``), so it does not write the models.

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

Power was taken in signoff-7 on the final netlist of route-10 at the typical
corner (TT, 0.70 V), in mode ``func``, with the activity of the bench run
``test=workload`` over its load window (74,022 to 94,455 ns, inputs at full
rate), and signoff-8's main run read the same figures on its rebuild. The idle
figures come from signoff-8's power check of the same layout over the idle
window of the same run (102,709 to 104,809 ns, no valid input, clocks
running), run as ``signoff run --only power -D window=idle``, and the idle
ratio is that of ``scripts/idle_ratio.py`` on signoff-8's two reports. The
memories' views are typical only, and the sign-off adds the specification's
estimate of 4 mW for each 256x128 macro and 3 mW for the 64x256 to the power
of each memory, so every figure that includes the memories is an estimate.
Glitch power is left out, because the activity comes from a run without cell
delays.

.. list-table::
   :header-rows: 1
   :widths: 38 22 22 18

   * - figure
     - one instance
     - sixteen instances
     - run
   * - standard cells under load
     - 64.24 mW
     - 1,027.9 mW
     - signoff-7
   * - of which the clock network
     - 14.35 mW
     - 229.5 mW
     - signoff-7
   * - memories under load, estimate
     - 121.46 mW
     - 1,943.4 mW
     - signoff-7
   * - of which the added estimate
     - 67 mW (16 x 4 mW + 3 mW)
     - 1,072 mW
     - specification
   * - whole instance under load, estimate
     - 185.71 mW
     - 2,971.3 mW
     - signoff-7
   * - supply current under load, estimate
     - 265.3 mA
     - 4,245 mA
     - signoff-7
   * - standard cells idle
     - 8.25 mW
     - 132.0 mW
     - signoff-8
   * - idle over load, standard cells
     - 12.85% (limit 15%)
     - the same
     - signoff-8
   * - memories idle, estimate
     - 115.97 mW
     - 1,855.6 mW
     - signoff-8
   * - whole instance idle, estimate
     - 124.23 mW
     - 1,987.6 mW
     - signoff-8
   * - supply current idle, estimate
     - 177.5 mA
     - 2,839 mA
     - signoff-8

The sixteen-instance figures are sixteen times those of one instance. The
supply current is the power divided by the 0.70 V of the typical corner at
which the sign-off took it. The standard cells' share is the sign-off's
clock, sequential and combinational power (14.35, 27.84 and 22.05 mW), and
the memories' share is the rest, 54.46 mW from their own views and the added
67 mW. The memories' idle figure is the instance's less its standard cells,
and carries the same added 67 mW, since the estimate takes no account of
activity. The sign-off takes power at the typical corner only.

The static drop is measured from the block's M9 pins, taken as ideal supplies,
to the cells at the power of the load window. The drop of the top's grid up to
the M9 pins adds to it, so the top must keep its own share. Both rails meet the
specification's 3% and the sign-off's 5%.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - rail
     - worst static drop inside the block
     - run
   * - VDD
     - 2.56% (17.9 mV), at a clock tree buffer north of the overlap store,
       (114.6, 71.0) um
     - signoff-7
   * - VSS
     - 2.40% (16.8 mV), at a clock tree buffer at (124.7, 110.7) um
     - signoff-7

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
   the third or fourth may get either response.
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

Test
----

In function ``scan_en`` and ``test_mode`` must both be 0. ``test_mode`` must
stay at 0, because synthesis merges the test-mode bypass of the reset
synchronizers into gates that keep a structural path from ``core_rst_n`` to
the synchronized resets, which is harmless only with the bypass off. That
path is listed in ``signoff/channelizer.toml`` with the crossing scheme
``other``, which the sign-off does not verify.

In ``shift`` both clocks run at 5.0 ns with ``scan_en`` and ``test_mode`` at 1
and both resets held inactive. Each chain runs on one clock, takes its input
at ``scan_in`` and gives its output at ``scan_out`` of the same index.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flops per chain
     - run
   * - 0, 1, 3, 5 and 7
     - ``core_clk``
     - 1,441
     - route-10
   * - 2, 4, 6 and 8
     - ``core_clk``
     - 1,442
     - route-10
   * - 9
     - ``hclk``
     - 89
     - route-10

The ten chains (``SCAN_CHAINS`` in ``channelizer_pkg``) hold 13,062 flops,
12,973 on ``core_clk`` and 89 on ``hclk``, within the stitch's bound of 1,500
a chain. The lengths are counted from the stitch's chain list of route-10's
layout, and the order of the flops in each chain comes with the final netlist.
The project's shift check passed on the final netlist of route-10's layout,
shifting all ten chains for 1,698 cycles (signoff-8).

Of the 13,068 flops of route-10's final netlist, the six below are on no chain.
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
     - signoff-7
   * - input samples per second per instance at 1.45 GHz
     - 525 MS/s
     - signoff-7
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

Release 1.2 leaves these open. The first stands in ``signoff/pending`` with
its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - item
     - figure
     - run
   * - instances against about 80,000 planned
     - 109,856 in the final layout, of which 3,416 taps
     - route-10
   * - global-route overflow
     - 32 tracks after the first route and 49 handed to detailed routing,
       with no router violation
     - route-10
   * - equivalence with the RTL
     - 107 of the 13,070 register next states met in 64 random runs of 20,000
       cycles but not proved, although the check passes
     - signoff-7

Two items of release 1.1 are closed. The clock trunk wires above the leaf
buffers lie on M5 to M7 beyond their pin access (clock-layer check passed in
signoff-8, where route-9 kept 0.31 um on M4), and the models meet flat timing
at both corners (see Timing models).

The design rules at an abutted edge and the dynamic drop were not measured.
The DRC deck of signoff-7 ran on 120 of the die's 600 windows. Equivalence was
checked with ``scan_en`` and ``test_mode`` at 0 only, so scan mode rests on the
shift check.
