route-3: first layout to GDS
============================

The full flow from synthesis to GDS and views on commit e48a40d (RTL of
commit 6e5b4f5: clock-gate enables from flops, the fill port from a head
register, split counters, one-hot correction selects), with the memories
clocked ahead of their registers, the scan chains walked again after the
tree and the drain band at 8 um. It took 26 minutes on eight threads.

The tree met timing in the stage's hook, and global routing met setup after
its repair. Detailed routing converged to one violation. The routed layout
then read worse on its extraction than on the global routes, and the ECO of
that commit made it worse again, because it repaired on placement estimates:
its extraction was never read back by the timer (``LPN-0014``), so it buffered
134 nets for slew that met and rerouted 735 nets. A second ECO on the same
routed layout, with the extraction read back as SPEF, saw the real figures
(setup -35.8 ps, hold -42.4 ps, 1,127 slew misses), buffered 3,338 nets and
left 8,455 router violations, so the ECO is now taken back when it leaves more
router violations than it found, and global routing repairs with margins for
what detailed routing adds (commit 722848e).

=====================  =============  ===============  ===============
figure                 clock tree     global route     routed, ECO
=====================  =============  ===============  ===============
worst setup            +5.6 ps        +11.0 ps         -70.2 ps
worst hold             +9.2 ps        met              +10.4 ps
hold buffers           1,883          1,198 more
instances              106,267        118,857
overflow                              6,822 tracks
router violations                                      1 (41 after ECO)
=====================  =============  ===============  ===============

The tree has 336.4 to 355.7 ps of latency and 19.3 ps of skew on core_clk,
and 143.2 to 145.0 ps on hclk. The figures of the tree and global route
columns are those that the stages' hooks print on their own parasitics. The
whole sign-off run on this layout is in runs/signoff-1.rst.
