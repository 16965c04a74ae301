gating-1: clock gates for the wide register groups
==================================================

Synthesis kept a hold multiplexer on each of 7,375 enable flops of route-11's
netlist, and single enable nets drove up to 2,048 of them. Commit a838bb9
gives 66 register groups a clock gate of their own on their exact load
condition (the group table of the specification's clock gating section), so
that their flops are plain flops behind a gate. The layout ran from synthesis
through global routing on four threads and was judged with
``scripts/buffer_report.py`` on ``5_1_grt.def`` against route-11 trial 7 at
the same stage.

Function and equivalence
------------------------

``signoff run signoff/channelizer.toml --only
lock,design,bench,coverage,mutants`` passed all five checks. The bench runs
print the same figures as before (9,871 cycles a segment at one unit, the
same load and idle windows). Lines are covered to 99.6% and branches to
99.1%. Mutants score 90.0% overall and 75.0% in control logic, with the eight
survivors of function-2 and no new one. One drawn mutant, the test enable of a
pin-channel data gate stuck at 1, shows only in scan mode and was redrawn.
The equivalence of the synthesized netlist with the RTL (``make -f
tools/equiv.mk equiv-synth``) passed.

Synthesis
---------

=============================  ==========  ==========
figure                         route-11    gating-1
=============================  ==========  ==========
cells (with 17 macros)         66,074      60,093
registers                      13,068      13,068
enable flops                   7,375       1,155
clock gates                    9           75
=============================  ==========  ==========

The new gates hold 6,222 flops: 3,072 in the pin-channel data and read data
registers, 512 in the data window, 512 in the collection register, 1,112 in
the framer, 740 in the drain and 272 in the buffer control. The remaining
enable flops are the coefficient windows (512), the pin-channel row registers
and the narrower groups.

Over the load window of ``test=workload`` in an RTL simulation, the gated
groups take 19.7% of the clock edges that they took before, and the flops of
the whole block are clocked about 6,650 times a cycle instead of about 10,490.
In the idle window the port register alone is still clocked, because
``in_ready`` stays high. These counts come from the RTL and are not a power
figure.

Global routing
--------------

The floorplan script sizes the outline from the synthesized cell area, so the
smaller netlist gave a die of 287.712 um by 194.400 um instead of the frozen
290.736 um by 196.560 um. A trial with the floorplan script's core size held
at route-11's (a change to the script that was not committed) shows the
same picture in the frozen outline.

==========================  ============  ============  ============
figure at global routing    route-11      gating-1      gating-1,
                                                        frozen outline
==========================  ============  ============  ============
setup WNS / TNS             +31.96 / 0    +31.46 / 0    +15.78 / 0
hold WNS                    +10.15        +10.19        +10.00
setup buffers               6,002         0             1,334
slew buffers                17,426        15,546        15,960
hold buffers                4,706         6,100         5,878
all repair buffers          28,134        21,646        23,172
instances                   99,345        87,196        88,702
overflow, first / handed    34 / 26       51 / 26       73 / 40
slew misses after recovery  45            157           195
clock buffers               1,227         1,600         1,638
clock latency (core_clk)    284-302 ps    330-352 ps    349-364 ps
tree skew (core_clk)        18.0 ps       21.1 ps       15.2 ps
clock trunk nets            319           633           632
==========================  ============  ============  ============

The setup buffers on global routes are gone. The inverter on
``group_arrival`` with 2,048 loads, the enable of ``coefficient_window_new``
with 1,535, ``read_in_flight`` with 690 and ``in_ready_raw`` with 138 no
longer appear among the largest buffer trees, apart from the coefficient
window's, which keeps its load enable (106 slew buffers).

Of the 1,394 added hold buffers, 1,263 pad the read data of four segment
macros (b3, s3, a3 and s1) into ``read_data_register``, whose clock now passes
one more gate and arrives later than the memory's clock, which the clock tree
step places to lead the registers that drive the memory inputs. Route-11 had
no such buffers.

The tree has one more level below the region gates, so the insertion delay
grew by about 50 ps and the tree by about 400 buffers. Every net above a group
gate is a trunk net and stays on M5 to M7, which doubled the trunk nets, and
the overflow after the first global route grew from 34 to 51 tracks (73 in
the frozen outline).

The tightest enables of the new gates are those of the pin-channel data
gates, from the pass sequencer's write enables through the write decode.
The gate's clock pin sits about 140 ps ahead of the write enable's flop. With
the global routes' parasitics they meet setup by 30.2 ps in gating-1 and 35.4
ps in the frozen outline. Timed with placement parasitics instead, the data
gate of macro a1 misses by 5.0 ps.

Not checked
-----------

* No layout went past global routing, so neither the standard-cell power
  against the aim of 57.8 mW nor the idle ratio was measured. The clock
  power of the added tree buffers and gates is not known.
* The equivalence of a placed or routed netlist, the gate-level runs and the
  sign-off's RTL check were not run on this RTL.
* The outline is no longer the frozen one unless the floorplan script is
  given it.
