place-4: instance count at one unit
===================================

Placement of the RTL of commit 0440f73 (the output buffer behind the drain
and the hresetn register ahead of its synchronizer), with
``rtl/correction_store.sv`` as it stood in the working tree. The floorplan is
the generated one of place-3. Timing is at the slow corner with the
constraints' derates and uncertainty, ideal clocks and placement parasitics,
as ``3_detailed_place.rpt`` gives it. The macro figures rest on typical-only
views and are estimates.

Place-3 had 128,262 instances for 66,521 synthesized cells. Of these, 48,835
were buffers named ``rebuffer``, 12,427 taps, 22,083 INVx1 and 10,081 AO32x1.
Five runs took the count down one cause at a time.

=====  ==========================================  =======  =========  ========  =====  =========
run    change                                      cells    instances  rebuffer  taps   WNS (ps)
=====  ==========================================  =======  =========  ========  =====  =========
4a     clock gates in synthesis, taps by row       59,346   113,020    48,234    3,076  +0.6
4b     FAx1 barred, scan flops sized by layout     63,936   109,781    42,383    3,076  -49.1
4c     x1 flops barred in synthesis                64,034   108,822    39,501    3,100  -25.5
4d     x1 scan flop barred in layout too           64,305   109,631    39,661    3,100  -102.3
4e     placement keeps none of its setup buffers   64,305   99,860     15,342    3,100  -28.5
=====  ==========================================  =======  =========  ========  =====  =========

Clock gates
-----------

Synthesis now infers clock gates on ICGx1 for enabled registers: 1,241 gates
for 7,178 register bits, none keeping its multiplexer. On the same RTL the
cell count fell from 66,207 to 58,429, with INVx1 from 13,915 to 11,471 and
AO32x1 from 9,955 to 5,356 (59,101 cells once the tree below was no longer
counted at the ports). Synthesis ties the gates' test enables low, so
the floorplan step moves them to ``scan_en``.

Synthesis also counted a clock tree of 159 ps at the ports. The port budgets
count from the mean clock arrival, so that tree cancels in the layout, but in
synthesis the paths to ``out_data`` seemed to miss by 232 ps and the whole
clock was relaxed. With no tree counted the estimate meets 690 ps.

Taps
----

11,440 of the 12,427 taps were end caps, two on each of the 5,720 row pieces
that the macros cut, since the kit's script places the tap cell as the end
cap too. The 30 um rule needs no end caps. Taps are now placed by row piece:
in a stack of pieces of one extent every other row and the top and bottom
rows get taps, at most 54 um apart along the row. The early sign-off check
of 4e passed the tap rule for all 96,743 cells.

Buffers
-------

The buffers were traced back to their drivers. In 4a, 23,223 nets carried
48,193 of them. Small nets (up to 16 loads within 25 um) took 19,749, mostly
behind SDFHx1 (7,147) and FAx1 (7,072). FAx1 reaches the 70 ps limit at
1.4 fF, below the 1.7 fF of one full-adder input, and SDFHx1 at 3.7 fF. FAx1
is barred, so that adders map to XOR2 and MAJ cells, and synthesis no
longer uses the x1 flop. The x2 flop drives 6.5 fF and is one site wider.
In 4b and 4c the layout was free to size scan flops, and it sized 7,379 of
them down to x1 and buffered them again. In 4d the x1 scan flop is barred in
the layout as well.

The count still did not move, because the ``rebuffer`` cells were not slew
repairs but setup buffers of the timing-driven global placement, which keeps
what it inserts at overflow 0.3 and 0.18 (``GPL-0107``, +2,997 um2 or 28% of
the cell area in 4d). In 4e it keeps none, and the repair after global
placement buffers the final placement: 20,802 buffers on 11,273 nets for
slew, and 18,866 for setup, of which 8,077 buffers were removed again.

Of the 39,880 buffers of 4e, 15,029 sit on 916 nets with more than 16 loads
and 21,053 on nets longer than 25 um. The largest trees are these:

========================================  ==========  ==========  ==========
driver                                    loads       buffers     span (um)
========================================  ==========  ==========  ==========
``u_framer.out_read``                     7,999       2,727       238
``scan_en`` (port buffer)                 14,175      1,847       435
``u_framer.out_entry[*][*]``, ten bits    542 to 814  174 to 279  165 to 207
``u_bank_crossbar.group_rotation[3][0]``  2,662       216         89
========================================  ==========  ==========  ==========

Registers of the framer drive 7,344 of the buffers: the read select of its
fill queue and each bit of its two entries reach the write registers of all
twelve segment macros across the die.

Placed figures of 4e
--------------------

=================================  ==========
figure                             4e
=================================  ==========
worst setup slack                  -28.5 ps
total negative slack               -217.4 ps
worst hold (fast, ideal clocks)    -1.0 ps
pins over 70 ps transition         40
design area                        38,144 um2
utilization                        69%
SLVT share of cells                11.6%
=================================  ==========

The worst paths are the leg 0 and leg 2 multipliers of the butterfly unit
(``u_leg0.re_im[2][18]`` -28.5 ps, ``g_leg[2].u_multiplier.re_im[0][19]``
-16.8 ps) and the write data of correction macro 1 (-11.5 ps).

The repair inside the flow times the enables of clock gates against the tree
still to be built. It reads -143 ps at the enable of the root gate of the pin
channels of buffer 1 (``u_bank_crossbar.g_buffer[1].u_channel_gate``), whose
enable comes from ``u_framer.out_entry`` through eleven cells (395 ps of
arrival), while the gate sits near the root of the tree.

The early sign-off check on ``3_place.def`` of 4e passed lock, placement
(taps), constrained, sdc and exceptions.

Not run: the clock tree, routing, the shift mode's timing and the
equivalence of the new netlist. The inferred gates' test enables were moved
to ``scan_en`` but no shift simulation has run on them.
