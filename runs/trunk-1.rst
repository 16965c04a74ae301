trunk-1: the clock-layer check's full rule, the trunk step and scan_en's timing
===============================================================================

Release 1.8 holds every clock trunk net of the released layout to M5 to M7
and times ``scan_en`` in the shift mode. All runs used eight threads (four in
the probe of the routing step) on the commits of release 1.8, with the frozen
RTL and scripts of release 1.6 and the ECO patches of release 1.7.

The check's rule
----------------

Up to release 1.7 ``scripts/clock_layers.py`` counted a clock gate's clock pin
as a sink, so a net that fed a clock gate, or a register beside tree cells,
was a leaf net and its wires were only summed. The check now classes a net as
the flow does (``flow/clock_trunk_nets.tcl``): a trunk net has a buffer, an
inverter or a clock gate's clock pin among its sinks. The written bad input
``tests/cases/checks/clock_gate_feed`` (a buffer that drives only a clock
gate's clock pin over 140 um of M3) passed the check of release 1.7 (2 trunk
and 2 leaf nets, 140.0 leaf um on M3) and fails the new one (``clk_root M3
140.000 um``, FAIL); ``make test`` runs it.

On route-15's routed DEF before the flow's ECO stage, the full rule finds 619
trunk nets and 1,099 leaf nets, and release 1.7's script 549 and 1,169; both
pass there.

The base
--------

The flow's ECO stage repairs the trunk with the same check. In a first build
with the full rule there, on release 1.7's constraints, the stage listed in
each of its five rounds the nets and lengths that it lists under the old rule
(2, 1, 3, 2 and 0 nets, from ``clknet_6_5_0__015479_`` with 0.620 um of M3
in the first). A second build also left out ``test_mode``'s input delays in
every mode: its netlist after the ECO stage differed from route-15's (the ECO
lifts ``test_mode``'s case analysis to repair slew below it), so the layout
mode keeps them. A third build, with those delays back and the stage under
the old rule for comparison, gave the same rounds, and ``make trunk`` rebuilt
route-15 from synthesis in 13 minutes with the netlist and SPEF checksums of
``views/manifest.sha256`` and the final DEF of release 1.7's record
(f11f67eb...); ``views/`` rebuilt equal. The release's flow runs the full
rule, and its clean-checkout run (signoff-22) rebuilt route-15 with it: the
same five rounds and the same final DEF, f11f67eb.

The spare base and the fix rebuilt on this host with the netlist checksums of
``views/spares/`` and ``views/r7_1/``, but not with their SPEF checksums: the
rebuilt LEFs differ from the kept ones in M3 obstruction shapes at x = 149.9
to 196.8 um, y = 186.3 to 187.3 um, near the test pin row, and the Liberty
values in their fifth digit. The spare plan was the same (13 spares without
pin access in the first round, 21 fillers blocked, then every tie net
routed). The clean-checkout build of signoff-22 on this host repeated this
build: the DEFs of the spare base (383cd131...), the fix and the trunk step
(b1b29afc...), and the release's netlist and SPEF have the same checksums.
The release's views come from this host's build.

The trunk step
--------------

``make trunk`` ran the full rule on the fix's layout: 619 trunk nets and
1,099 leaf nets, trunk wire on M2 25.7 um, M3 11.3 um and M4 27.1 um, all
within 0.2 um of the nets' cells, and PASS. The step listed no net and routed
none, so its DEF is the fix's (b1b29afc...), and its check after the step
passes with the same figures. Its views carry ``scan_en``'s setup arcs:

.. list-table::
   :header-rows: 1

   * - corner
     - against
     - setup arc, ps
     - hold arc, ps
   * - slow
     - ``core_clk``
     - 1,784 to 1,932
     - -152 to -237
   * - slow
     - ``hclk``
     - 1,226 to 1,355
     - -657 to -746
   * - fast
     - ``core_clk``
     - 839 to 888
     - -31 to -52
   * - fast
     - ``hclk``
     - 601 to 645
     - -321 to -343

The fix's views of release 1.7 have the hold arcs alone.

Since the step routed nothing, its routing was tried in a probe: two trunk
nets of the fix's layout, ``clknet_leaf_4_core_clk`` (a clock gate and a
buffer) and ``clknet_leaf_3_core_clk`` (a clock gate and three memory clock
buffers), were routed again by ``eco/route_nets.tcl`` with the trunk's layer
range and length bounds and every other wire held (65 s). The first came out
on M5 to M7 beyond its pin access. The second kept 27 wires, 14.49 um, on M2
to M4 beyond 0.2 um of its cells, between x = 205 and 214 um and y = 87 and
92 um, with or without the global router's clock layer range; the check then
fails. Where the check lists a net on a later layout, the step therefore fails
rather than pass a low hop, and such a net needs the flow's repair, which can
move a load, or fewer held wires.

The constraints
---------------

The shift mode now leaves ``scan_en`` free, with 1,500 ps outside against
both clocks; ``test_mode``'s input delays stand only in the layout mode. On
the first build's layout, sign-off's sdc, constrained and exceptions checks
passed with these constraints (23, 19 and 3 items).
