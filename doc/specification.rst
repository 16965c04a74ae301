Channelizer specification
=========================

The channelizer splits one corner-turned coarse channel into fourteen fine
sub-bands. It frames the input into segments of 4,096 samples that overlap by
512, takes a forward 4,096-point FFT, multiplies the central 3,584 bins by a
loaded correction, and takes fourteen 256-point inverse FFTs. Each inverse
transform keeps 224 of its 256 samples, so every 3,584 new input samples give
3,136 output samples. The block is the single level ``channelizer``, hardened
flat on ASAP7 at 1.45 GHz (690 ps). Its ports, register map and the outcome of
every collision seen at the ports are given in ``doc/interface.rst``, and the
notes for the chip integrator in ``doc/integration.rst``.

Data flow
---------

Samples enter on the west edge. The framer packs two beats into one 128-bit
word of four samples and writes the segment into buffer A or B, adding the
overlap from the overlap store. The transform engine then runs ten passes
between that buffer and the scratch buffer S through the bank crossbar, with
``BUTTERFLY_UNITS`` radix-4 butterfly units. The last forward pass applies the
correction and writes the central bins in sub-band order, and the last inverse
pass leaves the result in the segment's own buffer, from which the output drain
reads it out on the east edge. The AHB-Lite slave on ``hclk`` reaches the
control registers and the correction store on ``core_clk`` through the
register bridge.

.. list-table:: Modules
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``framer``
     - input register, beat packing, fill-buffer writes, overlap copy and tail
       save, segment maximum
   * - ``buffer_control``
     - buffer roles, transform and drain start, segment tag and exponents
   * - ``pass_sequencer``
     - pass schedule, group addresses, bank mapping, shift choice, exponents
   * - ``bank_crossbar``
     - the twelve buffer macros, their pin-channel registers, lane select and
       word permutation
   * - ``butterfly_unit``
     - block shift, radix-4 butterfly, four complex multipliers, rounding,
       saturation and maximum
   * - ``complex_multiplier``
     - 16 x 16 complex product in three register stages
   * - ``twiddle_generator``
     - coarse and fine table lookup and their product, three for each
       butterfly unit
   * - ``twiddle_rom_coarse``, ``twiddle_rom_fine``
     - generated tables with a registered read
   * - ``correction_store``
     - four macros holding the correction, with the engine read port and the
       register access path
   * - ``output_drain``
     - reads the result in output order and drives the output register
   * - ``ahb_slave``, ``register_bridge``, ``control_registers``
     - AHB-Lite slave, clock-domain crossing, control, status and counters
   * - wrappers
     - ``sram_256x128``, ``sram_64x256``, ``clock_gate``,
       ``bit_synchronizer``, ``reset_synchronizer``

Samples, words and banks
------------------------

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's
complement. A word is 128 bits and holds four consecutive samples: sample
4w + e of a segment is element e (bits 32e+31:32e) of word w.

A buffer holds one segment of 1,024 words in four banks, each a 256x128 macro.
Word w (10 bits, five base-4 digits) is stored in bank ``digitsum(w) mod 4`` at
row w[9:2], where ``digitsum`` is the sum of the base-4 digits. The macros have
no write mask, so every write is a whole word. The four banks of a buffer are
the four lanes of the crossbar.

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 18 10 50

   * - group
     - macro
     - count
     - contents
   * - buffers A, B, S
     - fakeram_256x128
     - 12
     - three segments, instances ``u_buffer_a0`` to ``u_buffer_s3`` by bank
   * - correction store
     - fakeram_256x128
     - 4
     - 3,584 coefficients, instances ``u_correction0`` to ``u_correction3``
   * - overlap store
     - fakeram7_64x256
     - 1
     - the previous segment's words 896 to 1,023, instance ``u_overlap``

Coefficient position p (0 to 3,583) is element p[1:0] of correction word
p[11:2], which is stored in bank ``digitsum(p[11:2]) mod 4`` at row p[11:4]. A
coefficient holds the real part in bits 15:0 and the imaginary part in bits
31:16, each in Q2.14 (1.0 is 16,384). Row r of the overlap store holds overlap
words 2r (bits 127:0) and 2r + 1 (bits 255:128), where overlap word v is
segment word 896 + v.

Framer
------

A segment consists of 1,024 words. Words 0 to 127 are the overlap and words 128
to 1,023 are 3,584 new samples, which arrive as 1,792 beats. Beats 2u and 2u + 1
of a segment form word 128 + u, the first giving elements 0 and 1 and the second
elements 2 and 3. In each beat the earlier sample is in bits 31:0.

The overlap of the first segment of a block is zero. Every later segment takes
the previous segment's words 896 to 1,023 from the overlap store, and writes its
own words 896 to 1,023 into it (row (w - 896) >> 1) as they arrive. The copy of
the overlap into words 0 to 127 may be made in any order and at any time before
the segment is handed over, but every row of the overlap store must be read for
the copy before the segment's own tail overwrites it. A segment is complete when
word 1,023 and all 128 overlap words are in the buffer. The framer then hands
the buffer to the transform and continues the block in the next buffer it is
given, with the same tag.

A beat with ``in_sob`` starts a block. Its ``in_tag`` becomes the block's tag,
and the segment being filled restarts at new sample 0 with a zero overlap. If
the interrupted segment had at least one accepted new beat, it is discarded and
the DISCARDED counter increments by one when the framer takes the beat from
its input queue. A segment that had no new beat yet, as
at the first beat after a segment boundary, is not counted.

After a core reset the framer is in the state WAIT_SOB. In this state it accepts
every beat and drops it until a beat with ``in_sob`` arrives. A dropped beat
makes no segment and is not counted as discarded, but it counts in INPUT_BEATS.
This prevents a stream cut by a core reset from joining a zero or stale overlap
to data from the middle of a block.

With CONTROL.enable at 0 the framer accepts no beats. The framer holds
``in_ready`` low while its input queue (the port register and two skid
entries) is full. When the counters count is given in the register map of
``doc/interface.rst``.

The segment maximum for pass 1 is the OR of ``mag`` (see below) over every
component of the 4,096 samples. It is formed as the OR over the new samples and
the OR over the overlap, which is the OR over the previous segment's words 896
to 1,023, or 0 for a zero overlap.

The framer's buffer writes leave through a queue of two entries. A head
register drives the fill port, and the spare entry shifts into it when the
head is written or empty. Each entry carries the bank of its word, computed
when the word is queued, and the head also holds one flag for each macro of A
and B, so every pin channel selects the fill from one flop. The drain's read
word carries its bank in the same way. The fill is refused (``fill_accept`` at
0) only when the drain reads the same bank of the same buffer in that cycle, and
that compare starts from registers alone.

Transform
---------

The transform is a radix-4 decimation-in-frequency Stockham FFT. It works out of
place, takes natural order in and gives natural order out, so no reordering pass
is needed. All values are integers and ``>>>`` is an arithmetic right shift
(floor). The reference model in ``model/`` computes exactly the arithmetic of
this section, and the RTL must match it bit for bit.

Schedule
~~~~~~~~

Forward pass t (t = 0 to 5, pass number t + 1) works on the 4,096 samples of
the segment, with stride s = 4^t and m = 1,024 / s. Butterfly (p, q), with p
from 0 to m - 1 and q from 0 to s - 1, reads

    a, b, c, d = X[q + s(p + km)] for k = 0, 1, 2, 3

