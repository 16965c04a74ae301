buffers-2: long nets of route-11 by driving group
=================================================

``scripts/buffer_report.py`` of commit 1520259 on the release 1.3 layout,
route-11's trial 7, which the flow of commit 3814dd3 made from the RTL of
commit bda2dcc. The stage DEFs were read from
``build/channelizer/results/asap7/channelizer/base``, whose final GDS has the
checksum that ``views/manifest.sha256`` records, with the kit's L, R and SL
cell LEFs and the two memory LEFs. At the old 25 um the report gives
route-11's table by cause again (28,831 buffers). Here a long net spans 60 um
or more, because route-11 left most of its slew buffers on such nets.

The report traces every repair buffer to its root driver as before. With
``--groups`` it then takes each buffered root net of 60 um or more, names it
by the register group, memory or port that drives it, and follows the net
forward through logic to the registers, memory pins and ports that it
reaches. A root that is a logic cell is traced back through logic to the
registers, memories and ports at the start of its cone, and takes the name of
the group that supplies most of them. Registers and macros are told from logic
by the LEF (a pin of USE CLOCK, or CLASS BLOCK), and the nets are read from
the DEF alone.

Spans to macro pins
-------------------

Like ``runs/buffers-1.rst``, the report measures spans between cell origins.
A 256x128 memory is 16.7 um by 84 um, so its origin can lie 17 um across and
84 um along from the pin that a net reaches. ``--macro-pins`` measures to the
pin shapes instead. Only nets at memory pins change: at the origins 4,791
buffered root nets span 60 um or more, at the pins 3,271. On ``5_route.def``:

=============  =============  ==========
cause          cell origins   macro pins
=============  =============  ==========
fanout tree    6,877          6,877
long net       10,640         9,507
local          5,923          7,056
hold           5,391          5,391
all            28,831         28,831
=============  =============  ==========

The groups below use the macro pins. At the origins the second largest group
was the crossbar's write data registers (3,553 buffers on 1,176 nets, 2,612 of
them hold buffers), whose nets mostly run from a pin channel to the write data
pins of the memory beside it. At the pins that group keeps 264 buffers on 78
nets, so the hold buffers at the memory inputs do not follow from long nets.

By stage
--------

The same report with ``--span 60`` on each stage's DEF. The last two columns
give the long-net cause and the buffered root nets of 60 um or more, at the
cell origins and at the macro pins.

=============  =====  ======  =====  ======  ===============  =============
stage          setup  slew    hold   total   long net cause   root nets
=============  =====  ======  =====  ======  ===============  =============
placement      0      17,354  4      17,358  8,321 / 7,257    4,500 / 3,430
clock tree     0      16,969  3,264  20,233  8,117 / 7,053    4,691 / 3,327
global route   6,002  17,426  4,706  28,134  10,631 / 9,498   4,776 / 3,271
final (ECO)    6,002  17,438  5,391  28,831  10,640 / 9,507   4,791 / 3,271
=============  =====  ======  =====  ======  ===============  =============

Placement's design repair makes the slew buffers, and every setup buffer comes
from the global-route repair. Hold buffers number 3,264 after the clock tree
step, 4,706 after the global-route repair and 5,391 after the ECO.

Long nets by driving group
--------------------------

On ``5_route.def`` with ``--span 60 --groups --macro-pins``, 3,271 nets in
150 groups carry 14,427 buffers. 1,212 roots are registers, memories or
ports, and 2,059 are logic cells, 599 of them an inverter behind a register's
QN output. 286 nets in 34 groups have two or more groups equally common in their
cones, and are named by all of them (joined by +). Consumers are counted by
pin, and ``(scan in)`` counts the scan-chain neighbours on the nets.

The 15 largest groups, with names shortened: ``bank`` stands for
``u_bank_crossbar.g_buffer[*].g_bank[*]``, ``unit`` for
``g_unit[*].u_butterfly_unit`` and ``mult`` for ``unit.g_leg[*].u_multiplier``.
The span gives the median and the largest of the group's nets, and the x
ranges are those of the consumers, all in um.

=======  ===============  ====  =========  ======================================  ==================================================
buffers  setup/slew/hold  nets  span       driver                                  main consumers (pins)
=======  ===============  ====  =========  ======================================  ==================================================
3,627    788/2,797/42     893   147/306    ``u_correction_store.read_word``        ``u_bank_crossbar.coefficient_window_new`` 512
                                                                                   (x 104 to 128), write data of all four correction
                                                                                   memories 128 each (x 27 and 264),
                                                                                   ``u_register_bridge.answer_data`` 32
1,428    285/1,112/31     581   82/159     ``bank.read_data_register``             ``u_output_drain.fifo_entry`` 512 (x 232 to 273),
                                                                                   ``u_bank_crossbar.data_window_new`` 508
                                                                                   (x 161 to 183), itself 442
1,132    112/1,018/2      134   247/267    ``u_framer.fill_data``                  ``bank.data_register`` 1,022 (x 54 to 237)
450      83/337/30        46    335/413    ``u_correction_store.held_data``        write data of all four correction memories,
                                                                                   128 each (x 27 and 264)
397      107/290/0        218   71/151     ``u_bank_crossbar.collection``          ``bank.data_register`` 653
369      165/204/0        60    137/148    ``mult.product_re``                     ``u_bank_crossbar.collection`` 256,
                                                                                   ``unit.magnitude`` 40
