readback-1: correction store registers by macro column
======================================================

Trials on the RTL of route-11's release layout (commit 732561a), each run
with ``make grt`` on four threads from synthesis and judged at global routing
with ``scripts/buffer_report.py`` on ``5_1_grt.def`` and a timing report of
``5_1_grt.odb`` (``estimate_parasitics -global_routing``, worst corner). The
same report was made on route-11's own ``5_1_grt.odb``. No trial was routed
or signed off.

Causes and fixes
----------------

At global routing of route-11, 1,721 repair buffers hung on
``u_correction_store.read_word``, whose nets spanned up to 299 um. Each of the
512 bits fed the engine's coefficient rotation, the bus read-back through the
answer AND-OR to ``u_register_bridge.answer_data``, and the merge at its own
macro's write pins. The banks lie in the two outer columns, so every read word
net reached from one die edge to the engine and the bridge. The answer selects
(158 buffers, 225 um), merge selects (115, 294 um) and held data (105, 296 um)
followed, and the global-route repair started at -183.3 ps on the read-back
path into ``u_register_bridge.answer_data[22]``.

*Trial A.* Each column registers its own read words and a 32-bit answer field,
taken from the macro outputs in the capture cycle, so only two 32-bit answers
cross to the bridge. The read words, answers and request registers each get a
clock gate that opens only in the cycles that load them. The macros stayed
behind the store's region gate, which now clocked three flops, so the clock
tree step built no tree under it and clocked the macros from the gate output,
212 to 244 ps behind their registers::

  clock tree: u_correction_store.u_correction2.u_macro below _015443_, clocked at 420.7 ps, -238.4 ps ahead of its registers' mean

Global routing ended at -576.6 ps with 18,458 hold buffers. Not kept.

*Trial B.* The macros and the three access-step flops take the ungated clock,
as the segment macros do, with ``ce_in`` low when not accessed, and the region
gate is removed. The macros were clocked 13.7 ps behind to 60.2 ps ahead of
their registers, the read word buffers fell to 268 and the answer selects to
9, and the global-route repair started at -62.3 ps on the write data of
correction memory 1. Kept (commit 2d22ed9).

*Trial C.* B with the held write data copied once for each column and the done
step held in a second flop for the macro pins. The placer put both copies of
the write data in the middle of the die (x = 84 to 175 um), and the new netlist
placed differently: the read word buffers rose to 1,042 and the correction
memories 0 and 2 ran 32 ps behind their registers, which took 3,442 hold
buffers at the clock tree step against 1,794 on B. Not kept.

Function and equivalence
------------------------

On B's RTL the function checks (``signoff run signoff/channelizer.toml --only
lock,design,bench,coverage,mutants``) pass. The twelve bench runs give the same
``segment_cycles`` (9,871) and load and idle windows as before, lines are
covered to 99.57% and branches to 99.16%, and 27 of 30 mutants and 15 of 20
control mutants are caught, as before. The mutant that holds
``macro_read[0]`` at 1, and with it the west column's read gate open, survives
in place of the earlier survivor on ``macro_enable``. It changes only when the
read words load, which the locked testbench cannot see. The synthesized
netlist is proved equal to the RTL (``make -f tools/equiv.mk equiv-synth``).
Each new design assertion failed once in the bench run ``test=registers``
(seed 1): the three gate assertions on copies of the RTL with that gate held
closed, and the assertion against a request during an access on a copy whose
check counted every capture cycle as a request.

Figures at global routing
-------------------------

=========================================  ==========  ==========  ==========  ==========
figure                                     route-11    A           B (kept)    C
=========================================  ==========  ==========  ==========  ==========
synthesized cells                          66,057      66,208      66,298      66,474
registers                                  13,068      13,137      13,136      13,169
setup / slew / hold buffers                6,002 /     6,374 /     6,445 /     5,690 /
                                           17,426 /    15,140 /    15,355 /    15,259 /
                                           4,706       18,458      3,142       5,028
repair buffers                             28,134      39,972      24,942      25,977
rooted in ``u_correction_store``           2,159       5,080       713         1,880
read words, answer registers               1,721       2,965, 102  268, 111    1,042, 105
answer selects                             158         (n.r.)      9           17
merge selects                              115         1,054       104         153
held data                                  105         658         210         282
setup repair start (ps)                    -183.3      -664.8      -62.3       -84.5
setup after the power step (ps)            +21.4       -576.9      +22.0       +21.4
hold after its repair (ps)                 +10.2       +2.5        +8.9        +5.2
worst setup / TNS, stage report (ps)       +31.96 / 0  -576.62 /   +31.72 / 0  +31.59 / 0
                                                       -288,920
worst setup, timing report (ps)            +16.94      (n.r.)      +17.53      +20.27
worst hold, timing report (ps)             +9.59       (n.r.)      +6.76       +4.93
overflow, first route / handed on          34 / 26     17 / 44     31 / 27     24 / 69
=========================================  ==========  ==========  ==========  ==========

The route-11 synthesis figures are those of the release. The buffer groups
count the buffers whose root driver is a register of the group. On B the
read word nets span up to 250.6 um, the answer register nets 151.5 um, the
merge select nets 170.1 um and the held data nets 357.0 um.

Worst setup paths of B through the store and the bridge, against route-11,
from the timing report:

================================================  ================  ================
path                                              route-11          B
================================================  ================  ================
into ``u_register_bridge.answer_data``            +22.68 ps, from   +35.94 ps, from
                                                  ``read_word``     ``access_done``
answer registers to the bridge                                      +62.09 ps
read words to ``coefficient_window_new``          +19.47 ps         +38.57 ps
macro outputs to the read words                   +27.59 ps         +289.89 ps
macro outputs to the answer registers                               +71.58 ps
into the correction memories                      +24.56 ps         +22.58 ps
================================================  ================  ================

Not met, and open
-----------------

* The held data nets still span the die, because one register feeds the
  merge at both columns (210 buffers on B against 105 on route-11). Trial C's
  copies did not stay in their columns, since the placer keeps no register of
  the store in a column.
* On B the answer registers lie 64 to 109 um (west) and 137 to 227 um (east)
  from the die's west edge, between their columns and the bridge, and not
  beside the macros.
* Trials B and C differ by 33 flops and by 1,035 repair buffers, so a single
  layout of each gives no more than the order of the change.
* B's global-route hold repair stopped at +8.9 ps on ``in_data[25]`` to
  ``u_framer.port_beat[25]``, under its 10 ps margin (route-11: +10.2 ps).
* Detailed routing, the ECO, sign-off's timing, power and gate simulation
  were not run on the new RTL. The clock power of the read words was not
  measured.
