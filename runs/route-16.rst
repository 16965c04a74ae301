route-16: clock pins under the clock-path limit
===============================================

The constraints hold every clock pin to 40 ps (``set_max_transition
-clock_path 40`` in ``constraints/long_life.sdc``). The tree builder aims only
at the registers' clock pins, and the ECO stage's slew repair leaves clock
nets alone, so route-15 kept clock pins of the tree's own buffers, of the
memory clock buffers and of a clock gate over the limit. Sign-off 1.6d's
electrical check does not read the clock-path limit and passed them. All runs
used eight threads; synthesis, floorplan, placement, clock tree and routing
are route-15's, rebuilt unchanged, and only the ECO stage (``flow/eco.tcl``)
and what follows it changed.

What route-15 left
------------------

``scripts/clock_slew_check.py`` on release 1.8's trunk layout as this host
rebuilds it, with sign-off's own extraction (run elec-probe, ``signoff run
signoff/channelizer_trunk.toml --only electrical``): 14,871 clock pins, 13
over 40 ps at SS, worst ``clkbuf_memory_15/A`` 42.51 ps and
``clkbuf_leaf_2__015457_/A`` 42.13 ps. Three nets hold them:
``clknet_0__015457_`` (a BUFx6f behind a clock gate driving eight leaf
buffers; 41.25 ps already at its own output), ``clknet_leaf_3_core_clk`` (a
BUFx6f driving three memory clock buffers and a clock gate's clock pin) and
``clknet_0__015463_``. The flow's own timer counted 10 of these pins among the
ECO's "10 slew misses after" of route-15 (40.4 to 42.3 ps), and no stage
repaired them. Wire was not the lever: the trunk nets are already on M5 to M7
at twice the width, and wire capacitance (11 to 20 fF a net) lies mostly
behind drivers that are too weak for it. A timing run with four drivers
swapped for larger ones on route-15's sign-off parasitics brought the count to
one and left setup (+2.36 ps) and hold (+14.85 ps at SS, +11.84 ps at FF)
unchanged.

The repair
----------

``flow/clock_slew_repair.tcl`` runs in the ECO stage after the timing repair.
It aims at 36 ps (10% under the limit, as the data slew repair does, since
sign-off's extraction reads up to 2.1 ps more at the memory clock buffers). A
net over the aim gets a larger tree buffer as its driver where the driver's
own input stays under the aim, else one of its load buffers one size down
where that buffer's own loads stay under it. Trials, each a full ECO stage of
about three minutes on route-15's routed layout:

==========  ===============================================  =====================================
trial       placement of resized cells                       outcome
==========  ===============================================  =====================================
a           legalizer, every other cell held                 a clock gate's buffer put 18 um away;
                                                             the gate's output 65.6 ps, hold -15.8
b to e      legalizer, the rows' cells within 3 um free,     an output FIFO register moved 45 um;
            ``-max_displacement {5 1}``; nets of moved       15 data slews up to 107 ps (also with
            cells routed again, from d with length bounds    length bounds)
f           as b, resizing only where the row has room       cells still moved up to 19.98 um
g to r      cells of the row pushed, no legalizer; each      macro halos and blockages cut rows
            move checked with ``check_placement``; free      that the row list does not show;
            sites within 3 um where no push fits             fixed one by one
s to u      as r, load buffers one size down for all         t: a BUFx6f load sized to the wider
            sizes, none to a wider cell (from u)             BUFx8 failed the placement check;
                                                             u: 0 clock pins over 40 ps, 10 over
                                                             36 (worst 37.1 ps); no slew miss
==========  ===============================================  =====================================

The clock-layer repair that follows then kept a trunk net with a low hop in
some trials: ``clknet_7_2_0__015479_`` (0.21 um of M2 between buffers two rows
apart, four rounds unchanged) and ``clknet_leaf_3_core_clk`` (0.29 um of M4 at
its resized driver). A net listed again is now routed again with the small
nets (up to six pins, with length bounds) of the cells within 0.5 um of its
low wire, and a net listed a third time has its nearest cell moved by one to
four sites into free sites. Routing the neighbours within 1 um and without
bounds took 117 to 140 nets and added no slew miss there; the slew misses of
trials b to e came from the cells that the legalizer moved.

Result (trial u, commit 2521d8b)
--------------------------------

The repair made 22 resizes of tree buffers in three passes (13 in the first:
eleven drivers up, among them ``clkbuf_0__015457_`` and
``clkbuf_leaf_3_core_clk`` from BUFx6f, and two BUFx16f loads down; a few
cells were resized twice), moved cells by up to 2.3 um and routed 183, 11 and
4 nets again; a fourth pass found nothing more that it could size. Two nets stay over the aim but under the
limit: ``clknet_leaf_2__015516_`` (a BUFx4 with no room beside it) and
``clknet_0__015468_`` (a BUFx8 beside its clock gate). The clock-layer repair
ended with no trunk wire below M5 after its sixth round, in which it had
moved ``clkbuf_leaf_3_core_clk`` four sites from where it stood (its last
message reads "warning: 0 trunk nets keep wire below M5 after six rounds"). Instances are route-15's
97,801; no cell was added or removed.

============================================  ================  ================
figure                                        route-15          route-16
============================================  ================  ================
ECO, setup / hold (flow's extraction)         +4.4 / +12.1 ps   +3.8 / +10.3 ps
slew and capacitance misses after the ECO     10 / 0            0 / 0
setup SS / hold FF (sign-off, probe16)        +2.4 / +11.8 ps   +2.3 / +10.2 ps
clock pins over 40 ps, SS (own check)         13 (42.51 ps)     0 (38.26 ps)
worst clock pin, FF (own check)               --                32.50 ps
============================================  ================  ================

The route-16 figures of sign-off come from ``signoff run
signoff/channelizer.toml --only electrical,slack`` on the base layout
(probe16), and the clock pins from ``make clock-slew-check
CLOCK_SLEW_RUN=probe16`` on its extraction, both modes. Route-15's sign-off
figures are signoff-22's. The spare base, the fix of R7-1 and the trunk step
were rebuilt on route-16 by ``make trunk``: the fix routed its 7 nets again,
and the trunk step's check listed no net.
