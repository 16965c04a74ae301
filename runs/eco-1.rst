eco-1: spare cells on route-15 and the fix of R7-1 on them
=========================================================

Release 1.7 takes the fix of design review R7-1 as a metal-only change on the
released layout, route-15, after adding spare cells to it without moving a
cell. Each step is a script on the last step's database (``doc/eco.rst``).
All runs used eight threads on commit 2868e52 and the ECO commits after it,
with the frozen RTL and scripts of release 1.6.

The base
--------

``make views`` rebuilt route-15 from synthesis in 17 minutes. The netlist and
the SPEF of the rebuilt views have the checksums of ``views/manifest.sha256``
of release 1.6, and the final DEF has the checksum of signoff-18's build:

==============================  ====================================================================
file                            sha256
==============================  ====================================================================
``views/channelizer.v``         d0bb1baca12839f3a2ab7e032ba6fcca0263eb2e43f449c84ccc96ec2dcf8d28
``channelizer_slow.spef``       69cb4da421d7a4c75890c4f29b3732aac045ef35ea0500e17d38c59257694a96
``channelizer_fast.spef``       c0e69c889ab4bd9737c0322c354018cbf14f27c8efabcb0a34601110ffa95377
``final/channelizer.def``       f11f67eb22bcc22829bc9a39be0763f6becb78433f8db1e948b36f2440ec0989
==============================  ====================================================================

The LEF and both Liberty models equal those in ``views/``. The GDS records
the time of its merge, so its checksum differs from the manifest's, as noted
in ``doc/integration.rst``.

The spare step
--------------

``make spares`` planned 110 islands of 17 cells, 95 of them for the reach and
15 among the registers of the units where late fixes are likely (two each in
the control registers, the register bridge, the pass sequencer and the buffer
control, three in the output drain and four in the framer). The 1,870 spares
take 243.8 um2, 1.76% of the 13,836 um2 of standard cells. 4,011 filler and
decap cells were taken out where the spares went, and 2,035 single filler
sites were filled again beside cells that did not fit a run of fill exactly.
The 220 tie nets were routed with every other net held (220 nets routed,
96,862 held unchanged, router check clean).

The first plan put 13 spares where the held wires left a pin without access
(the router stopped with DRT-0073, 52 pins). Their 21 fillers were blocked and
the second plan routed. An earlier plan that ignored the signal M2 over the
fill gave 222 router violations, 170 of them shorts between held M2 wires and
the M2 inside the flops and XOR2 cells. The planner now puts those cells only
under fill without signal M2 over it.

The spares reach every cell but one group. 609 standard cells lie farther
than 20 um from every spare, at most 27.57 um, all in the pin channel between
``u_buffer_s3`` and ``u_buffer_a3`` below y = 25 um, which route-15 fills with
cells and leaves without a filler site (``scripts/spare_map.py``). Plans with
fill for an island within 4, 6 and 8 um of the centre reached no closer. The
miss is listed as ``spare_reach`` in ``signoff/pending``. The map is
``doc/maps/spare_map.png``.

Sign-off's frozen check against route-15, with placement, ports, pins, pin
order and outline kept, passed with no entry under ``except``:

==================  =========
figure              spare base
==================  =========
cells_added         1,870
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       220
==================  =========

The 220 rerouted nets are exactly the 220 tie nets of the step's list. The
whole sign-off run of the spare base is signoff-19.

The fix
-------

``eco/r7_1.tcl`` moves the two pins at which ``reg_request`` enters the write
decode of CONTROL and STATUS, ``_100822_/D`` (the address-0 decode, true
polarity) and ``_100849_/D`` (the STATUS decode, inverted), to the outputs of
two spares of island i97, 4.9 and 3.8 um away:

=====================  ==================  ========================================
spare                  cell                function
=====================  ==================  ========================================
``spare_i97_nor2``     NOR2x1              ``response & access_rst_n`` from the
                                           inverted outputs of ``response`` and the
                                           reset copy
``spare_i97_or2``      OR2x2               its inverse for the STATUS decode
=====================  ==================  ========================================

No drive was needed: both nets are under 8 um long. No spare flop was used.
The step changed seven nets: the two new ones, the two that lost a decode pin,
the two sources that gained a load (``_013038_``, the inverted ``response``,
and ``net288882``, the inverted reset copy), and the island's tie-low net,
which lost four loads. The router routed those seven and held 97,077
unchanged. The equivalence checker proved the patched netlist equal to the
patched RTL in 30 seconds (``make -f tools/equiv.mk equiv-final`` with the
patched copy's sources), before any routing.

Sign-off's frozen check against the spare base, with base layers, ports,
pins, pin order and outline kept, passed with ``nets_rerouted`` 7 and no cell
added, removed, moved or resized.

Slack through the pins that the fix moves or loads, on the flow's own
extraction and constraints (``make eco-paths``; setup at the slow corner,
hold at the fast one):

=======================================  ===================  ===================
pin                                      spare base           fix
=======================================  ===================  ===================
``_100822_/D`` setup / hold              +160.1 / +111.6 ps   +109.0 / +100.5 ps
``_100849_/D`` setup / hold              +123.3 / +148.2 ps   +186.8 / +88.7 ps
``response`` output setup / hold         +248.1 / +29.3 ps    +225.1 / +36.7 ps
``rebuffer288882/Y`` setup / hold        +269.2 / +61.6 ps    +109.0 / +64.9 ps
=======================================  ===================  ===================

The worst paths of the block are elsewhere and did not change (setup +4.4 ps
and hold +12.1 ps on the flow's extraction before and after). The whole
sign-off run of the fix is signoff-20.

What was not done
-----------------

The spare flops were not used, so a patch that adds a register to a chain has
not been tried. No gate-level run with delays was made of the fix. The
patched netlist's function under short resets rests on the RTL bench runs
(``runs/function-3.rst``) and the equivalence proof, which holds ``scan_en``
at 0.
