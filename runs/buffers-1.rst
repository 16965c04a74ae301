buffers-1: repair buffers of route-10 by driver and cause
=========================================================

``scripts/buffer_report.py`` on route-10's layout (commit 3512380), the
release 1.2 layout, as rebuilt from a clean checkout for signoff-8. Each
setup, slew and hold buffer is followed upstream
through other repair buffers to the cell, register, memory or port that
drives it. The root's net, with the buffers taken out, gives the cause: a
fanout tree has more than 16 loads, a long net spans more than 25 um (half
perimeter of driver and loads), and the rest are local.

Counts
------

On ``6_final.def``::

  cause             setup     slew     hold    total
  fanout tree       5,479    3,876        0    9,355
  long net         13,140    8,177        0   21,317
  local             3,322      740        0    4,062
  hold                  0        0    4,852    4,852
  all              21,941   12,793    4,852   39,586

By stage (the same report on each stage's DEF):

=================  ======  ======  =====  ======
stage              setup   slew    hold   total
=================  ======  ======  =====  ======
placement          18,187  15,500  14     33,701
clock tree         22,074  12,656  3,454  38,184
global route       21,941  12,793  4,237  38,971
final (after ECO)  21,941  12,793  4,852  39,586
=================  ======  ======  =====  ======

Placement makes 85% of the buffers. Its design repair inserted 19,509 slew
buffers in 9,511 nets, and its setup repair removed 7,430 of them and inserted
21,552 buffers of its own. The setup repair started at -623.8 ps on the write
data of correction memory 0 and reached -112.3 ps by sizing alone; buffering
took it to +30.7 ps.

Drivers
-------

Most roots are gates that synthesis named anew, so the module table puts
22,680 buffers under the top. Grouped by register name, bit indices
dropped, the largest are:

======  =======  =====  ========  ==============================================
buffers drivers  loads  span um   registers
======  =======  =====  ========  ==============================================
3,484   475      2,695  316       ``u_correction_store.read_word``: the memories'
                                  read words to the engine and the bus read-back
2,406   1,073    5,206  167       crossbar ``read_data_register``, the lanes'
                                  read registers
1,670   814      1,894  222       crossbar ``data_register``, the lanes' write
                                  registers
1,433   114      1,034  278       ``u_framer.fill_data``
926     300      1,382  160       crossbar ``collection``
465     1        2,381  331       the scan enable tree's root buffer
375     27       402    388       ``u_correction_store.held_data``
364     12       2,883  156       crossbar ``pending_register``
======  =======  =====  ========  ==============================================

Of the hold buffers, 3,368 lie on memory inputs, 458 on scan inputs and
1,026 elsewhere. The clock tree step clocks each memory from a net of its own
domain within 40 um, chosen to lead its registers by 60 ps. Seven memories in
the outer columns found no such net and run 6 to 24 ps behind their
registers, so that their 50 ps input hold is padded with buffers.

Causes taken up
---------------

* The placement and clock-tree repairs estimate every signal wire with the
  platform's average of 32.3 ohm/um. The router put the nets over 25 um 70 to
  85% on M5 to M7, at 18.7 to 19.0 ohm/um by length. With M5's values
  (19.3 ohm/um, 0.172 fF/um) the same placement's setup repair inserted 91
  buffers instead of 21,552.
* Where sizing alone met setup, the repair still buffered for margin beyond the
  target (13,585 buffers from +15.6 ps to +24.0 ps on route-11's first trial).
* Memory input hold follows from late memory clocks in the outer columns.
* Slew buffers follow the nets' lengths. On route-10's placement, 1,133 nets
  of up to 16 loads span more than 120 um and carry 4,123 of the 15,500 slew
  buffers, and 2,461 nets of 60 to 120 um another 3,441. At the slow corner an
  x2 scan flop drives 8.9 fF within 70 ps and an x4 one 19.6 fF, which is
  50 to 110 um of wire.

The trials on these causes are route-11.
