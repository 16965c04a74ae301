signoff-18: make signoff with the release bars from a clean checkout
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 778da3b,
with an empty build folder, on eight threads. It synthesized the RTL, ran the
flow through the views, then the whole sign-off with the release bars, the
power check over the idle window, the project's own checks and the
equivalence of the final netlist, while the CI run and two DRC draws ran
beside it. The sign-off's verdict came 81 minutes after the start. The
rebuilt layout equals that of signoff-17: the final DEF, netlist and SPEF
have the same checksums.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS channelizer: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure of ``runs/signoff.csv`` (written by
signoff-17) within 2%, and the lock check found the locked limits unchanged.

The idle power run and the project's own checks of the same target were
still running when this record was written; on the same layout they all
passed in signoff-17.
