route-15: the access reset copy
===============================

The RTL of commit c281a39 gives the correction store and the bridge's core
half a reset copy of their own, ``u_access_reset``, so that a CORRECTION
write and its answer take a core reset at the same edge (design review R6-5).
Only ``rtl/channelizer.sv`` and ``rtl/register_bridge.sv`` changed; the twelve
bench runs, coverage and the mutant draw pass on it. The netlist has two more
flops, and the flow of release 1.5 (commit 4b50608) placed it anew. This record
shows what that placement cost and what was done about it. Every run used
eight threads and started from synthesis or from the floorplan.

The floorplan check
-------------------

The floorplan's timing repair buffered ``scan_en`` ahead of one clock gate's
test enable, and ``flow/post_floorplan.tcl``, which moves each gate's test
enable to ``scan_en``, stopped the flow because the pin was on neither
``scan_en`` nor a tie. The check now follows buffers back to the port
(commit c261211).

The setup lot after placement
-----------------------------

On release 1.5's netlist the repair after placement met its aim by sizing
alone. On this one sizing left 14 endpoints a few picoseconds short of the
margin that the repair keeps for the wires to come (worst slack +0.8 ps), and
the repair then inserted 8,308 repeaters, although its move list leaves
buffering out. The cleanup of release 1.5 took out the 4,299 buffers among
them and left 4,009 inverters, and global routing's repair added a second lot
of 5,342, which it kept because total negative slack fell. The layout (trial
1, on commit c261211) ended with 8,798 setup buffers where route-14 had 1,429.

Four ways to keep the repair after placement to sizing were tried, each from
the floorplan of trial 1, and judged at placement:

=============================  ==========================================
repair after placement          outcome
=============================  ==========================================
as release 1.5                 8,308 repeaters, worst slack +15.6 ps
``-skip_last_gasp``            the same 8,308
``-max_passes 1``              sizing cut short at -92 ps, 13,777
                               repeaters
two options of the router's    none kept the lot out (8,048 repeaters),
own (``tools/README.rst``)     or the repair did nothing (-239.5 ps)
=============================  ==========================================

None was kept. The cleanup after the repair now also takes out the inverter
trees that only repeat a net: the loads that see the net's polarity go back on
the net, the others on the tree's first inverter, which alone stays
(``flow/setup_repeaters.tcl``, commit fef52c6). On trial 1's placement this
took out 2,109 more inverters and kept 1,910, whose loads need the inverted
net. The same cleanup follows the tree step's hold repair, which took out 118
more there. The run with it (trial 2) is route-15.

Figures
-------

Buffers as setup / slew / hold, overflow in tracks after the first global
route / handed to detailed routing, setup and hold on the flow's own
extraction.

=========================  ==================  ==================  ==================
figure                     route-14            trial 1             route-15 (trial 2)
=========================  ==================  ==================  ==================
RTL                        4df2dda             c281a39             c281a39
setup repeaters after      0                   4,009 inverters     1,910 inverters
placement
buffers at global routing  1,429 / 14,703 /    8,798 / 16,486 /    6,853 / 17,448 /
                           6,863               7,330               7,279
overflow                   35 / 61             40 / 75             25 / 53
ECO, setup / hold (flow)   +19.8 / +11.8 ps    +6.5 / +11.2 ps     +4.4 / +12.1 ps
repair buffers, final      1,429 / 14,751 /    8,798 / 16,533 /    6,853 / 17,475 /
                           7,255 = 23,435      8,347 = 33,678      8,514 = 32,842
instances                  88,668              98,509              97,801
=========================  ==================  ==================  ==================

Global routing's repair on route-15 started from -159.0 ps at a correction
macro's write data pin (``u_correction_store.u_correction3.u_macro/wd_in[17]``),
sized to +20.7 ps with 52 endpoints under its 30 ps margin, and then buffered
5,160 nets to bring those under 22. The correction macros' write data reach
the die's west and east edges from the store's held word through logic alone,
as route-13 found for their enable and address. The ECO's slew repair took
setup from +22.5 ps to +3.5 ps on the flow's extraction.

The ECO
-------

The first whole sign-off run, signoff-16 (``runs/signoff-16.rst``), failed
on the slew of the inverted ``test_mode`` at a reset synchronizer's bypass
(201.5 ps against 70 ps), which the flow's timer had not seen, because case
analysis holds ``test_mode`` at 0 in the flow's constraints. The ECO now
counts and repairs slew with ``test_mode`` free (commit d509f2a). The same
run's clock layer check failed on 0.244 um of M2 that the ECO's three rounds
of routing had left on a trunk net between two trunk buffers of one row, with
a third between them. The repair now moves the load of a net that stays
listed to abut its driver, here in trade with the buffer between them, and
runs up to six rounds (commit 0753c6a): the net cleared in round 3, and two
neighbouring trunk nets that the move disturbed cleared in round 5. The
routed layout before the ECO is unchanged. The final figures above are those
after these ECO changes: two slew buffers and three hold buffers more, and
setup +4.4 ps, hold +12.1 ps on the flow's extraction, with 10 slew misses
there, all at clock buffer inputs between 40.4 and 42.3 ps against the
flow's 40 ps, which sign-off measures at TT.

The whole sign-off run of the final layout is signoff-17
(``runs/signoff-17.rst``). ``make views-check`` passes on it at both corners
(1,096 arcs within 2 ps or 2%), and the LEF pins keep their edges and layers.

What was not done
-----------------

The lots do not follow the change under test: route-14 escaped them on the
same flow, and this netlist differs by two flops. A register copy of the held
write word at each macro column, which would shorten the paths where both
lots started, is an RTL change that was not made. No trial aimed at the
overflow.