and writes output k to Y[q + s(4p + k)].

Inverse pass t (t = 0 to 3, pass number t + 7) works on each sub-band j
separately, on its 256 samples at positions 256j to 256j + 255, with s = 4^t
and m = 64 / s, and the same formulas inside the sub-band.

A group is four butterflies whose inputs are the four elements of the same
words. It reads four words, one from each bank, and writes four words, one to
each bank.

.. list-table:: Passes
   :header-rows: 1
   :widths: 10 14 13 13 10 26 14

   * - pass
     - transform
     - reads, writes
     - groups read
     - words written
     - coefficient of legs 1 to 3 (leg 0)
     - growth bits
   * - 1 to 5
     - forward
     - F to S, S to F
     - 256
     - 1,024
     - twiddle (1.0)
     - 3
   * - 6
     - forward
     - S to F
     - 256
     - 896
     - correction (correction)
     - 4
   * - 7 to 9
     - inverse
     - F to S, S to F
     - 224
     - 896
     - conjugate twiddle (1.0)
     - 3
   * - 10
     - inverse
     - S to F
     - 224
     - 784
     - 1.0 (1.0)
     - 2

F is the segment's own buffer (A or B). Odd passes write S and even passes
write F, so the result of pass 10 is in F.

Butterfly and multiplier
~~~~~~~~~~~~~~~~~~~~~~~~

After the block shift, with j the imaginary unit, the forward butterfly computes

::

   apc = a + c    amc = a - c    bpd = b + d    bmd = b - d
   y0 = apc + bpd
   y1 = (amc.re + bmd.im) + j (amc.im - bmd.re)
   y2 = apc - bpd
   y3 = (amc.re - bmd.im) + j (amc.im + bmd.re)

The inverse butterfly is the same with y1 and y3 exchanged, which the engine
obtains by taking inputs b and d exchanged. Each output is then
multiplied by its coefficient w (Q2.14) and rounded:

::

   pr = y.re * w.re - y.im * w.im
   pi = y.re * w.im + y.im * w.re
   z.re = sat16((pr + 8192) >>> 14)
   z.im = sat16((pi + 8192) >>> 14)

``sat16`` clamps to -32,768 to 32,767. A stored result with either part clamped
counts one saturation in the SATURATIONS counter.

The coefficients are:

* passes 1 to 5: w0 = 16,384 (exactly 1.0) and wk = TW(k p 4^t) for k = 1 to 3,
* pass 6: wk = C[pos], the correction at the position where output k is stored,
  or 1.0 with CONTROL.bypass = 1 (sampled when the transform starts), and 1.0
  for an output that is not stored,
* passes 7 to 9: w0 = 1.0 and wk = conj(TW(16 k p 4^t)) for k = 1 to 3,
* pass 10: 1.0 for every leg.

An output that is not stored is not counted in the maximum or the saturations.

Bank mapping
------------

Every group reads its four words from four different banks and writes its
stored words to different banks, in every pass, so the engine never needs two
accesses to one macro in a cycle. The proof follows the index formulas. Let
d4 to d0 be the base-4 digits of a word address, with d4 of weight 256.

*Forward reads.* The inputs of butterfly (p, q) are samples n0 + 1,024k with
n0 = q + sp < 1,024, which lie in words (n0 >> 2) + 256k. A group is the four
butterflies with n0 = 4u + e for e = 0 to 3, so it reads the words u + 256k
with u < 256. These differ only in the top digit, which equals k, so their banks
``(digitsum(u) + k) mod 4`` are the four different values.

*Forward writes, pass 1.* With s = 1 butterfly p writes its four outputs to the
four elements of word p. The group p = 4u + e writes words 4u + e, whose lowest
digit equals e.

*Forward writes, passes 2 to 6.* With s >= 4, let q = 4v + e with v < s / 4.
Output k of the group's butterfly e goes to element e of word
v + (s/4)k + sp. The digit of weight s/4 equals k and every other digit is the
same for the four words, so the banks differ. Each written word takes one
element from each butterfly of the group, which is the 4 x 4 word permutation of
the crossbar.

*Pass 6 remap.* Pass 6 writes natural word v + 256k, which becomes the stored
word ``((v + 256k - 576) mod 1024) XOR 32`` (see the sub-band order below).
Because -576 equals 448 modulo 1,024, with L = (v + 448) mod 256 and
c = (v + 448) >> 8 the stored word is (L XOR 32) + 256((k + c) mod 4).
Subtracting the constant adds the same value to the lower four digits of all
four words and rotates the top digit, and the XOR changes one bit of the lower
digits alike for all four. The
top digits stay distinct, so the banks do too. Centrality depends only on the
word, so a word is either stored whole or not at all.

*Inverse passes.* Sub-band j occupies words 64j to 64j + 63, so digits d4 and d3
hold j and the lower three digits hold the word inside the sub-band. The forward
argument applies inside each 64-word sub-band, with the digit of weight 16 in
place of the top digit. The discard of pass 10 only leaves words out.

*Correction store.* The correction for output k of a pass-6 group lies at the
position where that output is stored, so the group reads the correction words
with exactly the addresses of its pass-6 writes, in four banks by the same
argument.

``model/check_model.py`` enumerates every group of every pass, including the
correction store reads, and exits with an error on any group whose words share
a bank or on a partial word write. Its run on the committed model found no
conflict in 256 groups of each forward pass and 224 of each inverse pass, and
its run with the bank fault planted (``--fault bank``, the bank taken from the
two lowest address bits) failed as it should. A design assertion in the RTL
flags two accesses to one macro in a cycle.

Block floating point
--------------------

For a 16-bit component x, ``mag(x) = x ^ {16{x[15]}}`` (the one's-complement
magnitude). For a set of components, M is the OR of ``mag`` over the set and b
is the bit length of M (0 when M is 0), so b is at most 15. A pass with growth g
shifts every input component by

    sh = max(0, b + g - 15),    x' = x >>> sh

with floor and no rounding. Passes 1 to 6 use one shift for the segment and
passes 7 to 10 one for each sub-band:

* pass 1 takes M from the segment's 4,096 input samples,
* passes 2 to 6 take M from every output of the previous pass,
* passes 7 to 10 take M for sub-band j from the outputs of the previous pass
  written to that sub-band (for pass 7, only the stored central bins).

The exponent of sub-band j is the sum of the shifts of passes 1 to 10 that
applied to it. Every shift is at most g, so the exponent is at most
3 x 5 + 4 + 3 x 3 + 2 = 30, which fits in the 5 bits of ``out_exponent``.
The output sample multiplied by 2 to the power of the exponent approximates the
result of the unnormalized transforms.

Bounds
~~~~~~

Every component x of the set has ``mag(x) < 2^b``, so x lies in
[-2^b, 2^b - 1]. After the floor shift x' lies in [-2^B, 2^B - 1] with
B = b - sh = min(b, 15 - g). The shift itself cannot overflow.

Each butterfly output component is a signed sum of four input components, so
its magnitude is at most 4 x 2^B. Only y0 reaches -4 x 2^B, when all four inputs
are at -2^B. The other outputs stay within 4 x 2^B - 2.