348      170/166/12       58    90/161     ``unit.leg_re``                         ``mult.re_im`` and ``mult.re_re`` 236 each
                                                                                   (x 24 to 258), ``unit.u_leg0`` 136
331      77/254/0         27    116/170    ``u_pass_sequencer.write_buffer``       ``bank.data_register`` 1,536,
                                                                                   ``bank.row_register`` 96
289      87/202/0         48    135/157    ``mult.product_im``                     ``u_bank_crossbar.collection`` 256,
                                                                                   ``unit.magnitude`` 44
288      4/281/3          22    111/162    ``bank.pending_register``               ``bank.read_data_register`` 1,408
277      112/165/0        81    81/145     ``unit.control``                        ``unit.input_re`` and ``unit.input_im`` 64 each,
                                                                                   and 21 more groups
265      61/204/0         94    84/225     ``u_correction_store.answer_select``    ``u_register_bridge.answer_data`` 32
                                           + ``read_word``
265      80/185/0         71    115/187    ``u_framer.skid_count``                 ``u_framer.low_half`` 64, ``u_framer.new_data`` 62
                                           + ``skid_entry``
264      2/99/163         78    65/135     ``bank.data_register``                  itself 76, write data of the segment memories
                                                                                   (up to 28 each)
254      9/204/41         83    104/179    ``bank.row_register``                   itself 76, address of the segment memories
                                                                                   (8 each)
=======  ===============  ====  =========  ======================================  ==================================================

The report's lines for the first group:

.. code-block:: text

   buffers setup/slew/hold    nets  traced   loads  median    max  driver
     3,627 788/2797/42         893     515   3,819   147.0  306.4  u_correction_store.read_word[*] at (129, 60) x 24-264
           cone: u_correction_store.read_word[*] 496, u_bank_crossbar.coefficient_rotation[*][*] 1
           -> u_bank_crossbar.coefficient_window_new[*] 512 at (116, 85) x 104-128
           -> (scan in) 389 at (136, 59) x 9-263
           -> u_correction_store.u_correction0.u_macro wd_in 128 at (27, 153) x 27-27
           -> u_correction_store.u_correction1.u_macro wd_in 128 at (27, 60) x 27-27
           -> u_correction_store.u_correction2.u_macro wd_in 128 at (264, 153) x 264-264
           -> 2 more groups, 160 loads

What the groups point to
------------------------

*The correction store's read and write words.* Its read word registers feed
two distant regions: the engine's coefficient window in the middle of the die,
and, through the merge of the bus write path, the write data of all four
correction memories in the outer columns at x = 27 um and x = 264 um. The
held bus write data reaches the same 512 write data pins at a median of
335 um. The groups named by the correction store alone carry 4,856 of the
14,427 buffers on long nets.

*Writes broadcast to the banks.* The framer's fill data reaches the write
registers of the eight memories of buffers A and B, and the pass sequencer's
write buffer choice those of all twelve segment memories, on both sides of the
engine (x 54 to 237 um).

*Read data to two consumers.* The crossbar's read registers are placed at
x = 100 to 220 um, in the engine rather than in the pin channels, and feed
both the engine's data window and the drain's FIFO at the east edge. No
segment memory drives a buffered net of 60 um or more itself. Correction
memories 2 and 3 do, on 8 nets of up to 276 um to read word registers near
x = 106 um.

*Enables and selects of wide registers.* ``bank.pending_register`` reaches
1,408 read registers on 22 nets. A one-off trace of those nets' loads (not
kept) found 3,174 of 3,845 to be AO32 and AO22 cells whose register feeds back
into the same cell, so the flag drives the hold muxes of the read registers,
which synthesis builds instead of clock gates for kept registers. The window
selects (``group_arrival``, ``coefficient_rotation``, ``coefficient_arrival``,
``group_lane``, ``group_buffer``) and the drain's ``write_pointer`` and
``drain_select`` each reach 968 to 2,051 loads from one to 25 nets.

*Multiplier registers outside the engine.* The butterfly legs feed the
multipliers' product term registers, and 622 of those 1,008 registers lie
west of x = 100 um or east of x = 200 um, in the pin channels and the
corridor between the memory rows. The legs' nets therefore span up to
161 um, although both ends belong to the engine.

Checks and limits
-----------------

* A one-off comparison (not kept) traced the same roots in the synthesized
  netlist. Each of the 1,962 logic roots that it contains got the same group
  name. The other 97 (72 rebuilt cells, 16 scan-enable tree cells and 9 port
  buffers) exist only in the layout and were traced in the DEF alone.
* The report stops on input that it cannot use. Without the memory LEFs it
  ends with ``master fakeram_256x128 of u_correction_store.u_correction0.u_macro
  is in no LEF file``, where the previous version exited 0 and put 44 buffers
  under "no driver". With a memory turned to orientation E, ``--macro-pins``
  ends with ``macro orientation E is not handled``.
* No cone met an undriven net or a logic cell without an output net on any of
  the four stages.
* Spans are half perimeters between cells, not routed lengths. Standard cells
  are taken at their origins, which lie within a few microns of their pins.
* Nothing was placed, routed or signed off for this record.
