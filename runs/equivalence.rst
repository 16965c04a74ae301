Equivalence of the netlists with the RTL
========================================

The synthesized netlist and the placed and routed netlists were proved equal
to the RTL of commit abcc2ce (one butterfly unit, ten scan chains) with
``make -f tools/equiv.mk``. The reference is written from the RTL as
word-level cells, and the 17 macros are compared at their pins. Both clocks
are listed. The claim runs one way. Every power-up state of the netlist
behaves as some state of the RTL, and registers may be merged or dropped. For the
placed and routed netlists ``scan_en`` is held low and ``scan_out`` is taken
off both sides, because the RTL ties it low. The inner stages of a second
synthesis run with the flow's own settings guide the search. That run wrote a
netlist identical byte for byte to the flow's.

Results
-------

The netlists below were built in ``build/equiv/`` from the current RTL,
because the netlist then in ``build/channelizer/synth`` was the two-unit one
of place-1 and place-2 with 16 scan chains. The flow ends at placement, so
the routed netlist was made with the stock clock tree, routing and finishing
stages after the project's own placement. The placement used the working
tree's ``flow/floorplan.py``, which was not yet committed.

=================================  ========  ==========  ======
netlist                            cells     result      time
=================================  ========  ==========  ======
synthesized                        66,521    proved      14 s
placed, chains stitched (3_place)  118,138   proved      15 s
routed (6_final)                   136,663   proved      15 s
=================================  ========  ==========  ======

Cell counts of the layout netlists are instances as written, without tap and
filler cells. Times are those of the proof alone, with 4 threads. Writing the
reference and the job takes about 5 s more, and the synthesis run for the
stages 6 s. The flow's stale two-unit netlist was refused at once, because
``scan_in`` has 16 bits there and 10 in the RTL.

Failures on bad inputs
----------------------

``tests/checks/equivalence_failures.py`` writes a netlist copy with one gate
changed to its complement, or makes the job fail in another way, and expects
the target to fail with the stated outcome. All seven failed as expected on
the netlists above (``--synth-netlist build/equiv/flow/synth/channelizer.v``,
``--final-netlist`` the routed one).

=========================  ===============================================  ==========================  ======
test                       edit                                             outcome                     time
=========================  ===============================================  ==========================  ======
synth_gate_changed         AO32 into AOI32 ahead of ``u_framer.port_beat``  not equivalent, frame 474   73 s
synth_port_gate_changed    NOR2 into OR2 at ``out_valid``                   not equivalent, frame 1     60 s
final_gate_changed         buffer into inverter ahead of ``port_beat``      not equivalent, frame 73    104 s
final_port_gate_changed    buffer into inverter at ``out_valid``            not equivalent, frame 1     60 s
final_scan_output_kept     ``scan_out`` renamed in the netlist              job refused                 0 s
final_undecided            wall budget of 1 s                               no answer, failed           1 s
synth_netlist_missing      netlist path that does not exist                 make stops                  0 s
=========================  ===============================================  ==========================  ======

The gate changed ahead of ``u_framer.port_beat[0]`` is an AO32 in the
synthesized netlist and a hold buffer in the routed one. The search is not
the same from run to run. Two runs on the routed netlist took 305 s (first
difference at ``u_framer.u_overlap.u_macro.wd_in[192]`` in frame 956) and
104 s (``u_correction_store.u_correction0.u_macro.wd_in[94]`` in frame 73).

A fault far from the ports can end with no answer instead of a
counterexample. In the placed netlist the AO32 fault of final_gate_changed
ended so after 666 s, and so did an XOR changed into an XNOR ahead of a
multiplier register (636 s). The same XOR fault in the synthesized netlist
was found after 642 s (frame 5242, at the write data of buffer S3). The
target fails on no answer as on a difference, but final_gate_changed fails as
a test on the placed netlist, which is a known weakness of the test and not
of the target.

Not checked
-----------

With two clocks the rule against glitches on clocks, resets and crossings is
off, so those are not checked here. Scan mode (``scan_en`` high) and the
chains are not part of the proof. The start states are not compared, since
the RTL may start in whichever state matches the netlist. The reset inputs
are compared as any other input.

RTL of release 1.3 against the group clock gates
------------------------------------------------

Commit a838bb9 replaced the load-enable multiplexers of the wide register
groups with clock gates of their own, each enabled on the group's load
condition. ``make -f tools/equiv.mk equiv-rtl BASE=bda2dcc`` compares the RTL
of release 1.3 (bda2dcc) as the golden with the present RTL as the candidate.
The claim is one way, as for the netlists. Registers are free, the clock gates
are read as the library's ICG cells, and ``scan_en`` is held low. The
candidate's reference is lowered to gate cells before the check, and its x
values are set to 0.

The changed units are compared one by one, and the top then once more with
these units as black boxes, so that the remaining modules are compared inside
the top job. A proof of the whole design in one job was tried first and gave
no answer. With only the correction store boxed it found no relation between
the registers in 105 s, and none in 744 s with both resets named and the clock
gates read as load enables. With the butterfly units boxed too and the gates
read as load enables, it found none in 70 s. A top job with only the buffer
control boxed was later proved in 38 s with the gates read as cells, which
suggests that the multipliers and the reading as enables stopped the search,
not the size of the design. The jobs of the target are listed below.

===============  ===================  ==========  ======
job              stores               result      time
===============  ===================  ==========  ======
framer           1,271 / 1,281        proved      2 s
bank_crossbar    4,789 / 4,833        proved      8 s
buffer_control   305 / 310            proved      1 s
output_drain     802 / 809            proved      6 s
pass_sequencer   636 / 636            proved      1 s
top              390 / 384            proved      1 s
===============  ===================  ==========  ======

Stores are the state elements that the check counted in the base and the
candidate. The whole target took 23 s with 4 threads, and the same result was
obtained against main at b911980, whose ``rtl/`` is the same as that of
aa5d215.

The following were left out or changed before the check:

* The correction store, which was rebuilt with answer registers per macro
  column and macros on the ungated clock, is a black box at the top and has no
  job of its own. Its ``engine_wake`` input, which the new RTL lacks, is cut
  off, and so is the ``correction_wake`` output of the pass sequencer, which
  drove it.
* The butterfly unit is a black box at the top. Its files and those below it
  (``channelizer_pkg``, ``complex_multiplier``, ``twiddle_generator`` and the
  two twiddle ROMs) are checked to be the same in both revisions.
* The ``scan_en`` input that the buffer control gained is tied low in its own
  job and cut off its box at the top.

A copy of the RTL with the ``(head_valid & head_sob)`` term taken out of the
framer's ``half_open`` enable was refused, as expected. The framer job failed
after 2 s, first at ``u_overlap.u_macro.wd_in[184]`` in frame 14, and the
other five jobs passed. The testbench was not run on this copy.

Branch gating2 (75fd565, not merged), with its group gates on the domain clock
and the region enable folded into their enables, was compared too. Four units
and the top were proved. The framer job gave no answer after 5 s, because
the rule against glitches on clocks found no partner in the golden for the
region gate ``u_clock_gate``. Run by hand with that rule off, the same job found
no register relation in 154 s. With the rule off and both framer resets held
for 2 cycles, it was proved in 11 s. The framer of gating2 is therefore not
proved under the target's settings.

Not checked here: scan mode, the inside of the correction store, glitches on
the gated clocks at the top (two clocks, so the rule against them is off there),
and the direction from the old RTL to the new one. Each unit is compared with
free inputs, which is stronger than in the design, and bank_crossbar and
pass_sequencer are compared with their default ``UNITS``, which is the value
that the top gives them.
