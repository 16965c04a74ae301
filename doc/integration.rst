Integration notes
=================

The channelizer is one hard block, ``channelizer``, hardened flat on ASAP7 for
the long-life grade. The backend chip carries sixteen instances, one for each
coarse-channel group, and each instance stands alone with its own clocks,
resets and AHB-Lite slave. Signals inside the block use M1 to M7, and M8 and M9
carry its power mesh. Its ports and registers are specified in
``doc/interface.rst`` and its timing budgets in ``doc/specification.rst``.
Figures that need a layout are to be measured.

Hand-off views
--------------

The Makefile builds the views from a clean checkout (``make views``). The
layout that they come from is not signed off yet.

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
     - timing model for each corner, the slow one with the aging derate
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

The core is planned near 300 um by 200 um (1.5 : 1), and its final outline is to
be measured. Pins stand on three edges:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins
   * - west
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_sob``, ``in_tag``
   * - east
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_subband``,
       ``out_exponent``, ``out_tag``, ``out_start``
   * - north
     - AHB-Lite pins, ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The supply pins are on M9 and are fed by the top's grid. The block's static IR
drop limit of 3% per rail is its own share. The drop of the top's grid up to the
block's M9 pins adds to it and must fit the top's share.

Clocks
------

Both clocks enter at the north edge and are asynchronous to each other. No port
is on a divided or generated clock.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - clock
     - ``func``
     - ``shift``
     - insertion delay
     - skew at port registers
   * - ``core_clk``
     - 690 ps
     - 5.0 ns
     - to be measured
     - to be measured
   * - ``hclk``
     - 2.0 ns
     - 5.0 ns
     - to be measured
     - to be measured

The port budgets count from the mean arrival of the clock at the block's
registers. The top must therefore deliver each clock to the block's pin early by
the block's insertion delay, so that the block's port registers and the top's
registers on the same paths see the edge at the same instant. In the top's clock
tree the block's clock pin is a sink with that insertion delay. The figures
above come from the timing run after the block's clock tree.

The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that
each output drives 5 fF.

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
may be asserted alone or both together. After a core reset the block accepts no
beat until software sets CONTROL.enable, and then drops beats until ``in_sob``.

``in_ready`` and ``out_valid`` fall as soon as ``core_rst_n`` falls, without a
clock edge, because each is gated by a reset synchronizer of its own whose
clear the assertion reaches directly. These paths are false in the block's
constraints, so no timing covers the fall, and either signal may change close
to the sampling edge of the source or the sink. The source and the sink should
therefore be reset with the block, or treat the handshake in the cycle of the
assertion as void. The false paths rest on the minimum low time of 16
``core_clk`` cycles, and a shorter reset is outside the specification.

``core_rst_n`` has an input delay of 345 ps, the input budget of the ports, but
it counts from the ideal ``core_clk`` edge and not from the mean arrival like
the other ports. The block bounds its own path to the three reset synchronizers
so that both parts together stay within 690 ps. ``hresetn`` is an AHB-Lite
input with the bus budget of 800 ps, and the block samples it on ``hclk``
before its crossing into ``core_clk``.

``test_mode`` must stay at 0 in function. Synthesis merges the test-mode bypass
of the reset synchronizers into gates that keep a structural path from
``core_rst_n`` to the synchronized resets, which is harmless only with the
bypass off. The block's crossings are listed for the sign-off in
``signoff/channelizer.toml``. That path is listed there with the scheme
``other``, which the sign-off does not verify.

AHB-Lite
--------

The slave decodes ``haddr[15:0]`` and takes word transfers only. The top's
decoder drives ``hsel`` and the bus gives ``hready``. HBURST, HPROT and
HMASTLOCK are not used. The correction store is not reset and must be loaded
after power-up unless every segment runs with bypass.

Test
----

In function ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run at
5.0 ns with ``scan_en`` and ``test_mode`` at 1, and both resets inactive. The
block has ``SCAN_CHAINS`` chains, at present 10 in ``channelizer_pkg`` and set
from the first synthesis, each within one clock domain and at most 1,500 flops
long. The order of the flops in each chain is to come with the final netlist.

Figures to come
---------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - status
   * - core outline and pin positions
     - to be measured
   * - standard cells and SLVT share
     - to be measured
   * - setup and hold slack at each corner
     - to be measured
   * - clock insertion delay and skew at port registers
     - to be measured
   * - power at full load and the idle ratio
     - to be measured
   * - static IR drop per rail
     - to be measured
   * - segment time in cycles
     - to be measured by ``test=workload``
