route-2: the clock-gated netlist past the tree
==============================================

Two attempts on the clock-gated, scan-stitched netlist of place-4e (RTL of
commit 52ef2c2), route-2a with the constraints of that commit and route-2b
with the reset constraint of commit 8f29515. Neither reached
a layout worth signing off; both decided the changes that route-3 carries.

route-2a, stock routing settings
--------------------------------

The tree stage inserted 10,462 hold buffers and 8,818 setup buffers. Global
routing then failed with ``GRT-0232`` after the repair at global route:
63,494 tracks over the adjusted capacity (M6 30,349), and 4,174 nets asked
to cross the edge of the engine's south half, from (134.5, 0.0) to
(180.7, 85.5) um, where 4,053 tracks cross it. Of the hold buffers' sinks,
6,278 were other hold buffers, 2,547 scan inputs and 1,743 memory inputs.
The fakeram views ask 50 ps of hold at every input, and the memories were
clocked when their registers were.

Timing after the tree showed 689 failing endpoints, most of them from
``core_rst_n`` through the test-mode bypass of the reset synchronizers,
which synthesis writes as a hazard-free gate with a consensus term, so that
the bypass is not cut by ``test_mode = 0``. With the assertion paths made
false (commit 8f29515) 267 remained, led by the clock-gate enables
(-157.9 ps, launched at 416 ps and captured at 111 ps of latency), the
statistics counters (-111 ps, 690 ps of increment logic) and the fill
queue's head select, which drove about 8,000 pins.

route-2b, upper layers at a 10% reserve
---------------------------------------

A copy of the flow with the drain band narrowed from 16 to 8 um and the
router's reserve on M4 to M7 cut from 25% to 10%. Global routing before the
repair left 46 tracks over capacity, but the repair at global route added
5,081 slew buffers and 9,441 setup buffers (setup went from -732.6 to
-185.3 ps on the global routes), and detailed routing stopped with 11,806
violations, most of them end-of-line rules on M2, M4 and M6 in the engine
band at the height of the row corridor (x = 140 to 180 um, y = 80 to
100 um). The 10% reserve was dropped again: the detailed router needs the
room that the stock reserve keeps.

========================  ===========  ===========
figure                    route-2a     route-2b
========================  ===========  ===========
setup after the tree      -251.5 ps    -1.9 ps
hold buffers, tree        10,462       9,136
setup at global route     failed       -185.3 ps
hold at global route      failed       -75.5 ps
instances, global route   not reached  132,878
global-route overflow     63,494       46 (before repair)
router violations         not run      11,806
========================  ===========  ===========

Changes that followed: clock-gate enables from flops a cycle ahead, the
fill port from a head register, split counters and one-hot correction
selects (RTL, commits acf2905 to 508271f); memories clocked about 60 ps
ahead of their registers through buffers of their own, and the scan chains
walked again after the tree one leaf net at a time (commits 71f2f9e,
c6ac016, 6c280eb), which on the same placement took the tree stage from
10,972 to 3,041 hold buffers; overflow handed to the detailed router.
