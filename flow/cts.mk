# clock tree
export PRE_CTS_TCL = $(CURDIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(CURDIR)/flow/cts_repair.tcl
export CLOCK_TREE_SDC = $(FLOW_SDC)
# The tree is built of SLVT buffers: with LVT ones (route-4) it took 12 to 13
# levels and 397 to 413 ps on core_clk, since each region gate sits at the
# leaves of the tree above it and has a tree of its own below. The faster
# cells take 301 to 311 ps on the same placement and 1,800 fewer hold buffers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# The port registers must sit within 34.5 ps of the mean arrival and every
# clock pin under 40 ps of slew at the typical corner, and the first routed
# layout missed both (55 ps and 81 ps), so the tree spends no skew on timing
# and aims its sink slew at the limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 20 -max_sink_slew 40 -sink_clustering_max_diameter 20

# Timing is repaired in the tree step's own hook, once the port budgets have
# been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired at both corners with 10 ps in hand, because the block's
# hold reads a few picoseconds worse once it is timed inside the chip.
export HOLD_SLACK_MARGIN = 10

# memory clock pins ahead of their registers
export MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export MEMORY_CLOCK_BUFFER_PS = 25
export MEMORY_CLOCK_LEAD_PS = 60
export MEMORY_CLOCK_REACH_UM = 40

# scan chains walked again by leaf clock net after the tree
export SCAN_REORDER_UM_PER_PS = 5