* Passes 1 to 5 and 7 to 9 (g = 3, B <= 12). Leg 0 has w = 1.0 and passes y
  through unchanged, at most 16,384 in magnitude. Legs 1 to 3 give at most
  16,382 (``|w.re| + |w.im|``) / 16,384 per component. A twiddle exceeds
  16,384 in magnitude by no more than its rounding, so ``|w.re| + |w.im|``
  stays within sqrt(2) x 16,387 = 23,175 and the result within about 23,200.
  Two bits of growth would not do, because 4 x sqrt(2) x 8,192 exceeds 32,767.
* Pass 6 (g = 4, B <= 11). A correction part reaches 2.0 in magnitude, so a
  component grows by up to 4 x (2 + 2) = 16. Legs 1 to 3 stay within
  8,190 x 65,536 / 16,384 = 32,760. Leg 0 stays within 32,767 as long as
  neither coefficient part is -32,768. A coefficient part of exactly -32,768
  (-2.0) together with y0 = -8,192 - 8,192j gives 32,768 and saturates, for
  example w = -32,768 + 32,767j. Such a result is clamped and counted like any
  other saturation.
* Pass 10 (g = 2, B <= 13). Every w is 1.0, the result equals y, and y stays
  within -32,768 to 32,766, which fits.

Twiddles
--------

TW(A), for the 12-bit angle index A, is cos - j sin of 2 pi A / 4,096 in Q2.14.
It is formed from two small tables and the octant fold:

::

   COARSE[a] = (floor(16384 cos(2 pi 32a / 4096) + 0.5), floor(16384 sin(2 pi 32a / 4096) + 0.5)),  a = 0..16
   FINE[b]   = (floor(16384 cos(2 pi b / 4096) + 0.5),   floor(16384 sin(2 pi b / 4096) + 0.5)),    b = 0..31

   o = A[11:9]    r = A[8:0]    f = r if o is even, else 512 - r
   a = f >> 5     b = f & 31    (f = 512 gives a = 16, b = 0)
   cc, sc = COARSE[a]    cf, sf = FINE[b]
   c = (cc cf - sc sf + 8192) >>> 14
   s = (sc cf + cc sf + 8192) >>> 14

.. list-table:: Octant map
   :header-rows: 1

   * - o
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (cos A, sin A)
     - (c, s)
     - (s, c)
     - (-s, c)
     - (-c, s)
     - (-c, -s)
     - (-s, -c)
     - (s, -c)
     - (c, -s)

TW(A) has w.re = cos A and w.im = -sin A, and its conjugate has w.im = sin A.
The rounding is half up (floor of x + 0.5), not the round-half-even of
Python's ``round``.

Each table entry is 32 bits, sin in bits 31:16 and cos in bits 15:0, so the
coarse table holds 17 x 32 = 544 bits and the fine table 32 x 32 = 1,024 bits,
both under the 2,000 bits that the requirements allow. The tables are built as
HDL ROM tables from binary coefficient files, following the method of the forum
thread "Hilfsprogramm zur ROM-Erzeugung geschrieben" and the data-file format
of the Clash module Clash.Prelude.ROM.File, section "Initializing a ROM with a
data file". ``model/twiddle_tables.py`` writes ``rtl/tables/twiddle_coarse.bin``
and ``rtl/tables/twiddle_fine.bin``, one line of 32 characters ``0`` or ``1``
per address with the MSB first, and ``model/rom_generator.py`` turns each into
a SystemVerilog case table with a registered read (``twiddle_rom_coarse`` and
``twiddle_rom_fine``). An address beyond the table reads 0.

Sub-band order and discard
--------------------------

The output Y[X] of pass 6 is bin X in natural order. Bin X is central when
d = (X - 2304) mod 4096 is below 3,584. A central bin belongs to sub-band
j = d >> 8 at offset i = d & 255, and is stored at position 256j + (i XOR 128).
The 512 bins around the coarse channel's band edge (X from 1,792 to 2,303) are
not stored.

The XOR places the centre of each sub-band (i = 128) at position 0, the DC input
of its inverse transform, with the upper half of the sub-band in positions 0 to
127 and the lower half in 128 to 255. Sub-band j is centred at (j - 6.5) / 16 of
the coarse-channel sample rate, so DC of the coarse channel lies on the border
of sub-bands 6 and 7. The correction store holds its coefficients in the same
order: CORRECTION[256j + n] multiplies bin (2304 + 256j + (n XOR 128)) mod 4096.

Pass 10 stores sample n (0 to 255) of sub-band j at position 256j + n only for
n >= 32. Samples 0 to 31 carry the 512-sample overlap at the sub-band rate
(512 / 16) and are discarded, which keeps 224 samples of each sub-band. The
result stays in this layout, because packing it densely would break the bank
mapping.

Output order
------------

Segments leave in the order in which they were filled. Within a segment the
drain reads sub-bands 0 to 13 in turn, and within each sub-band positions 32 to
255 in ascending order, two samples per beat. That is words 64j + 8 to
64j + 63 of the segment's buffer, 112 beats per sub-band and 1,568 per segment.

Buffer roles and flow control
-----------------------------

A segment is filled into F (A or B), transformed between F and S, and drained
from F. In the steady state segment s is transformed in A and S while s + 1 is
filled into B. Then s + 1 is transformed in B and S while s is drained from A
and s + 2 is filled into A behind the drain. A and B swap roles every segment
and S stays the scratch.

``buffer_control`` follows these rules:

* A buffer is handed to the framer only after the transform in it is done. The
  words that the drain never reads hold live data of passes 1 to 9 until then.
* A transform starts when its fill is complete, the previous transform is done
  and CONTROL.enable is 1. A transform once started runs to its end.
* A drain starts when its transform is done and the previous drain is complete.

While the drain reads buffer F, the framer may fill F for a later segment. It
writes word w only after the drain has read w, or if the drain never reads w
(words 64j to 64j + 7 for j = 0 to 13, and words 896 to 1,023). When the drain
and the framer address one bank of one buffer in the same cycle, the drain wins
and the framer keeps its word for a later cycle.

The flow cannot deadlock. The drain of segment s waits only for ``out_ready``
and for the drain of s - 1, because its transform is done and the framer never
takes a bank from it. The transform of s waits only for the fill of s and for
the transform of s - 1, which runs to its end alone in S. The framer, filling
s + 2, waits only for ``in_valid``, for the transform of s to finish in the
buffer, and for the drain of s to pass the words it writes. Every wait is
therefore on an earlier segment, or on an earlier step of the same segment, and
the oldest unfinished step depends only on the source and the sink, so no cycle
of waits exists. A stream that stops in mid-segment leaves its partial segment
in the fill buffer until more beats or a beat with ``in_sob`` arrive.

Registers and correction store
------------------------------

The AHB-Lite slave passes each accepted transfer through the register bridge,
and ``control_registers`` answers it on ``core_clk``. Each of the five
statistics counters (SEGMENTS, INPUT_BEATS, OUTPUT_BEATS, DISCARDED and
SATURATIONS) is split at bits 4 and 16. A flag is kept equal to bits 15:4 being
all ones, so the carry out of the low nibble alone decides the increments of
bits 15:4 and of bits 31:16. Every part changes at the same edge, and a read
always sees the exact count.

A read of a control register takes its value in the cycle after the request,
and a write to CONTROL or STATUS takes effect one cycle later, in the response
cycle, at the edge at which the bridge takes its answer (see Clocks and
resets).

