Synthesis size by unit count
============================

The design was synthesized at each value of ``BUTTERFLY_UNITS`` with the
committed scripts (``make synth``), at the slow corner with LVT, RVT and SLVT
cells and the flow constraints. For units 1 and 3 the package was a copy under
``build/flow/`` with only the parameter changed, passed as
``make synth PACKAGE=... SYNTH_DIR=...``. The RTL was that of commit ac3cd72
with ``rtl/framer.sv`` and ``rtl/output_drain.sv`` as they stood in the working
tree, not yet committed.

=====  =======  =========  ===================  ====================  =====
units  cells    registers  cell area (um2)      with macros (um2)     SLVT
=====  =======  =========  ===================  ====================  =====
1      66,140   12,917     9,355                32,887                6.1%
2      95,791   17,357     13,447               36,980                6.6%
3      132,686  23,365     18,715               42,248                7.5%
=====  =======  =========  ===================  ====================  =====

Counts include the 17 macros and the instantiated clock gates. The macro area
is that of the macros' Liberty views (23,533 um2), below the 24,028 um2 of
their LEF outlines that the floorplan uses.

At three units the count is well over the 110,000 cells that sign-off fits on
this machine in one level. Two units give 95,791 cells, under that figure and
under the locked ceiling of 160,000, and one unit 66,140. The package now sets
one unit (66,521 cells on the RTL of place-3); place-1 and place-2 were laid
out at two.

Every value missed the clock in the synthesis estimate by 78 to 88 ps, all on
the paths from the reset synchronizer's output register to ``in_ready`` and
``out_valid``. That estimate counts a clock tree of about 160 ps at the output
ports, which the port budgets of the constraints cancel once the tree is
built, so these paths are not taken as real misses. The worst register to
register paths of the estimate lay between -40 and +10 ps in the complex
multipliers, from run to run.
