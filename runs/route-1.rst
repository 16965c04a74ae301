route-1: first clock tree and routing
=====================================

The first run past placement, from a clean export of commit 0925139 (RTL of
e1f6590, one butterfly unit), with the clock tree, global routing and
detailed routing stages of ``flow/stages.mk``. Timing is at both corners with
the constraints' derates and uncertainty; the macro figures rest on
typical-only views and are estimates. The run stopped in the ECO stage,
because the extraction refuses a layout with shorts, so no final layout, GDS
or extracted timing exists for it.

========================  ==============  ==============  ==============
figure                    clock tree      global route    detailed route
========================  ==============  ==============  ==============
worst setup slack         -238.4 ps       -324.2 ps       not extracted
total negative slack      -56,883 ps      -156,450 ps     not extracted
worst hold slack          +1.3 ps         -68.7 ps        not extracted
tracks over capacity                      9,964           
router violations                                         207
instances                 133,246         151,725         
cell area                 15,137 um2      16,997 um2      
========================  ==============  ==============  ==============

The tree step's figures are those that its closing hook prints after the
repair; the flow's own tree report is written before that hook. Global
routing left no gcell edge short of free tracks, and 9,964 tracks over the
adjusted capacity on 7,942 edges, most of them on M6 (7,263 of 8,913 in the
congestion table).

Clock tree
----------

The core clock has 12,834 sinks, 11 or 12 levels, a latency of 343.8 to
372.8 ps and 29 ps of skew; hclk has 88 sinks, 4 levels and 2 ps of skew.
Nine memories took the nearest register leaf of their own clock net and eight
got a buffer of their own, because no leaf of their net lay within 15 um.
The nine root clock gates sit in the north band at 66 to 150 ps of latency,
and the tree below each of them takes the rest, so every path into a gate
enable starts about 250 ps late against its capture:

::

  u_framer.out_entry[0][137] CLK at 401.8 ps (framer gate, five levels)
  u_bank_crossbar.g_buffer[0].u_channel_gate CLK at 127.5 ps
  530 ps of enable logic, -189.6 ps slack

The hook put 404 nets above the leaf buffers on the double-width,
double-spacing rule, but the router wrote 15,810 um of it as taper
(``DRT-9973``: the wide M5 to M7 wires keep the least width without the
rule's spacing, since the cuts under them must be as wide as the metal).
The rule therefore has no effect on this kit as written.

Failing paths
-------------

At global route 2,807 setup endpoints miss. By group:

=========================================  =====  ==========
endpoints                                  count  worst
=========================================  =====  ==========
``u_bank_crossbar.g_buffer[].g_bank[]``    1,299  -224.3 ps
``g_unit[].u_butterfly_unit.g_leg[]``      400    -147.5 ps
``u_output_drain.fifo_entry[]``            279    -74.8 ps
``g_unit[].u_butterfly_unit.maximum[]``    210    -114.6 ps
``u_control_registers.*`` counters         222    -293.0 ps
``core_rst_n`` to ``out_valid``            1      -289.8 ps
=========================================  =====  ==========

* The multiplier stage holds 770 ps of cells from ``imag_part`` to
  ``product_im`` on a full-adder chain, and launch and capture split at the
  fourth level of the gated tree, where the derates cost 66 ps.
* The bank registers are fed from the framer through the bank selection
  (four XNOR levels and a fanout tree of inverters) and sit on another gated
  branch than their source.
* ``core_rst_n`` reaches ``in_ready``, ``out_valid`` and the gate enables
  through the asynchronous clear of the reset synchronizer. Its input delay
  is taken at the mean clock arrival (391 ps), which the 690 ps bound with
  ``-ignore_clock_latency`` then counts as path delay.
* 1,045 pins break the 70 ps transition limit after the repair at global
  route, and 4,864 hold buffers were added there on top of 11,054 after the
  tree.

Router violations
-----------------

================================  =====
rule and layer                    count
================================  =====
short, M4                         89
metal spacing, M4                 37
end-of-line keep-out, M4          36
short, M6                         15
others (M2, M5, M6, V6)           30
================================  =====

Most lie on the west pin edge of the correction macros C2 and C3
(x = 254.4 um), where read-data wires (``rd_out``) that run to registers as
far as x = 91.6 um overlap the macro's M4 obstruction by 73 nm, and in the
pin channel of A0 and A1 beside the west edge of S0 (x = 115 to 120 um). A
second detailed routing at higher effort ended at the same 207, and the
router's own repair of markers left 206.

Not run: the ECO stage past its extraction, fill, the final report, the GDS
merge, the views and any sign-off check.