Each access makes one round trip. The request crosses to ``core_clk`` through
two stages, the core half raises its acknowledge 3 ``core_clk`` cycles after
it sees the request for a control register and 6 for a CORRECTION access, the
acknowledge crosses back through two stages, and the slave answers 2 ``hclk``
cycles later. A request waits until the acknowledge of the one before has
fallen. With ``core_clk`` at 690 ps and ``hclk`` at 2.0 ns a CORRECTION access
therefore holds ``hreadyout`` low for at most 7 ``hclk`` cycles, or 8 right
behind another access, and a control register access one cycle less. A
crossing whose first stage resolves late adds one cycle each to the rise of
the request, the rise of the acknowledge and the fall of the one before, so
no access waits more than 11 cycles before its OKAY or its two-cycle ERROR
response.

The correction store serves a register access in three steps after the
request: a read of the macro word (lookup), the capture of the read, and the
done step, in which a write presents the merged word at the macro pins. A write
is therefore a read-modify-write of the whole word, and each macro merges into
its own read word. The merge and the read answer select their 32-bit field with
one-hot flops loaded with the request, one element select for each bank and one
answer select for each field of the four words, so no decode lies on the read
or merge path.

Banks 0 and 1 stand in the west macro column and banks 2 and 3 in the east one,
at opposite edges of the die. Each column therefore has its own read words and
its own 32-bit answer register, loaded only from the macros of that column. The
read words feed only the merge and the engine. The answer register takes the
addressed field straight from the macro outputs in the capture cycle, and the
column without the addressed bank loads zero. The bridge samples the OR of the
two answers in the done cycle, so an access has the same length and answers in
the same cycle as with a single read word.

.. list-table:: Correction access
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - step
     - loaded at the end of the cycle
   * - 0
     - request (``access_valid``)
     - request registers
   * - 1
     - lookup, macro read
     - none
   * - 2
     - capture
     - read words of the addressed column, both answer registers
   * - 3
     - done, merged word at the macro pins for a write
     - answer register of the bridge

Each register group of the store is clocked only in the cycles that load it,
behind a clock gate of its own on the free clock. The enable of each gate is a
flop, and each of these flops is also set while the synchronized reset is low,
so every gate of the store opens in every reset cycle, although none of its
registers has a reset.

.. list-table:: Correction store registers
   :header-rows: 1
   :widths: 40 14 46

   * - group
     - flops
     - gate open in
   * - read words of a column
     - 256
     - the cycle after a read of the column by the engine or a lookup, and
       during a reset
   * - answer register of a column
     - 32
     - the capture cycle, and during a reset
   * - request registers (bank, row, write flag, write data, selects)
     - 75
     - the cycle after a correction request, and during a reset
   * - access steps (``access_lookup``, ``access_capture``, ``access_done``)
     - 3
     - every cycle, not gated
   * - gate enables (``request_open``, ``read_open`` and ``answer_open`` of
       each column)
     - 5
     - every cycle, not gated

The request registers load on every correction request, including one that
gets ERROR, because the bridge never sends a request while an access is in
flight. A design assertion checks that, and one at each gate checks that no
load meets a closed gate. The macros take the ungated clock, as the segment
macros do, with ``ce_in`` low when not accessed, so that the clock tree step
finds a tree net near each macro (``runs/readback-1.rst``).

Pipeline and segment time
-------------------------

Bank read to bank write is counted from the cycle in which the read address is
at the macro pins to the cycle in which the write is presented there. It must
stay within 14 cycles at every unit count (U = ``BUTTERFLY_UNITS``).

.. list-table:: Read-to-write pipeline
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycles
   * - macro read, read register in the pin channel
     - 2
   * - lane transport to the engine
     - 1
   * - lane select, word permutation, block shift
     - 1
   * - butterfly, two adder levels
     - 2
   * - complex multiplier
     - 3
   * - rounding, saturation and maximum, into the collection register in bank order
     - 1
   * - lane transport and write register
     - 1
   * - wait for the last butterfly of the group
     - ceil(4 / U) - 1

The stages sum to 11 cycles before the wait, which gives 14 cycles at U = 1 and
12 at U = 2 and U = 3. A design assertion checks the bound on every group.

A pass takes the cycles that issue its butterflies at U a cycle and 14 more,
for its last write and the choice of the next shift, at every unit count, and
3 cycles lie between transforms. A forward pass has 1,024 butterflies and an
inverse pass 896, so a segment takes 6 (ceil(1024 / U) + 14) + 4 (ceil(896 /
U) + 14) + 3 cycles:

.. list-table:: Segment time
   :header-rows: 1

   * - U
     - cycles per segment
     - cycles x U
     - input rate at 1.45 GHz
   * - 1
     - 6 x 1,038 + 4 x 910 + 3 = 9,871
     - 9,871
     - 0.53 GS/s
   * - 2
     - 6 x 526 + 4 x 462 + 3 = 5,007
     - 10,014
     - 1.04 GS/s
   * - 3
     - 6 x 356 + 4 x 313 + 3 = 3,391
     - 10,173
     - 1.53 GS/s

These are the counts that the design takes. ``channelizer_pkg`` sets one unit, the
count whose synthesis lies nearest the planned size.
The requirement is at most 10,400 cycles x units, which is 5,200 cycles at 2
units. The bench run ``test=workload`` measures the figure (``FIGURE
segment_cycles``) and fails when its product with the unit count exceeds
10,400. Filling takes about 1,792 cycles plus
the wait behind the drain and draining 1,568, so the transform sets the rate at
every unit count.

The requirement asks for about 80,000 standard-cell instances and accepts 1 to
3 units, with about 52,000 instances expected at one unit. The first synthesis
corrected that estimate (``runs/synthesis.rst``). Its counts include the 17
macros and the clock gates.

.. list-table:: Synthesis size
   :header-rows: 1

   * - U
     - synthesized cells
     - against 80,000
   * - 1
     - 66,140
     - 13,860 under
   * - 2
     - 95,791
     - 15,791 over
   * - 3
     - 132,686
     - 52,686 over

One unit lies nearest 80,000, so the planned size is one unit and about 66,000
synthesized cells. Release 1.4's synthesis (route-12) gives 59,738 cells with
the macros against release 1.3's 66,074, mainly because the group clock gates
replaced the hold multiplexers of the enable flops (``runs/gating-1.rst``).

Clocks and resets
-----------------

``core_clk`` (690 ps) runs the data path, the control registers and the core
half of the bridge. ``hclk`` (2.0 ns) runs the AHB-Lite slave and the fabric
half of the bridge. The two are asynchronous in every mode. The crossings are
the bridge's four-phase request and acknowledge, each through a 2-stage
``bit_synchronizer``, the held address, data and write flag qualified by the
synchronized request, the read data and error flag qualified by the
synchronized acknowledge, the synchronized core reset into ``hclk``, and
``hresetn`` into ``core_clk``. ``hresetn`` is first sampled on an ``hclk``
flop (``u_register_bridge.fabric_reset_sample``), so that its crossing starts
at a register and not at the pin with its 800 ps input delay. ``core_rst_n``
enters three ``reset_synchronizer`` instances. The sign-off configuration
lists every crossing (``[[crossing]]`` in ``signoff/channelizer.toml``).

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 30 36 20

   * - reset
     - asserted, released
     - clears
     - minimum low time
   * - ``core_rst_n``
     - asserted asynchronously, released through ``reset_synchronizer``
       (2 stages on ``core_clk``), ``u_core_reset`` for the core and
       ``u_input_reset`` and ``u_output_reset`` for the two port gates; the
       correction store and the bridge's core half take ``u_access_reset``,
       2 more stages behind ``u_core_reset``
     - framer (to WAIT_SOB), buffer roles, engine, drain, counters, CONTROL,
       STATUS, the correction store's access steps, the bridge's core half
     - 16 ``core_clk`` cycles
   * - ``hresetn``
     - released on an ``hclk`` edge, used directly as a synchronous reset in
       the ``hclk`` domain
     - AHB-Lite slave, bridge (the core half through the ``hclk`` sample and
       a 2-stage ``bit_synchronizer``)
     - 4 ``hclk`` cycles

