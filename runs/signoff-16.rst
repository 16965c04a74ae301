signoff-16: the whole sign-off run on route-15, failed on slew
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` on route-15 (commit 1f57a2c, eight
threads), in 62 minutes. The verdict:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 834 s
           fail slew/func/SS: 7 pins over; worst load_slew282575/A 0.2015 ns (at most 0.07), _108181_/B1 0.2012 ns (at most 0.07)
   SIGNOFF FAIL channelizer (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

The seven pins lie on one net and its inverted copy: an ``INVx1`` makes the
inverse of ``test_mode`` for a reset synchronizer's bypass gate and drives a
repair inverter, a slew buffer and the gate itself, 205 ps at SS in both
modes. Case analysis holds ``test_mode`` at 0 in the flow's constraints, and
the timer gives the nets that it holds no slew, so no repair of the flow saw
this one. Sign-off checks the slew of every net in every mode. The ECO now
counts and repairs slew with ``test_mode`` free (commit d509f2a); on a copy
of route-15's routed layout it repaired the seven pins and left setup
unchanged on the flow's extraction.

Of the project's own checks, ``clock_layers`` failed as well: the ECO left
0.244 um of M2 on the trunk net ``clknet_7_5_0__015479_``, between two trunk
buffers of one row 0.32 um apart, through three rounds of routing. The
clock layer repair now moves the load of such a net to abut its driver
before it routes the net again (commit 0753c6a). Scan shift, four-state,
the SLVT share (9.35%), the idle ratio (13.87%) and the equivalence of the
final netlist passed.

Other figures of the run: setup +1.7 ps at SS (``in_data[58]`` to its port
register; +99.2 ps at TT, +151.5 ps at FF), hold +11.8 ps at FF, static drop
2.07%, port skew 28.8 ps, clock pin slew 25.8 ps, 182.47 mW at TT with 46.34
mW in the standard cells, 6.43 mW idle. The figures that it wrote to
``runs/signoff.csv`` were not kept.
