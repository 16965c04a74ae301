function-1: testbench, coverage and mutants on the RTL
======================================================

The sign-off's function checks were run on the RTL at one butterfly unit
(commit 29eb19b), with ``signoff run signoff/channelizer.toml --only
lock,design,bench,coverage,mutants``.

The first attempt, on commit abcc2ce, failed before drawing any mutant. With
no mutant on, every run that loads a correction failed on the RTL as the
mutation run reads it::

    error run: with no mutant on, run test=workload of channelizer_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL correction 47fc reads
    00000000 after the load, written ff8c40fb

The correction store merged the written coefficient into the macro word with a
variable part-select. The netlist form of that select shifts by a negative
offset, which simulates as zeros, so every correction write stored zeros. The
store now merges element by element (commit 29eb19b), and the testbench passes
on a netlist form of the store made the same way.

=====================  ===========  ===========
figure                 abcc2ce      29eb19b
=====================  ===========  ===========
bench runs passed      12 of 12     12 of 12
lines covered          not run      99.3%
branches covered       not run      98.9%
mutants caught (all)   error        26 of 30 (86.7%)
mutants caught (ctrl)  error        18 of 20 (90.0%)
=====================  ===========  ===========

Survivors of the draw:

* ``twiddle_generator.sv:57``, one bit of an intermediate sine product inverted.
* ``reset_synchronizer.sv:22``, test_mode stuck at 1, so the reset is not
  synchronized; no run measured the release delay.
* ``framer.sv:399``, ``!zero_overlap`` inverted in the copy enable.
* ``correction_store.sv:77`` macro enable stuck at 1, ``framer.sv:147``
  activity stuck at 1 and ``bank_crossbar.sv:152`` an enable register's reset
  value stuck at 1. These three change only when a macro or a clock gate is
  enabled, not what any output carries.

The bars (85% and 70%) are met. The core reset run then gained reset pulses
shorter than a clock period at random phases, which catch the unsynchronized
reset (commit 180624f); a second draw on that commit caught 28 of 30 and 18 of
20. The twiddle bit changes no table entry of the 513 folded angles, and the
copy enable only moves the framer's clock gate, so no test within the
specification can show either; both stay listed as survivors.