The core flops reset synchronously, from the synchronized core reset or, in the
core half of the bridge, from the synchronized ``hresetn``, because ASAP7's
scan flops have no reset pin. Only the synchronizer stages and the ``hclk``
sample of ``hresetn`` have no such reset.

``in_ready`` and ``out_valid`` are each ANDed at the pin with a reset copy of
their own (``u_input_reset`` and ``u_output_reset``), which keeps the two pin
gates off the core reset tree. The assertion of ``core_rst_n`` clears these
synchronizers asynchronously, so both ports fall without a clock edge. The
three synchronizers release in the same or in adjacent cycles. The
framer and the drain count a beat only with the gated pin value, so this skew
can neither lose nor add a beat.

The enable of every region clock gate comes from a flop (two at the framer),
which is set one cycle ahead of the region's work and is also set while the
synchronized reset is low. The first ``core_clk`` edge of the reset sets it and
opens the gate, and the second edge resets the flops behind the gate. The
synchronizer always gives these two edges, because its output stays low until
the second edge after ``core_rst_n`` rises. The group gates and the gates of the
correction store clock only registers without a reset. ``test_mode`` = 1
bypasses the reset synchronizers for scan.

The correction store and the core half of the bridge take their reset from
``u_access_reset``, a 2-stage ``bit_synchronizer`` without a clear behind
``u_core_reset``. Its output falls at the second or third ``core_clk`` edge
after the assertion and rises two edges after the synchronized reset. A
CORRECTION write enables its memory in the done cycle, and the bridge takes its
answer at the edge that ends that cycle, so both must see the reset at the same
edge. Both take it from the one flop, and the write is done exactly when the
answer is OKAY. The control registers and the bridge's fabric side keep the
synchronized reset itself. A request needs more than 5 ns after the
synchronized reset rises to cross from the fabric to the core half, so the two
cycles by which the copy is later never meet a request.

Since release 1.7 (the ECO of ``eco/rtl.patch``) a write to CONTROL or STATUS
takes effect at the edge that ends the response cycle, at which the bridge
takes its answer, and only while the copy is high. The write strobe is
``response & access_rst_n`` in place of ``reg_request``, one cycle later than
before. The write is therefore done exactly when the answer is OKAY, for a
core reset of any length, also one shorter than the minimum (design review
R7-1). A core reset that reaches the control registers at or after that edge
clears them again, as any core reset does, and sets STATUS.reset_seen.

A core reset alone leaves the fabric side running. The fabric sees the core
reset through a synchronizer and answers every access to a core register with
an ERROR response, and the core half of the bridge answers ERROR to every
request that reaches it while the core is in reset. A fabric reset alone clears
the AHB-Lite slave and the bridge's request, and the data path keeps running.
The bridge's held address, data and write flag have no reset, so a register
write that a fabric reset interrupts is done whole or not at all.

Minimum lengths
~~~~~~~~~~~~~~~

*Core reset.* The core flops need two edges of the synchronized reset, one to
open the clock gates and one to reset the flops behind them, and the
synchronizer always gives both. The length is set by the crossing. An access
that the fabric accepts before it has seen the reset must still find the core
half of the bridge in reset. The fabric sees the reset after at most 3 ``hclk``
edges (capture and two stages), it may start one more request in the next
cycle, and that request passes two stages into ``core_clk`` in at most 3
cycles:

    4 x 2.0 ns + 3 x 0.69 ns = 10.07 ns = 14.6 ``core_clk`` cycles.

A low time of 16 cycles at the pin keeps the synchronized reset low for at least
17 cycles (11.7 ns), which covers this with a margin of 1.7 ns.

*Core reset release.* The synchronized reset rises 1 to 2 ``core_clk`` cycles
after ``core_rst_n`` and reaches the fabric 2 to 3 ``hclk`` edges later, with
one more for a synchronizer stage that resolves late. An access whose address
phase is in the first 2 ``hclk`` cycles after ``core_rst_n`` rises therefore
gets ERROR, one from the fifth cycle on is served, and one in the third or
fourth may get either. Cycle k is the one whose address phase is sampled at
the k-th rising ``hclk`` edge after ``core_rst_n`` rises.

*Fabric reset.* The fabric half is cleared at the first ``hclk`` edge of the
reset, which also samples ``hresetn`` for the core half. The core half sees the
sample within 3 ``core_clk`` edges (2.07 ns) and clears its acknowledge at the
next edge, 2.76 ns after the first ``hclk`` edge. The cleared acknowledge is
captured at the third ``hclk`` edge (4.0 ns) and leaves the second stage at the
fourth, or at the fifth when the first stage resolves late, which is 8.0 ns or
4 ``hclk`` cycles after the first edge. With 4 cycles of reset the fabric takes
its first transfer at the fifth edge and raises the request at the sixth, so no
stale acknowledge is left. That request is held as a level, so it waits if the
core half is still leaving its own reset.

Both resets together need no more than each alone, in any order and overlap.

Clock gating and power
----------------------

A clock gate sits near the root of each large region: each butterfly unit with
its twiddle generators, the leg 0 multipliers, the engine lanes of the
crossbar, the framer, the drain and the pin-channel registers of each buffer.
The correction store has no region gate. Its macros, its three access-step
flops and the five enable flops of its gates take the free clock, and its read
words, answer registers and request registers have gates of their own on the
free clock (see the correction store). Every macro has ``ce_in`` low when it is
not accessed.

Each region gate's enable is a flop (two through an OR at the framer), set in
the cycle before its region's work from the state that announces it: the issue
and shift-choice flags for a unit, stage 5 of a correction for leg 0, the busy
flag for the engine lanes, and a copy of the drain's running flag for the
drain. A gate therefore opens up to a cycle early and closes a cycle late. A pin channel's
gate is open for the whole of a transform or a drain in its buffer, while the
framer holds a word for that buffer, and while a pin register holds an access.

Synthesis keeps every register for the RTL check and infers no gates of its
own, so each wide register group that loads on one condition has a clock gate
in the RTL. Its enable is exactly the group's load condition, and its
registers load on every clock edge that passes, with no hold multiplexer. A
closed gate holds the group as a low load enable did, so every register has
the same value in every cycle as with an enable. A group gate inside a region
takes the region's gated clock, so its registers load only while both gates
are open. The read data registers therefore sit two gates deep and are clocked
later than the memory that they capture from, and the hold repair pads part of
the memories' read data (``runs/gating-1.rst``). Taking the pin-channel gates
onto the free clock with ``channel_open`` in their enables removed that padding
but cost setup margin and routing room (``runs/route-12.rst``), so they stay
under the channel gates. The framer's port gate and the gates of the buffer
control stand outside every region and take the free clock. None of
these groups has a reset, so their gates need not open during a reset.

