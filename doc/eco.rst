Engineering changes
===================

A late functional change to the channelizer is taken as an engineering change
order (ECO) on the routed database of the released layout, route-16, and never
by running the flow again. Before tape-out an ECO may add cells in free sites.
After tape-out it may only rewire the spare cells that the base layers already
hold, so that the change costs new metal and via masks alone. The released
layout adds such spares to route-16 without moving any of its cells, takes
the fix of design review finding R7-1 as a metal-only change on them, and
then routes again, with every other wire held, each clock trunk net that the
clock-layer check lists. This page describes the steps, the spares, and how
a later change is made in the same way.

Release 1.9 changed the base before any tape-out: the flow's own ECO stage
(``flow/eco.tcl``) now also sizes the clock tree's buffers so that every
clock pin meets the constraints' clock-path limit, which route-15 missed at
13 pins. Its layout, route-16, is route-15 up to that stage
(``runs/route-16.rst``), and the spare base, the fix of R7-1 and the trunk
step below were made again on it by the same scripts, with the same frozen
tables. Once the base layers are taped out, such a change is no longer open,
and a clock fix would have to use the spares as below.

Steps
-----

The frozen design's RTL and testbench stay as they are, and the scripts of
release 1.9, so ``make`` rebuilds route-16 bit for bit (signoff-23). Each ECO step is a script on the last step's
database, and every RTL or testbench change is a patch in ``eco/`` that the
Makefile applies to a copy.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - target
     - result
     - what it does
   * - ``make views``
     - ``build/channelizer/final/``
     - Rebuilds route-16 and its views from the frozen RTL and scripts.
   * - ``make spares``
     - ``build/channelizer/spares/``
     - Places the spare islands in filler sites of route-16, ties their
       inputs, routes the tie nets with every other wire held, and writes the
       final report, GDS and views of the spare base.
   * - ``make eco-source``
     - ``build/channelizer/eco/source/``
     - Copies ``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` and
       applies ``eco/rtl.patch`` and ``eco/tb.patch``.
   * - ``make eco-synth``
     - ``build/channelizer/eco/synth/``
     - Synthesizes the patched RTL with the frozen design's script and
       settings. Its netlist is the fix's ``files.synth``.
   * - ``make fix``
     - ``build/channelizer/r7_1/``
     - Runs ``eco/r7_1.tcl`` on the spare base, routes the nets that it
       changed with every other wire held, and writes the final files and
       views.
   * - ``make trunk``
     - ``build/channelizer/trunk/``
     - Runs the clock-layer check on the fix, routes again each trunk net
       that it lists with every other wire held, and writes the final files
       and views, whose models carry the setup arcs of ``scan_en``. This is
       the released layout.
   * - ``make signoff-spares``
     - ``build/signoff/channelizer-spares/``
     - Signs off the spare base (``signoff/channelizer_spares.toml``) and
       runs the project's own checks on it.
   * - ``make signoff-r7-1``
     - ``build/signoff/channelizer-r7-1/``
     - Signs off the fix before the trunk step
       (``signoff/channelizer_r7_1.toml``).
   * - ``make signoff``
     - ``build/signoff/channelizer-trunk/``
     - Signs off the released layout (``signoff/channelizer_trunk.toml``) and
       runs the project's own checks and the equivalence of its netlist with
       the patched RTL.

The ECO configurations include the locked limits of the block. Each has a
``[frozen]`` table. The spare base is held to route-16 with placement,
ports, pins, pin order and outline kept, so no cell of route-16 may move or
disappear. The fix, and the released layout after the trunk step, are held
to the spare base with their base layers kept, so only metal and vias may
differ. Sign-off does not compare a layout with itself, so where the trunk
step routes no net the released layout's table also starts from the spare
base.

Routing of a step
-----------------

The router moves neighbouring wires and clock trunks to make room for a new
net, even where those wires are marked fixed. ``eco/route_nets.tcl``
therefore reads the patched DEF in a session of its own, turns the wire of
every net that is not listed into special wiring of the same shapes, and
routes only the listed nets. It then writes their wiring alone and
``eco/splice_def.py`` puts it into the patched DEF, whose other lines stay as
they are. A second session (``eco/route_check.tcl``) reads the result back,
checks that each listed net joins its pins, and runs the router's rule check
around it. The script fails on a listed net that is not routed or has
violations left, on an unlisted net without wiring, and on any change to a
held shape. The step's list of changed nets is the list that the script
routes, and sign-off's ``nets_rerouted`` figure is compared with it in the
run record.

Held wires are special shapes in the routing session, so the clock trunks'
non-default spacing is not applied to new wires there. The rule check of the
second session reads the trunks with their rules again.

Clock trunk step
----------------

A clock net is a trunk net when any of its sinks is a buffer, an inverter or
a clock gate's clock pin; the others are leaf nets. ``scripts/clock_layers.py``
holds every trunk wire to M5 to M7 beyond 0.2 um of its net's cells, the
layer range that the flow gives every trunk net
(``flow/clock_trunk_nets.tcl``). The flow's ECO stage repairs the trunk with
the same check.

``make trunk`` runs the check with the full rule on the fix's layout
(``eco/trunk_nets.py``), and routes again each net that it lists with
``eco/route_nets.tcl``, every other wire held, on the trunk's layer range and
length bound (``ROUTE_CLOCK_TRUNK``). The step then checks the result again
and fails if any trunk wire is left off M5 to M7. Its views are written with
the setup arcs of ``scan_en``, which the layout's constraints leave to the
shift mode (``VIEW_SETUP_PORTS``).

The figures of the step are in ``runs/trunk-1.rst``.

Spare cells
-----------

Each island holds one cell of each kind below, all in the RVT flavour. The
small sizes are on the flow's don't-use list, so every cell is x1 or larger.
The kit has no multiplexer cell, and AO22 with an inverter serves as one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - use
   * - INVx2, INVx4, BUFx2, BUFx4f
     - drive, polarity and delay for a patched net
   * - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1
     - two-input logic
   * - AO22x1, AOI22x1, OAI21x1, AOI21x1
     - multiplexers, and-or terms and enables
   * - SDFHx2
     - a register of the core or fabric clock that joins a scan chain
   * - DFFASRHQNx1
     - a register with asynchronous set and reset, like the reset
       synchronizers' flops
   * - TIEHIx1, TIELOx1
     - the island's tie nets and constants for a patch

Every input of a spare is tied to its island's TIELO output, except the set
and reset of the DFFASRHQN, which are tied to TIEHI. Outputs are open. Spares
are ``dont_touch`` and named ``spare_<island>_<kind>``, with tie nets
``spare_<island>_lo`` and ``spare_<island>_hi``. The spare step writes the
list of its cells (``spares.tsv``, island, instance, cell, lower left corner
in um), and the fix writes the list of the spares that it used.

``eco/spare_plan.py`` places the islands by a greedy cover of the standard
cells, on candidate centres with fill for an island within 8 um, and adds
islands among the registers of the units where late fixes are likely: two
each in the control registers, the register bridge, the pass sequencer and
the buffer control, three in the output drain and four in the framer. Each
cell takes a run of filler sites nearest its island's centre. The flops and
the XOR2 carry M2 of their own, so they only go where no signal M2 of route-16
runs over the sites, and the other cells prefer such runs. A spare whose pin
the router cannot reach under the held wires gives up its sites, and the
islands are planned again without them (``eco/spare_step.py``).

The figures of the spare base and its map are in ``runs/eco-1.rst``.

What the spares can build
-------------------------

A patch may use the spares and the pins of existing cells, and nothing else.
The following can be built:

* a changed enable, strobe or select of up to a few terms, from the gates of
  one or two islands, as the fix of R7-1 does;
* a changed constant, from an island's tie cells;
* a new register of either clock, from an SDFHx2 whose clock pin is joined to
  a clock tree leaf net of its domain and whose scan pins join a chain of
  that domain in the same patch;
* drive and delay for a long patched net or a hold margin, from spare buffers
  and inverters.

A spare flop added to a leaf net sits beside that leaf's registers, so its
skew is that of its neighbours, but its clock pin adds load that the tree was
not balanced for. Wide changes cannot be built: a new data path of more than
a few bits, an arithmetic change, a change to a memory's ports, or any change
whose cone reaches farther than the islands around it. Those need new cells in
free sites before tape-out, which the same scripts allow (a new cell replaces
fill as the spares did).

Making a later change
---------------------

1. Write the RTL change and its testbench check as patches in ``eco/``
   against the frozen files, and add them to ``ECO_PATCHES``. Run the patched
   testbench on the unpatched RTL to see the check fail, then on the patched
   RTL.
2. Synthesize the patched RTL (``make eco-synth``). Run the equivalence of
   the present final netlist against the patched RTL
   (``make -f tools/equiv.mk equiv-final`` with ``RTL_SOURCES`` of the copy)
   to see which registers' next states differ.
3. Write the patch as a script in the form of ``eco/r7_1.tcl``: find each
   pin to move by name, check that it is on the net that the patch expects,
   take the nearest unused spares of the needed cells, connect them, and
   write the list of changed nets and used spares.
4. Add a step to ``eco/eco.mk`` that runs the script on the last database,
   then ``eco_route`` and ``eco_finish``, and a sign-off configuration with
   the locked limits, ``files.synth`` from step 2, the patched
   ``design.json``, and ``[frozen]`` with ``base_layers``, ``pins``,
   ``pin_order``, ``outline`` and ``ports`` kept against the last layout.
5. Run the sign-off and the project's checks (the make target of the new
   configuration), and record the step in ``runs/``: spares used, nets
   rerouted against the script's list, slack on the paths that the patch
   touches, and the bench runs.
