drc-1: further DRC draws on route-12
====================================

Sign-off's drc check runs the deck on a fifth of the die's windows. Route-12's
smaller die has 580 windows (29 x 20), and each draw takes 116 of them. Beside
signoff-11's own draw, twelve further runs on the same layout, ``signoff run
signoff/channelizer.toml -j 3 --only drc --seed N`` for N = 1 to 12, each with
an output folder of its own, passed like sign-off's own draw: no violation
beyond the stock rules. Two more draws (seeds 13 and 14) were stopped
unfinished and are not counted. The pending row's draw was tried again on
the same layout and the same sign-off version (1.6d) with seed 21, on
2026-12-25: it passed and added 4 windows (378 of 580).

The runs name no windows, so ``scripts/drc_windows.py`` tells them apart by
the window that holds most of each clip's small shapes. In seed 4 two clips
voted for one window; both are left out, so the union is a lower bound:

.. code-block:: text

   draw        windows  new  covered
   signoff-11  116      116  116
   seed-1      116      74   190
   seed-2      116      44   234
   seed-3      116      39   273
   seed-4      114      22   295
   seed-5      116      19   314
   seed-6      116      14   328
   seed-7      116      12   340
   seed-8      116      9    349
   seed-9      116      3    352
   seed-10     116      6    358
   seed-11     116      8    366
   seed-12     116      8    374
   seed-21     116      4    378
   covered at least 378 of 580 windows

The draws are not uniform. Uniform draws of 116 would have covered about 550
windows after thirteen, and the later seeds add under ten each. Counted from
the same clips, the columns of the memory macros (columns 1, 6, 19, 22 and 27)
had 1 to 5 of their 20 windows drawn after eight draws, while columns over
the engine had up to all 20, so the draw favours windows that hold many
shapes. The release aim of 570 windows is out of reach by further draws, and
the windows never drawn lie mostly over the memories, where only the routing
and the grid cross. The router's own check of every routed layer over the
whole die found no violation before or after the ECO (route-12); the deck's
other rules on the windows never drawn were not checked.

Release 1.5's layout
--------------------

Route-14 has the same die and windows. Sign-off's own draw (signoff-13, and
the same windows again in signoff-14) took 116 of them, 55 over a bank
macro, where the memories' via stacks changed to four rows. Four further
draws on route-14 (seeds 1 to 4, each with its own output folder) passed
like it:

.. code-block:: text

   draw        windows  new  covered
   signoff-13  116      116  116
   signoff-14  116      0    116
   seed-1      116      71   187
   seed-2      116      39   226
   seed-3      116      42   268
   seed-4      116      24   292
   covered 292 of 580 windows


Release 1.6's layout
--------------------

Route-15 has the same die and windows. Sign-off's own draw in signoff-17
took 116 of them, and further draws on the same build (seed 1 and seed 2,
each with its own output folder) passed like it:

.. code-block:: text

   draw        windows  new  covered
   signoff-17  116      116  116
   seed-1      116      75   191
   seed-2      116      43   234
   covered 234 of 580 windows