.. list-table:: Group clock gates
   :header-rows: 1
   :widths: 17 33 14 14 22

   * - module
     - registers
     - bits
     - clocked from
     - enable
   * - ``bank_crossbar``
     - ``data_register`` of each macro
     - 12 x 128
     - pin channel
     - an engine write to the macro, or the fill head addressed to it
   * - ``bank_crossbar``
     - ``read_data_register`` of each macro
     - 12 x 128
     - pin channel
     - ``pending_register``
   * - ``bank_crossbar``
     - ``data_window_new``, one gate for each lane
     - 4 x 128
     - engine lanes
     - ``group_arrival[3]``
   * - ``bank_crossbar``
     - ``collection``, one gate for each element and slot
     - 16 x 32 a slot
     - engine lanes
     - the element's result enable from any unit
   * - ``framer``
     - ``port_beat``
     - 75
     - ``core_clk``
     - ``in_ready_raw``
   * - ``framer``
     - ``skid_entry`` 0 and 1
     - 2 x 75
     - framer
     - ``port_valid`` with the entry at the write pointer
   * - ``framer``
     - ``low_half``
     - 64
     - framer
     - ``half_open``
   * - ``framer``
     - ``new_word``, ``new_bank``, ``new_data``
     - 140
     - framer
     - ``new_valid`` low
   * - ``framer``
     - ``tail_low``
     - 128
     - framer
     - first word of a tail row, when packed
   * - ``framer``
     - ``row_data``
     - 256
     - framer
     - ``read_in_flight``
   * - ``framer``
     - ``fill_word``, ``fill_bank``, ``fill_data``
     - 140
     - framer
     - ``head_free``
   * - ``framer``
     - ``spare_word``, ``spare_bank``, ``spare_data``
     - 140
     - framer
     - ``spare_valid`` low
   * - ``framer``
     - ``segment_tag``, ``segment_max``
     - 26
     - framer
     - ``complete``
   * - ``output_drain``
     - ``segment_tag``, ``segment_exponent``
     - 80
     - drain
     - ``drain_start``
   * - ``output_drain``
     - ``fifo_entry`` 0 to 3
     - 4 x 128
     - drain
     - ``fifo_push`` with the entry at the write pointer
   * - ``output_drain``
     - output entries 0 and 1 (data, sub-band, exponent, last flag)
     - 2 x 74
     - drain
     - ``buffer_full`` low with the entry at the free pointer
   * - ``buffer_control``
     - ``tag`` and ``maximum`` of buffers A and B
     - 2 x 26
     - ``core_clk``
     - ``segment_done`` for that buffer
   * - ``buffer_control``
     - ``exponent`` of buffers A and B
     - 2 x 70
     - ``core_clk``
     - ``transform_done`` for that buffer
   * - ``buffer_control``
     - ``drain_start_buffer``, ``drain_tag``, ``drain_exponent``
     - 82
     - ``core_clk``
     - ``drain_ready``

These are 66 gates in front of 6,229 register bits. Groups narrower than about
16 bits keep their load enables, as do the coefficient windows, the pass
sequencer and the register path. With three units the
crossbar's second data window keeps its load enable too. The enables of the
group gates are timed to the gate's clock pin, which lies ahead of its
registers in the clock tree, so they have less of the period than a load
enable had.

Every clock gate takes ``scan_en`` on its test enable, so every flop is clocked
in scan shift. In capture, with ``scan_en`` low, the gates follow their
enables as in functional operation.

A design assertion at each region gate checks that no cycle of work meets a
closed gate. A design assertion at each group gate checks that its load
condition never meets a closed region gate above it, where the group loads only
for work. Where a group also loads on idle cycles (``low_half``,
the packed word, the fill head and spare, the output entries), the assertion
takes the cycles in which a step relies on the load. For ``low_half`` these are
the cycles of ``take_even``, which leave out the load at a block restart,
although that value is used too. The segment descriptors and exponents of the
buffer control are checked against the buffer roles: a descriptor is loaded
only while no unit still reads the one that it replaces. These assertions do
not show that an enable is the right one, and several of them cannot fail
(``doc/design_review.rst``, R6-1 and R6-2).

When the input stops, the engine finishes, the drain empties and every region
gate closes. The clock tree up to the gates, the memories' clock pins and the
flops on the free clock still toggle. These include the gate enables, the pass
sequencer, the buffer control, the control registers, the core half of the
bridge, the synchronizers and the correction store's eight free-clock flops.
The framer's port gate has ``in_ready_raw`` as its enable, which stays high
while CONTROL.enable is 1 and the block waits for input, so the 75 flops of
``port_beat`` load on every idle cycle.

Standard-cell power with no valid input and clocks running must stay within
15% of full load. The ratio is taken on the final netlist with the activity of
the bench run ``test=workload``, whose figures ``load_start_ns`` and
``load_end_ns`` mark the load window and ``idle_start_ns`` and ``idle_end_ns``
the idle window. The measured ratio is given in ``doc/integration.rst``.

Floorplan and clocking
----------------------

Data flows west to east. The input registers of the sample port stand in a
narrow input band at the west edge, the drain and the output registers in the
drain band at the east edge, and the engine with the crossbar, the framer and
the overlap store in the middle. The north band holds the AHB-Lite slave, the
bridge, the control registers, the reset synchronizers, the clock entry and the
test pins.

::

                   north band: AHB-Lite, bridge, registers,
                   reset synchronizers, clock entry, test pins
   +--+------------------+-------------------+------------------+-------+
   |in| C0: B0: A0: S0:  |                   |  :S2 :A2 :B2 :C2 | drain |
   |  |   lane 0, MY     |  engine, framer   |   lane 2, R0     |       |
   |re|.... M6 branch ...|....... M7 ........|... M6 branch ....| output|
   |gs| C1: B1: A1: S1:  |  trunk  +---------+  :S3 :A3 :B3 :C3 | regs  |
   |  |   lane 1, MY     |         | overlap:|   lane 3, R0     |       |
   +--+------------------+---------+---------+------------------+-------+
   west: in_*           ':' pin channel of a column            east: out_*

Each macro column holds two upright macros, lane 0 or 2 in the north row and
lane 1 or 3 in the south row. The west columns are mirrored (MY) so that their
pins face east toward the engine, and the east columns are placed R0 with their
pins facing west. Each column has a pin channel of about 8 um on its pin side,
which holds the macros' address, control, read and write registers, their hold
buffers and the column's step of the lane multiplexer. The channel has no halo
on the pin side, and a tap is placed in every channel row by script, because the
kit's tap placement skips rows under 14 um beside a macro. The macros block M1
to M4 only, so each lane's buses run east and west on M6 over its row of macros.
The overlap store (MY) stands at the south end of the engine band against the
pin channel of buffer s1, with its own pin channel on its east side.

