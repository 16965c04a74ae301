route-12: group clock gates and the correction store by column
===============================================================

Trials on route-11's flow (commit 3814dd3) against the causes that
``runs/buffers-2.rst`` and ``signoff/pending`` name: the enable multiplexers
and their fanout trees, the flops clocked in every cycle of an open region,
the correction store's read word that crossed the die, and the scan ports'
long nets. Three of them change the RTL. Each was run on its own from
synthesis and judged at global routing with ``scripts/buffer_report.py`` on
``5_1_grt.def``; the kept combination was routed and judged with sign-off's
slack, clocks, electrical and power checks and the idle window. The kept
combination is the release layout of commit 4df2dda, whose whole sign-off run
is signoff-11.

Causes and fixes
----------------

*Trial 1, group clock gates* (``runs/gating-1.rst``, RTL). Synthesis keeps
every register for the RTL check, so each register with a load enable was a
flop and a hold multiplexer, and one enable drove up to 2,048 multiplexer
inputs through a buffer tree. 66 groups of 6,229 bits now have clock gates
of their own, whose enable is the group's load condition. Synthesis went
from 66,074 to 60,093 cells, the enable flops from 7,375 to 1,155, and the
enable trees of ``group_arrival``, ``read_in_flight`` and ``in_ready_raw``
are gone. With the die from the new netlist, global routing ended with
21,646 buffers against 28,134 and no setup buffer. Kept.

*Trial 2, the correction store by column* (``runs/readback-1.rst``, RTL). Each
macro column registers its own read words and its own 32-bit answer, so that
the bus read-back takes 32 registered bits across the die instead of the
answer multiplexer over 512, and the read words feed only the merge and the
engine. The worst path, ``answer_select`` to ``u_register_bridge.answer_data``,
left the top of the list (the global-route repair started at -62.3 ps on the
correction memory's write data instead of -183.3 ps on the read-back), and
the buffers rooted in the store fell from 2,159 to 713. Kept.

*Trial 3, scan chain ends at their ports* (flow). Every chain took a stripe
of the die and ended at its north end, while all 21 scan ports sit between
x = 161 and 214 um, so that ``scan_out[1]`` hung on an 87 um net from
``angles[13]`` and the layout tool's slow model read that arc 9.1 ps early.
The stitch now takes the free flop of the chain's domain nearest each
``scan_in`` and ``scan_out`` as its first and last flop and holds these 20
flops through the second global placement (``flow/scan_stitch.tcl``,
``flow/place_resize.tcl``). The ends came within 9 to 24 um of their ports
(the hclk chain's within 80 and 107 um, since no hclk flop lies nearer), and
``make views-check`` passed at both corners. Kept.

*Trial 4, the kept combination.* Trials 1 to 3 together, on the die from
the new netlist: 287.712 x 194.400 um. Routed and repaired by the ECO with
no router violation. This is route-12.

*Trial 5, pin-channel gates on the free clock (not kept).* Behind a channel
gate and its own gate, a read data register was clocked about 220 ps after
the memory it captures from (368 against 148 ps at the slow corner), and the
hold repair padded the read data of memories a3, b3, s3 and s1 (1,263 hold
buffers in trial 1). With the pin-channel data and read data gates on the
free clock and ``channel_open`` ANDed into their enables, global routing
ended with 3,879 hold buffers instead of 6,758, but the ECO ended at +7.5 ps
of setup with 35 slew misses, and 131 overflow tracks went to detailed
routing (``runs/gating-1.rst`` has the same change for every group gate:
80 and 133 tracks, +5.7 ps). Not kept, and the RTL went back (commit
8f35b3a).

Results
-------

At global routing (``5_1_grt.def``) and after the ECO; setup and hold are the
flow's own figures after the ECO where given, otherwise at global routing.

=====  ==========================================  ======  ======  =====  ======  ==========  ============
trial  change                                      setup   slew    hold   total   overflow    setup / hold
                                                                                  first /     (ps)
                                                                                  handed on
=====  ==========================================  ======  ======  =====  ======  ==========  ============
r11    route-11, release 1.3                       6,002   17,426  4,706  28,134  34 / 26     25.7 / 11.9
1      group clock gates                           0       15,546  6,100  21,646  51 / 26     31.5 / 10.2
2      correction store by column                  6,445   15,355  3,142  24,942  31 / 27     22.0 / 8.9
3      scan chain ends at their ports              (final) 18,291  6,574  24,865  (not read)  22.4 / 11.0
4      1 + 2 + 3, route-12                         0       15,297  6,758  22,055  64 / 44     21.0 / 11.7
5      4, pin-channel gates on the free clock      1,513   15,707  3,879  21,099  61 / 131    7.5 / 10.4
=====  ==========================================  ======  ======  =====  ======  ==========  ============

Trial 3's row is its final DEF, since its record was taken there.

By cause on the final DEF (spans of 25 um, as in ``runs/buffers-1.rst``):

============  ==================  ==================
cause         route-11            route-12
============  ==================  ==================
fanout tree   6,877               5,355
long net      14,196              9,007
local         2,367               994
hold          5,391               7,307
all           28,831              22,663
============  ==================  ==================

By stage, route-12: placement 14,073 (all slew), clock tree 17,909 (4,287
hold), global routing 22,055, final 22,663. No setup buffer is left in the
layout. The largest groups by register name are the pin-channel read data
registers (2,413 buffers on 1,291 drivers) and data registers (1,361), and
the read data of memories a3, b3, s3 and s1 (1,157 hold buffers), which the
memory clock step clocks 61 to 101 ps ahead of the registers at their inputs
while the read data registers sit two gates deep.

Sign-off's partial run on trial 4 (``--only slack,clocks,electrical,power``
and the idle window): setup +21.0 ps at SS, hold +10.5 ps at FF, every item
passed; standard cells 47.02 mW of 183.12 mW under load (clock 10.66,
registers 18.35, logic 18.01, leakage 2.37 mW) against route-11's 59.51 mW,
and 6.86 mW idle, 14.59% of load against the 15% limit.

Instances: 87,886 (route-11: 100,025), of which 45,814 logic cells, 13,136
registers, 79 clock gates, 1,703 tree cells, 596 scan enable buffers and
22,663 repair buffers (``scripts/instance_classes.py``).

What stays open
---------------

* Repair buffers: 22,663 against the release aim of 19,800. Hold buffers rose
  by 1,916 with the deeper gated tree, and trial 5, which removed most of
  them, cost setup, slew and overflow.
* Overflow: 64 tracks after the first route and 44 handed on, against 34 and
  26 on route-11, one track each, mostly at the s1 column's pin channel by
  the row corridor and beside the overlap store. No trial aimed at it alone.
* The idle ratio lies 0.41 points under its limit: the gates cut the load
  power by a fifth, while the free clock tree, the free-clock flops and the
  leakage stay in both windows.
* Not run on the trials that were not kept: detailed routing of trials 1 and
  2, sign-off's checks on any trial but 4.
