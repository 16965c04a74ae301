route-4: margins at global route, the tree bounded
==================================================

The full flow on commit 8a04597 with the RTL of commit bda2dcc
(the engine writes its results in bank order, the shift choice's bit lengths
are taken before the pass select, and inverse passes exchange inputs b and d),
the tree bounded at 20 ps of skew and 40 ps of sink slew, and the global-route
repair holding 30 ps of setup, 25 ps of hold and 20% of slew in hand. It took
23 minutes on eight threads to GDS and views. The whole sign-off run on this
layout is runs/signoff-2.rst.

======================  ============  ============  ============  ============
figure                  tree          global route  routed        after ECO
======================  ============  ============  ============  ============
worst setup             +0.2 ps       -13.0 ps      +9.9 ps       -96.8 ps
worst hold              +9.3 ps       -7.7 ps       -3.5 ps       +10.1 ps
slew misses                                         265           154
hold buffers            4,963         1,600 more                  932 more
instances               101,745       114,991
router violations                                   43            0
======================  ============  ============  ============  ============

The tree has 396.9 to 412.7 ps of latency and 15.8 ps of skew on core_clk.
Global routing left 5,848 tracks over the adjusted capacity before its
repair. The global-route figures are the stage's own metrics; the routed
figures are the ECO's, on its extraction read back as SPEF.

The ECO repaired 199 slew misses with 281 buffers, then hold only, since
setup met. Its slew buffers took no account of timing: the worst path after
it runs from ``magnitude[2][12]`` to ``maximum[5][12]`` through six of them,
with 99 ps on one BUFx2 stage. The ECO now repairs setup after its slew
repair (commit 7afea1a), which on this routed layout ends at
-63.5 ps of setup, +10.1 ps of hold, 143 slew misses and no router violation
(route-4b, not signed off).