The fakeram_256x128 is 16.72 um by 84.0 um. ``flow/floorplan.py`` derives the
bands from the macro sizes on the kit's grids of 0.432 um in x and 2.16 um in
y. A column with its channel, 16.72 + 8 um, is rounded up to 25.056 um, so the
eight columns take 200.448 um of width. The input band at the west edge is
8.208 um wide and the drain band at the east edge about 8 um. The engine band
takes the rest of the core width, 66.960 um of route-12's 283.392 um core, and
holds the 64x256 (33.25 um by 46.8 um) with its 8 um channel at its south end. The
south row starts at the core's lower edge and the north row follows a corridor
of 10.80 um, which the grid rounds to 11.04 um, so the macros reach 181.20 um
and the north band takes the rest of the height, 11.04 um on route-14. The
corridor carries most of the wires that cross the s columns, since they
gather at the die's middle; at 8.64 um its gcells over the s columns
overflowed (runs/route-13.rst). The script stops when the engine
band beside the overlap store is under 20 um or the north band under 10 um. The
macros are placed by the script and fixed, so placement and the later stages
never move them (they are FIXED in the DEF). The sixteen 256x128 macros and the
64x256 cover 24,030 um2. The corridor's two stretches over the columns of
buffers s carry placement blockages and hold no cells. Above the memories only
M6 runs east and west, so the corridor carries the wires between the engine
band and every column behind the s columns, and with about 850 cells in each of
those stretches global routing overflowed there and the router led short nets
round them (runs/route-9.rst). Global routing holds a tenth of M6 in reserve
and a quarter of every other layer, since M6 has no pins to leave room for
over the memories (runs/route-10.rst).

The core is sized from the cell area of each synthesis, macros included, at a
starting utilization of 62% and an aspect of 1.5 : 1, and the die adds 2.16 um
on every side, so the outline follows the netlist. Release 1.4's smaller
netlist gives route-12 a core of 283.392 um by 190.080 um and a die of
287.712 um by 194.400 um (55,931 um2), against 290.736 um by 196.560 um in
release 1.3. The pins keep their edges. Along each edge they stand in name
order, except that each handshake's valid pin follows its ready pin
(``in_valid`` after ``in_ready``, ``out_valid`` after ``out_ready``), so that
the register that takes one and drives the other (``in_ready_raw``,
``out_valid_raw``) can sit by both.

An earlier floorplan gave the overlap store a band of its own at the west edge,
41.5 um wide, beside the input registers. That band held 467 um2 of cells while
the engine band, 37 um wide, held 5,009 um2 and all the global-route overflow
(runs/route-6.rst).

The clock enters at the middle of the north edge. Its trunk runs south along
the engine's centre line on M7, and branches run east and west on M6 in the
corridor between the two macro rows. Clock wires above the leaf buffers stay on
M5 to M7. A trunk net is a clock net with a buffer, an inverter or a clock
gate's clock pin among its sinks. Global routing keeps the trunk on M5 to M7
by its clock layer range, and detailed routing by a layer range given to each
trunk net. Each trunk net also
has a length bound of 1.5 times the span of its pins and 10 um, so that the
routers take the trunk first and lead it by the way that the tree was balanced
on. The nets that the ECO routes again get the same bound. Before timing
repair, every tree cell whose trunk pin lies under an M5 strap, or within
0.05 um of one, is moved off it by whole sites, since such a pin has no way
straight up to M5. After its repair the flow's ECO stage checks the trunk's
layers with ``scripts/clock_layers.py`` and routes again each trunk net that it
lists. The release's trunk step checks the released layout in the same way
(``doc/eco.rst``). The
tree is built of
SLVT buffers, since with LVT ones it took 12 to 13 levels and about 400 ps on
core_clk (runs/route-6.rst). Each memory is clocked through a buffer of its own
from a tree net that leads its registers. Max transition is 40 ps on clock nets
and 70 ps on data nets. The tree builder aims only at the registers' clock
pins, so the flow's ECO stage sizes the tree's own buffers, aiming every
clock pin (the inputs of tree buffers, memory clock buffers and clock gates
among them) at 36 ps on its own extraction and naming those where no larger
driver or smaller load buffer fits (``flow/clock_slew_repair.tcl``);
``scripts/clock_slew_check.py`` holds every clock pin to the 40 ps on
sign-off's extraction at SS and FF. A planned buffer tree of boxes of at most 40 scan
enables carries scan_en.

The power grid consists of M1 and M2 rails, vertical M5 straps that bring them
up, and an M8 and M9 mesh fed at the block's M9 pins, with stacked vias from M5
to M8. The M5 straps are needed because M1, M2 and M8 all run horizontally. The
grid script lays the straps out from the placed macros. Each pin channel has a
pair of M5 straps in its middle, the engine band has pairs about 10 um apart,
and every other strip of the core has pairs at most 20.16 um apart, which over
a macro column stand only in the corridor and the north band. The overlap
store takes under half of the core's height and makes no column, so the
engine band above it has the engine's straps. Over each macro,
M5 straps 4.032 um apart reach its M4 pins. M8 pairs lie at most 20.16 um apart
over each macro row, and one pair lies over the corridor and one over the north
band. A via stack takes at most eight rows of cuts, so that its M6 and M7
pieces stay within the 0.64 um M6 width limit, and over the memories at most
four, so that M6, the only east-west layer there, keeps more of its tracks at
the strap rows. Signals use M1 to M7. Static IR drop is held to 3% per rail with
4 mW for every 256x128 macro and 3 mW for the 64x256.

Scan and test
-------------

Every flop is replaced by a SDFH scan flop after the floorplan, except the two
flops of each reset synchronizer, which keep their asynchronous reset and have
no scan twin. Chains are stitched by location after the first global placement,
separately for each clock domain, with at most 1,500 flops a chain and
``SCAN_CHAINS`` chains in total. No chain ends on a synchronizer stage, because
a stage that drives a scan output no longer has the structure of a
synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low until
the chains are stitched.

Every scan port sits in the test pin row at the north edge. The stitch first
takes, for each chain, the free flop of its domain nearest its ``scan_in`` as
its first flop and the free flop nearest its ``scan_out`` as its last, and
then cuts the rest of the domain into vertical stripes from west to east, one
for each chain. A chain runs south on the west half of its stripe and north on
the east half. The long hop between the pin row and a stripe therefore lies
between two flops, on a path that only ``shift`` times, and not between a flop
and a port. The second global placement starts again from the centre and
would pull the end flops toward their stripes, so the stitch holds these flops
in place and the resize step after that placement releases them
(``flow/scan_stitch.tcl``, ``flow/place_resize.tcl``).

The mode ``shift`` times the scan test. It runs both clocks at 5.0 ns
(200 MHz) and holds ``test_mode`` at 1 and both resets inactive by case
analysis. ``scan_en`` is free, so the mode times the shift cycles, the capture
cycles and the paths from ``scan_en`` to every scan enable and clock-gate
test enable.
``test_mode`` bypasses the reset synchronizers but not ``u_access_reset``,
whose two flops are scan flops, so in capture the correction store and the
bridge's core half take their reset from the chain.

Timing budgets
--------------

The setup budget of a core stage is 690 ps less 20 ps of uncertainty, 670 ps.
The constraints set a late cell derate of 1.05 x 1.06 = 1.113 on data and clock
at both corners, an early cell derate of 0.95 and 5% on nets both ways. The
macro views are typical only, so the macro cells get 0.90 early and
1.10 x 1.06 = 1.166 late, and every figure that rests on them is an estimate.

A stage whose launch and capture clocks split near the root sees its unshared
insertion delay derated late on launch and early on capture. With the planning
estimate of 300 ps of insertion, that costs 300 x (1.113 - 0.95) = 49 ps and
leaves 621 ps of derated delay, or 621 / 1.113 = 558 ps of underated cell delay
including the flop overhead. The macro's read access of 218 ps becomes 254 ps
late, so the read register sits in the pin channel and the read stage holds
nothing else. The one exception is the answer register of a correction column,
whose read stage also holds the AND-OR of the column's eight 32-bit fields, two
gate levels. It is used only by register accesses, and at global routing it
kept 71.6 ps of setup slack (``runs/readback-1.rst``).

