Channelizer interface
=====================

The channelizer has a sample input and a sample output on ``core_clk``, an
AHB-Lite slave on ``hclk`` for the correction coefficients, the mode and the
counters, and scan ports. This document gives what is seen at these ports, and
the outcome wherever two requests can meet on one address or resource. The
arithmetic behind the output samples is given in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 8 48

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 690 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - north
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - input beat accepted
   * - ``in_data``
     - in
     - 64
     - ``core_clk``
     - west
     - two samples, the earlier in bits 31:0 and the later in bits 63:32
   * - ``in_sob``
     - in
     - 1
     - ``core_clk``
     - west
     - first beat of a block
   * - ``in_tag``
     - in
     - 10
     - ``core_clk``
     - west
     - channel tag, taken from the beat with ``in_sob``
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - output beat accepted
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - east
     - samples n (bits 31:0) and n + 1 (bits 63:32) of one sub-band
   * - ``out_subband``
     - out
     - 4
     - ``core_clk``
     - east
     - sub-band, 0 to 13
   * - ``out_exponent``
     - out
     - 5
     - ``core_clk``
     - east
     - block exponent of the sub-band in this segment, 0 to 30
   * - ``out_tag``
     - out
     - 10
     - ``core_clk``
     - east
     - tag of the segment's block
   * - ``out_start``
     - out
     - 1
     - ``core_clk``
     - east
     - first beat of a segment
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``haddr[15:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs, ``hresp`` 0 for OKAY and 1 for ERROR
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - scan shift enable and test mode, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     -
     - north
     - one bit for each scan chain

A sample is 32 bits, with I in bits 15:0 and Q in bits 31:16, both two's
complement. ``out_data`` is packed in the same way as ``in_data``.
``SCAN_CHAINS`` is set in ``channelizer_pkg``, and ``scan_out`` is 0 until the
chains are stitched.

Sample ports
------------

Both sample ports follow the same handshake:

* A beat moves on a rising ``core_clk`` edge at which valid and ready are both
  1.
* The source keeps valid and the rest of the beat stable until the beat moves.
* ``in_ready`` does not depend on ``in_valid``, and ``out_valid`` does not
  depend on ``out_ready``. Each is a register gated only by a synchronized copy
  of the core reset, so both fall without a clock edge when ``core_rst_n`` is
  asserted.
* The block may lower ``in_ready`` in any cycle. The source must not rely on a
  pattern of ready cycles.
* The sink may hold ``out_ready`` low for any time. No output is lost, and the
  input is held back once the buffers are full.

A beat with ``in_sob`` starts a block, and its ``in_tag`` is the tag of every
segment of that block. ``in_tag`` is ignored on other beats. Each segment takes
1,792 beats, and the last 256 of them also form the overlap of the next
segment. The beats after the last complete segment of a block give no output
until the block continues.

The output of each segment is 1,568 beats: sub-bands 0 to 13 in turn, 112 beats
each, with sample positions 32 to 255 in ascending order, two per beat.
``out_start`` is 1 on the first beat of the segment. ``out_subband``,
``out_exponent`` and ``out_tag`` stay constant over the 112 beats of a sub-band.
Segments leave in the order in which they arrived.

``out_data`` multiplied by 2 to the power of ``out_exponent`` gives the
result on the scale of the unnormalized transforms.

AHB-Lite slave
--------------

The slave takes word transfers only. An address phase is taken when ``hsel``,
``htrans[1]`` and ``hready`` are all 1, so NONSEQ and SEQ transfers are handled
alike and every beat of a burst is a single transfer. IDLE and BUSY get OKAY with
no wait state. HBURST, HPROT and HMASTLOCK are not ports.

A transfer to a register makes a round trip to ``core_clk``. With
``core_clk`` at 690 ps and ``hclk`` at 2.0 ns, an access holds ``hreadyout``
low for at most 11 ``hclk`` cycles before its OKAY or its two-cycle ERROR
response (``doc/specification.rst``, Registers and correction store); a
slower ``core_clk`` adds cycles. An ERROR response takes two cycles, as
AHB-Lite requires. In the first ``hreadyout`` is 0
and ``hresp`` is 1, in the second both are 1. A transfer that gets ERROR has no
effect.

Register map
~~~~~~~~~~~~

``haddr[15:0]`` is a byte address. Every register is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 20 34

   * - address
     - name
     - access
     - after core reset
     - contents
   * - 0x0000
     - CONTROL
     - rw
     - 0x0000_0000
     - bit 0 enable, bit 1 bypass
   * - 0x0004
     - STATUS
     - ro, bit 1 w1c
     - 0x0000_0003
     - bit 0 idle, bit 1 reset_seen
   * - 0x0008
     - PARAMETERS
     - ro
     - 0x0000_0E01
     - bits 3:0 butterfly units, bits 15:8 sub-bands (14)
   * - 0x0010
     - SEGMENTS
     - ro
     - 0
     - segments drained completely
   * - 0x0014
     - INPUT_BEATS
     - ro
     - 0
     - input beats accepted, including the beats dropped before a block
   * - 0x0018
     - OUTPUT_BEATS
     - ro
     - 0
     - output beats moved
   * - 0x001C
     - DISCARDED
     - ro
     - 0
     - partial segments discarded by ``in_sob``
   * - 0x0020
     - SATURATIONS
     - ro
     - 0
     - stored results with a clamped part
   * - 0x4000 + 4p
     - CORRECTION[p]
     - rw
     - not reset
     - coefficient at position p (0 to 3,583), real part in bits 15:0 and
       imaginary part in bits 31:16, Q2.14

Bits that the table does not name read 0, and writes to them are ignored.
PARAMETERS is shown for the committed one butterfly unit. The counters are
32 bits and wrap. CORRECTION[256j + n] multiplies bin
(2304 + 256j + (n XOR 128)) mod 4096 of sub-band j, and CONTROL.bypass = 1
replaces every coefficient by 1.0.

INPUT_BEATS and OUTPUT_BEATS count a beat, and SEGMENTS a segment, at most 2
``core_clk`` cycles after the beat (for SEGMENTS, the segment's last output
beat) moves. SATURATIONS counts a segment's saturations during its transform.
DISCARDED counts a discard when the framer takes the ``in_sob`` beat from its
input queue. That can be long after the beat moved, since the queue waits
while the framer has no fill buffer, writes a zero overlap or waits for the
drain.

CONTROL.enable lets the framer accept beats and lets a complete segment start
its transform. A transform or a drain that has started runs to its end when
enable falls. CONTROL.bypass is sampled when a transform starts. A transform
starts, and samples CONTROL.bypass, at most 4 ``core_clk`` cycles after the
last of its three conditions holds (a complete fill, the previous transform
done and CONTROL.enable at 1). STATUS.idle is 1 when no segment is in
transform or drain and no complete segment waits for its transform. A partial
segment does not clear it. STATUS.idle reads 0 from at most 16 ``core_clk``
cycles after the last beat of a segment moves. A segment is in drain until its
last output beat has moved, and idle reads 1 at most 4 cycles after that if
nothing else is pending. STATUS.reset_seen is set by a core reset and cleared
by writing 1 to bit 1.

Responses
~~~~~~~~~

A transfer gets ERROR when:

* ``hsize`` is not 2 (word),
* the address is not in the table, which includes 0x000C, 0x0024 to 0x3FFF,
  0x7800 to 0xFFFF and every address with ``haddr[1:0]`` not 0,
* it addresses CORRECTION while CONTROL.enable is 1 or STATUS.idle is 0,
* it addresses any register while the core domain is in reset.

Every other transfer gets OKAY. A write to PARAMETERS or to a counter is
ignored and gets OKAY. A write that got OKAY has taken effect in the core before
its response ends, and a read returns the value after every earlier OKAY write.
A counter read returns the exact count of one ``core_clk`` cycle during the
transfer, so two counters read in two transfers are not a snapshot of one
instant.

Loading the correction
~~~~~~~~~~~~~~~~~~~~~~

To load the coefficients, stop the input at its source, wait until STATUS.idle
reads 1, write 0 to CONTROL.enable, and then write CORRECTION. Then set
CONTROL.enable again. Clearing enable while segments are still arriving can
leave a complete segment waiting for its transform, which holds STATUS.idle at
0 until enable is set again. The correction store is not reset, so it must be
loaded after power-up, unless every transform runs with bypass.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - during the reset
     - after the release
   * - ``core_rst_n``, at least 16 ``core_clk`` cycles
     - ``in_ready`` and ``out_valid`` are 0 from the assertion on. Every AHB
       access to a register gets ERROR.
     - CONTROL, STATUS and the counters hold their reset values, so
       ``in_ready`` stays 0 until CONTROL.enable is written 1. The framer drops
       every beat until a beat with ``in_sob``.
   * - ``hresetn``, at least 4 ``hclk`` cycles
     - The slave drives ``hreadyout`` 1 and ``hresp`` 0. The sample ports and
       the data path keep running. The registers keep their values.
     - A transfer in the first ``hclk`` cycle after the release is served
       normally.

The two resets may be asserted alone or together, in any order and with any
overlap, each for at least its minimum length.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - The drain and the framer address one bank of one buffer in the same
       cycle.
     - The drain reads and the framer writes its word in a later cycle. The
       framer writes a word of a buffer only after the drain has read it, or
       if the drain never reads it, so every output beat carries the result of
       its own segment. Only ``in_ready`` can show the delay.
   * - The framer and the transform need one buffer.
     - Never happens. A buffer is given to the framer only after the transform
       in it is done, and a transform starts only on a complete fill.
   * - An AHB access to CORRECTION while the engine runs.
     - ERROR with no effect, because STATUS.idle is 0 or CONTROL.enable is 1.
   * - A beat with ``in_sob`` in the middle of a segment.
     - The partial segment is discarded and DISCARDED counts it, if it had at
       least one new beat. The beat is the first beat of the new block's first
       segment, with a zero overlap and the beat's tag.
   * - A beat with ``in_sob`` as the first beat after a segment boundary, while
       the overlap is still being copied.
     - The completed segment is transformed and output with the old tag. The
       new segment has a zero overlap whatever part of the copy was made, and
       is not counted as discarded.
   * - An AHB access waiting in the bridge when the core reset is asserted.
     - The core half of the bridge and the correction store see the reset at
       the second or third ``core_clk`` edge after the assertion. An access
       that the core half has finished by then gets OKAY and has taken
       effect, so a CORRECTION write keeps its new value, while a control
       register is then cleared by the reset. Any other access gets ERROR
       with no effect. The registers hold their reset values after the
       release.
   * - A core reset pulse shorter than the minimum during a control register
       write.
     - ERROR with no effect, or OKAY with the write done. A reset that reaches
       the control registers at or after the edge of the write clears them
       again, as any core reset does, and sets STATUS.reset_seen. Before
       release 1.7 such a pulse could give ERROR with the write done.
   * - An AHB access in the first ``hclk`` cycles after the core reset.
     - ERROR when the address phase is in the first 2 cycles after
       ``core_rst_n`` rises, OKAY from the fifth cycle on, either one in the
       third and fourth. Cycle k is the one whose address phase is sampled at
       the k-th rising ``hclk`` edge after ``core_rst_n`` rises.
   * - An AHB access in the first ``hclk`` cycle after the fabric reset.
     - Served normally with OKAY.
   * - A beat in the first ``core_clk`` cycles after the core reset.
     - Not accepted, because CONTROL.enable is 0. Once enable is 1, beats are
       accepted and dropped until a beat with ``in_sob``.
   * - A fabric reset during a register write.
     - The write is done whole or not at all, so the register holds the old or
       the new value. A CORRECTION write changes the whole coefficient or
       nothing. The interrupted transfer ends with the reset.
   * - A write to a read-only register.
     - Ignored with OKAY. A write to STATUS clears reset_seen where bit 1 is 1
       and changes nothing else.
   * - Two writes to positions of one correction word.
     - Each write is a read-modify-write of the macro word, and transfers are
       served one at a time, so both coefficients take their new values in
       either order.
   * - A core reset while an output beat waits for ``out_ready``.
     - ``out_valid`` falls and the beat is lost, with every segment that had
       not left yet. Output resumes with the first complete segment of a new
       block.
   * - A core reset in the middle of the input.
     - ``in_ready`` falls at once. The partial segment is lost and not counted.
   * - A write of CONTROL.enable = 0 during a transform.
     - The transform and its drain run to their end. No beat is accepted and no
       further transform starts until enable is 1.
   * - A write of CONTROL.bypass during a transform.
     - Applies from the next transform on.
