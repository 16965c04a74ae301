# clock tree, routing, ECO, final layout and hand-off views, on the stages of the Makefile

include tools/layout.mk
include tools/views.mk

.PHONY: cts grt route eco final views picture signoff-base
all: final

define stage_done
	$(call write_def,$(1))
	sha256sum $(RESULTS)/$(1).odb $(RESULTS)/$(2).sdc > $@
endef

# clock tree
CTS_INPUTS = flow/config.mk flow/cts.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/setup_repeaters.tcl flow/signal_wires.tcl flow/tree_clearance.tcl flow/scan_reorder.tcl $(CONSTRAINTS) $(STAGE_TOOL_INPUTS)

$(KEYS)/cts.key: $(KEYS)/place.done FORCE
	$(call write_key,$(KEYS)/place.done $(CTS_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS))

$(KEYS)/cts.done: $(KEYS)/cts.key
	$(FLOW) $(STAGE_TOOL_SETTINGS) do-cts
	$(call stage_done,4_cts,4_cts)

cts: $(KEYS)/cts.done

# global routing, with repair on its parasitics
GRT_INPUTS = flow/config.mk flow/route.mk flow/global_route.tcl flow/power_recovery.tcl flow/route_constraints.tcl flow/clock_trunk_nets.tcl flow/net_span.tcl $(CONSTRAINTS) $(STAGE_TOOL_INPUTS)

# The repair on the global routes keeps margins for what detailed routing
# adds: route-3's routed layout read -36 ps of setup and 1,127 slew misses
# where its global routes had met both. Hold keeps the tree's 10 ps, since
# route-4's routed hold read 4 ps better than its global routes, and 25 ps
# took 6,860 to 8,191 hold buffers in route-6.
GRT_MARGINS = SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=10 SLEW_MARGIN=20

$(KEYS)/grt.key: $(KEYS)/cts.done FORCE
	$(call write_key,$(KEYS)/cts.done $(GRT_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS) $(GRT_MARGINS))

$(KEYS)/grt.done: $(KEYS)/grt.key
	$(FLOW) $(STAGE_TOOL_SETTINGS) $(GRT_MARGINS) do-5_1_grt
	$(call stage_done,5_1_grt,5_1_grt)

grt: $(KEYS)/grt.done

# detailed routing and fill cells
ROUTE_INPUTS = flow/config.mk flow/route.mk flow/clock_trunk_nets.tcl flow/net_span.tcl $(STAGE_TOOL_INPUTS)

$(KEYS)/route.key: $(KEYS)/grt.done FORCE
	$(call write_key,$(KEYS)/grt.done $(ROUTE_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS))

$(KEYS)/route.done: $(KEYS)/route.key
	$(FLOW) $(STAGE_TOOL_SETTINGS) do-5_2_route do-5_3_fillcell
	$(call stage_done,5_3_fillcell,5_1_grt)

route: $(KEYS)/route.done

# ECO on the routed layout, which copies it unchanged when nothing misses
ECO_INPUTS = flow/eco.tcl flow/clock_slew_repair.tcl flow/clock_layer_repair.tcl scripts/clock_layers.py scripts/def_layout.py scripts/gate_netlist.py flow/route_constraints.tcl flow/clock_trunk_nets.tcl flow/net_span.tcl $(CONSTRAINTS) $(STAGE_TOOL_INPUTS)

$(KEYS)/eco.key: $(KEYS)/route.done FORCE
	$(call write_key,$(KEYS)/route.done $(ECO_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS))

$(KEYS)/eco.done: $(KEYS)/eco.key
	$(FLOW) $(STAGE_TOOL_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call stage_done,5_route,5_route)

eco: $(KEYS)/eco.done

# final layout, GDS and the paths that sign-off reads
# The project's final report replaces the stock one, whose extraction stops
# on a layout with router shorts. The memories' cells stay empty in the GDS.
FINAL_DIR = $(BUILD)/final
FINAL_INPUTS = flow/config.mk flow/final.mk flow/final_report.tcl flow/route_constraints.tcl $(CONSTRAINTS) $(STAGE_TOOL_INPUTS)

$(KEYS)/final.key: $(KEYS)/eco.done FORCE
	$(call write_key,$(KEYS)/eco.done $(FINAL_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS))

$(KEYS)/final.done: $(KEYS)/final.key
	$(FLOW) $(STAGE_TOOL_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(FLOW) $(STAGE_TOOL_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_report
	$(FLOW) $(STAGE_TOOL_SETTINGS) do-gds
	mkdir -p $(FINAL_DIR)
	for kind in odb def v sdc gds spef; do cp $(RESULTS)/6_final.$$kind $(FINAL_DIR)/$(DESIGN).$$kind || exit 1; done
	sha256sum $(FINAL_DIR)/$(DESIGN).* > $@

final: $(KEYS)/final.done

# hand-off views from the final layout, one session a corner
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow fast
VIEWS_INPUTS = flow/views.tcl $(STAGE_TOOL_INPUTS) $(VIEW_TOOL_INPUTS)

$(KEYS)/views.key: $(KEYS)/final.done FORCE
	$(call write_key,$(KEYS)/final.done $(VIEWS_INPUTS),$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS) $(VIEW_TOOL_SETTINGS) $(VIEW_CORNERS))

$(KEYS)/views.done: $(KEYS)/views.key
	for corner in $(VIEW_CORNERS); do \
		$(FLOW) $(STAGE_TOOL_SETTINGS) $(VIEW_TOOL_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner 'VIEW_CORNERS=$(VIEW_CORNERS)' VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) || exit 1; \
	done
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds
	sha256sum $(VIEWS_DIR)/* > $@

views: $(KEYS)/views.done

# sign-off from a clean build, then the project's own checks and the equivalence
# of the final netlist after the ECO; every step runs and the target fails if
# any of them did
SIGNOFF_OUT = build/signoff/$(DESIGN)
# SIGNOFF_FLAGS=--release runs the release bars
SIGNOFF_FLAGS ?=
IDLE_LOAD_REPORT ?= $(SIGNOFF_OUT)/report.json
IDLE_IDLE_REPORT ?= build/signoff/$(DESIGN)-idle/report.json

signoff-base: views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	signoff run signoff/$(DESIGN).toml -j 8 --only power -D window=idle --out $(dir $(IDLE_IDLE_REPORT)) || status=1; \
	scripts/scan_shift_check --work build/checks/scan_shift $(FINAL_DIR)/$(DESIGN).v $(RESULTS)/4_scan_chains.tsv || status=1; \
	scripts/four_state_check --work build/checks/four_state $(FINAL_DIR)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/slvt_share.py --limit 32 $(FINAL_DIR)/$(DESIGN).def || status=1; \
	$(PYTHON) scripts/idle_ratio.py --limit 15 $(IDLE_LOAD_REPORT) $(IDLE_IDLE_REPORT) || status=1; \
	$(PYTHON) scripts/clock_layers.py $(FINAL_DIR)/$(DESIGN).def || status=1; \
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-final NETLIST=$(abspath $(FINAL_DIR)/$(DESIGN).v) || status=1; \
	exit $$status

# layout picture from the final DEF
PICTURE_EXE ?= openroad
PICTURE = doc/layout.png

$(PICTURE): $(KEYS)/final.done flow/views_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_FILE=$@ \
		$(PICTURE_EXE) -exit -no_splash flow/views_picture.tcl

picture: $(PICTURE)