.. list-table:: Port budgets (``func``)
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - outside
     - inside
     - inside path
   * - ``in_*`` inputs, ``out_ready``
     - 345 ps
     - 325 ps
     - pin to the first register
   * - ``in_ready``, ``out_*`` outputs
     - 310 ps
     - 360 ps
     - mean clock arrival at the register to the pin
   * - AHB-Lite inputs and outputs
     - 800 ps
     - 1,140 ps
     - pin to register, register to pin
   * - other ports
     - 345 ps, 310 ps
     - 325 ps, 360 ps
     - as for the sample ports

The inside budget is the period less the uncertainty and the outside delay
(2,000 - 60 - 800 = 1,140 ps for AHB-Lite). In ``shift`` every port has 1,500 ps
outside each way. ``scan_en`` is held at 0 in ``func`` and timed only in
``shift``, with 1,500 ps outside against each clock, so its inside budget to a
scan enable is 5,000 - 20 - 1,500 = 3,480 ps on ``core_clk`` and 3,440 ps on
``hclk``. ``test_mode`` is held by case analysis in every mode, so it is
static and has no budget. Each sample port has a flop within a few microns of its pin.

Port budgets count from the mean arrival of the clock at the block's registers,
as the sign-off defines them, and not from the clock pin. The block's clock
insertion delay is therefore not charged to its ports. The chip top must deliver
the block's clock early by that insertion delay, so that its own registers and
the block's meet at the same instant, and the delay for each clock is given in
``doc/integration.rst``. The registers on port paths must lie within the
window around the mean arrival that the sign-off's clocks check allows.

Crossings have ``set_max_delay -ignore_clock_latency`` of at most 690 ps with
``set_false_path -hold``. The held data of the bridge reaches the core half
within one ``core_clk`` period, while the request that qualifies it needs two
edges of its synchronizer.

``core_rst_n`` is timed differently from the other ports. Its bound of 690 ps
(``set_max_delay -ignore_clock_latency``, with ``set_false_path -hold``) ignores
clock latency, so its input delay of 345 ps, the input budget of the ports,
counts from the ideal clock edge and not from the mean arrival. Its assertion
paths to register data inputs, clock-gate enables and outputs are false paths,
with the reason written in ``constraints/resets.sdc``. Outside scan the
assertion acts only through the synchronizers' clear pins, and from there it
reaches the synchronous resets, the gate enables, ``in_ready`` and
``out_valid`` without a clock, and ``u_access_reset`` through its two flops,
which take it as a synchronizer does. The reset is held for at least 16 cycles, so the
edge at which each register takes it does not matter, and the two ports fall
asynchronously by design. The release leaves the synchronizers' second stages
and is timed as an ordinary ``core_clk`` path. The bench run
``test=core_reset`` asserts the reset at random phases, including pulses
shorter than a clock period, and checks that the registers, the counters,
``in_ready`` and ``out_valid`` are cleared. Apart from this, the design needs no
multicycle or false path inside one clock.

Synthesis merges the test-mode bypass of each reset synchronizer into a
hazard-free gate, whose consensus term keeps a structural path from
``core_rst_n`` to the synchronized reset although ``test_mode`` = 0 holds the
bypass off. The crossing list names this path with the scheme ``other``, which
the sign-off does not verify.

Sign-off checks
---------------

The installed sign-off command checks the block at the long-life settings.
``make signoff`` runs it on a clean build and then the project's own checks of
the targets that it does not measure:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - check
     - target
   * - ``scripts/scan_shift_check``
     - scan shift simulation through every chain of the final netlist
   * - ``scripts/four_state_check``
     - no control output unknown after reset, in a four-state simulation
   * - ``scripts/slvt_share.py``
     - SLVT at most 32% of the cells
   * - ``scripts/idle_ratio.py``
     - idle power of the standard cells at most 15% of full load
   * - ``scripts/clock_layers.py``
     - no wire of a clock trunk net below M5 beyond 0.2 um of its net's cells
   * - ``scripts/spare_map.py``
     - every spare island holds the whole mix, spares take 1 to 2% of the
       standard-cell area, and no standard cell lies more than 20 um from a
       spare

The block is one flat level, so no check of flat timing across a hierarchy
applies.

The released layout takes late changes as engineering change orders on its
routed database (``doc/eco.rst``). ``make signoff`` signs off the last of
them, the clock trunk step after the fix of R7-1
(``signoff/channelizer_trunk.toml``), ``make signoff-r7-1`` the fix before
that step (``signoff/channelizer_r7_1.toml``), and ``make signoff-spares`` the
spare base (``signoff/channelizer_spares.toml``). Each includes the locked
limits. The base layout keeps its own configuration and
target (``make signoff-base``). On a layout with spares, the scan shift check
holds each unused spare flop to having its clock, data, scan input and scan
enable tied, and every other scan flop to its chain.

Spare cells
~~~~~~~~~~~

Release 1.7 adds 110 islands of 17 spare cells to route-15's fill, 1,870
cells and 243.8 um2, 1.76% of the standard-cell area, without moving a cell
(``runs/eco-1.rst``). Each island holds two sizes of inverter and buffer, a
NAND2, NOR2, AND2, OR2, XOR2, AO22, AOI22, OAI21 and AOI21, a scan flop, a
flop with asynchronous set and reset, and a tie-high and tie-low cell. Fifteen
islands stand among the registers of the control registers, the register
bridge, the framer, the output drain, the pass sequencer and the buffer
control, where late fixes are likely. The mix, the placement rules and what
the spares can build are given in ``doc/eco.rst``.

RTL freeze
----------

The RTL was frozen at commit bda2dcc and stayed so through release 1.3. Its
routed layout (route-4) had a die of 290.736 x 196.560 um (57,147 um2) and a
core of 286.416 x 192.240 um (55,061 um2), which the outline kept up to
release 1.3. A change to ``rtl/`` after the freeze needs a reason from a
report, a review or a failing test, given in its commit.

Release 1.4 changed the RTL for two such reasons, both from release 1.3's
layout. The power report of signoff-9 gave 59.51 mW for the standard cells
against the aim of 57.8 mW, and the buffer report (``runs/buffers-2.rst``)
traced the repair buffers to the enable nets of the hold multiplexers and to
the correction store's read words. Commit a838bb9 gives the wide register
groups clock gates of their own (``runs/gating-1.rst``), and commits a6454ba
and 2d22ed9 register the correction store's read words and answers by macro
column, with its macros on the free clock (``runs/readback-1.rst``). The wait
states at the AHB-Lite port are unchanged. The scan stitch of the flow changed
too (commit 7c6dfdd), because the views check failed on the early
clock-to-output arc of ``scan_out[1]``. Release 1.4 was built from the RTL of
commit 4df2dda, and its outline follows the netlist (see Floorplan and
clocking).

``make -f tools/equiv.mk equiv-rtl BASE=bda2dcc`` proves the RTL of release 1.4
against that of release 1.3 unit by unit and then at the top, with ``scan_en``
low and in one direction only (``runs/equivalence.rst``). The correction store
is left out, since it was rebuilt, and scan mode is not part of the proof.
