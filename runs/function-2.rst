function-2: the frozen RTL's testbench, coverage and mutants
============================================================

``signoff run signoff/channelizer.toml --only lock,design,bench,coverage,mutants``
on commit 136a1fe (the RTL of route-4, which the freeze takes, and the
testbench with the counters' carry checks). lock was run apart in the
project's checkout, since the clean copy has no lock folder beside it. All
five checks passed.

=====================  ==============  ===========
figure                 specification   result
=====================  ==============  ===========
bench runs             all pass        12 of 12
line coverage          90%             99.6%
branch coverage        90%             99.2%
mutants killed         85%             90.0%
control mutants        70%             75.0%
segment x units        10,400          9,871 x 1
=====================  ==============  ===========

The same eight mutants survive as on the RTL of route-3 (function run of
commit 6e5b4f5: 99.4% of lines and 99.0% of branches). ``test=registers``
now drives 65,554 beats after its segment and reads INPUT_BEATS and
DISCARDED across 0x0000FFFF and 0x00010000; held in a copy of the RTL with
the upper count part frozen, it failed six times at those crossings.

==========================================  ==========================================
survivor                                    why no run kills it
==========================================  ==========================================
1, twiddle ``sin_offset_product[4]``        all 513 folded angles round to the same
inverted                                    sine (at least 26 from a rounding edge)
8, correction ``macro_enable`` stuck at 1   extra reads only; read data is used at
                                            fixed delays after a real read
23, framer ``copy_pending`` without         the overlap read is already blocked; only
``copy_word[7]``                            the framer's clock gate stays open
96, buffer B ``channel_open`` stuck at 1    clock power only; the registers load
                                            only on real accesses
97, B3 ``enable_register`` set in reset     macro reads during reset, no write
100, framer ``copy_active`` with            clock gate enable only; the timing of
``!zero_overlap`` inverted                  ``in_ready`` is free by the interface
101 and 107, counter upper parts of         act on SATURATIONS alone, which passes
``control_registers``                       65,535 only after more than 64 segments
                                            of clamping input (about 630,000 cycles)
==========================================  ==========================================

Survivors 101 and 107 are a listed weakness: the carry logic that they break
is checked on INPUT_BEATS and DISCARDED, but not on SATURATIONS itself.
