# ECOs on the released layout (route-15): spare cells, then the fix of
# design review R7-1 as a metal-only change on them, then the clock trunk
# nets that the clock-layer check lists, routed again. The base layout is
# rebuilt by the stages above and is never changed here.

.PHONY: eco-source eco-synth spares fix trunk eco-paths eco-picture signoff-spares signoff-r7-1 clock-slew-check

ECO_DIR = $(BUILD)/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RESULTS = $(BUILD)/results/asap7/$(DESIGN)
ECO_KEYS = $(BUILD)/keys/eco

# a copy of the RTL, the testbench and its cases with the patches applied,
# and a design file that points at it
ECO_COPIED = design.json $(sort $(wildcard rtl/*.sv rtl/tables/* tb/*.sv tb/*.txt tb/models/*.sv) $(shell find tests/cases -type f | LC_ALL=C sort))

$(ECO_KEYS)/source.key: FORCE
	$(call write_key,$(ECO_COPIED) $(ECO_PATCHES) eco/eco_design.py,)

$(ECO_KEYS)/source.done: $(ECO_KEYS)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) eco/eco_design.py design.json --root $(ECO_SOURCE) --out $(ECO_SOURCE)/design.json
	sha256sum $$(find $(ECO_SOURCE) -type f | LC_ALL=C sort) > $@

eco-source: $(ECO_KEYS)/source.done

# the patched RTL, synthesized as the stages above synthesize the frozen one
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL_SOURCES = $(ECO_SOURCE)/rtl/$(DESIGN)_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/$(DESIGN)_pkg.sv,$(addprefix $(ECO_SOURCE)/,$(filter rtl/%.sv,$(RTL_SOURCES))))
ECO_SYNTH_SETTINGS = SYNTH_DIR=$(ECO_SYNTH_DIR) PACKAGE=$(ECO_SOURCE)/rtl/$(DESIGN)_pkg.sv 'RTL_SOURCES=$(ECO_RTL_SOURCES)'

eco-synth: $(ECO_KEYS)/source.done
	$(MAKE) --no-print-directory synth $(ECO_SYNTH_SETTINGS)

# One ECO step: a patch script on the last layout, routing of the nets that
# it changed with every other wire held, then the final report, the GDS and
# the views of the flow on the result. Arguments: variant, folder of the
# final files.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_GENERATED=$(CURDIR)/$(FLOW_GENERATED) \
	$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS)
ROUTE_SETTINGS = ROUTE_THREADS=$(THREADS) ROUTE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ROUTE_PYTHON=$(PYTHON)

# routing of the nets that a patch changed, with every other wire held
define eco_route
	$(ROUTE_SETTINGS) ROUTE_DEF_IN=$(ECO_RESULTS)/$(1)/5_4_patched.def ROUTE_NETS=$(ECO_RESULTS)/$(1)/changed_nets.txt \
		ROUTE_DEF_OUT=$(ECO_RESULTS)/$(1)/5_5_routed.def \
		$(LAYOUT_SCRIPT) eco/route_nets.tcl > $(ECO_RESULTS)/$(1)/route_nets.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/$(1)/route_nets.log; exit 1; }
endef

# the routed DEF as the flow's last database, then the flow's final report,
# GDS and views on it. Arguments: variant, folder of the final files, further
# settings of the views.
define eco_finish
	$(ROUTE_SETTINGS) LAYOUT_DEF=$(ECO_RESULTS)/$(1)/5_5_routed.def LAYOUT_DB=$(ECO_RESULTS)/$(1)/6_1_fill.odb \
		$(LAYOUT_SCRIPT) eco/read_layout.tcl > $(ECO_RESULTS)/$(1)/read_layout.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/$(1)/read_layout.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/$(1)/6_1_fill.sdc
	$(ECO_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_report
	cp $(ECO_RESULTS)/$(1)/6_1_fill.sdc $(ECO_RESULTS)/$(1)/6_final.sdc
	$(ECO_FLOW) FLOW_VARIANT=$(1) do-gds
	rm -rf $(2)/views
	mkdir -p $(2)/views
	for kind in odb def v sdc gds spef; do cp $(ECO_RESULTS)/$(1)/6_final.$$kind $(2)/$(DESIGN).$$kind || exit 1; done
	for corner in $(VIEW_CORNERS); do \
		$(ECO_FLOW) FLOW_VARIANT=$(1) $(VIEW_TOOL_SETTINGS) $(3) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner 'VIEW_CORNERS=$(VIEW_CORNERS)' VIEWS_DIR=$(CURDIR)/$(2)/views || exit 1; \
	done
	cp $(2)/$(DESIGN).gds $(2)/views/$(DESIGN).gds
endef

ECO_STEP_INPUTS = eco/eco.mk eco/route_nets.tcl eco/hold_nets.tcl eco/splice_def.py eco/route_check.tcl eco/read_layout.tcl flow/final_report.tcl flow/views.tcl flow/config.mk flow/final.mk $(CONSTRAINTS) $(STAGE_TOOL_INPUTS) $(VIEW_TOOL_INPUTS)

# spare cells in the fill of route-15, inputs tied, outputs open
SPARES_DIR = $(BUILD)/spares
SPARES_RESULTS = $(ECO_RESULTS)/spares
SPARE_LIST = $(SPARES_DIR)/spares.tsv

$(ECO_KEYS)/spares.key: $(KEYS)/views.done FORCE
	$(call write_key,$(KEYS)/views.done $(ECO_STEP_INPUTS) eco/spare_plan.py eco/spares.tcl eco/spare_step.py,$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS) $(VIEW_TOOL_SETTINGS))

$(ECO_KEYS)/spares.done: $(ECO_KEYS)/spares.key
	rm -rf $(SPARES_RESULTS) $(SPARES_DIR)
	mkdir -p $(SPARES_RESULTS) $(SPARES_DIR)
	$(ROUTE_SETTINGS) $(PYTHON) eco/spare_step.py $(FINAL_DIR)/$(DESIGN).def $(RESULTS)/6_final.odb \
		--layout '$(LAYOUT_SCRIPT)' --work $(SPARES_RESULTS) --list $(SPARE_LIST) --out $(SPARES_RESULTS)/5_5_routed.def
	$(call eco_finish,spares,$(SPARES_DIR))
	sha256sum $(SPARES_DIR)/$(DESIGN).* $(SPARE_LIST) > $@

spares: $(ECO_KEYS)/spares.done

# the fix of R7-1, on the spares alone
FIX_DIR = $(BUILD)/r7_1
FIX_RESULTS = $(ECO_RESULTS)/r7_1
SPARES_USED = $(FIX_DIR)/spares_used.tsv

$(ECO_KEYS)/fix.key: $(ECO_KEYS)/spares.done FORCE
	$(call write_key,$(ECO_KEYS)/spares.done $(ECO_STEP_INPUTS) eco/r7_1.tcl,$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS) $(VIEW_TOOL_SETTINGS))

$(ECO_KEYS)/fix.done: $(ECO_KEYS)/fix.key
	rm -rf $(FIX_RESULTS) $(FIX_DIR)
	mkdir -p $(FIX_RESULTS) $(FIX_DIR)
	PATCH_DB_IN=$(SPARES_RESULTS)/6_final.odb PATCH_USED=$(SPARES_USED) PATCH_NETS=$(FIX_RESULTS)/changed_nets.txt \
		PATCH_DB_OUT=$(FIX_RESULTS)/5_4_patched.odb PATCH_DEF_OUT=$(FIX_RESULTS)/5_4_patched.def \
		$(LAYOUT_SCRIPT) eco/r7_1.tcl > $(FIX_RESULTS)/r7_1.log 2>&1 || { tail -20 $(FIX_RESULTS)/r7_1.log; exit 1; }
	$(call eco_route,r7_1)
	$(call eco_finish,r7_1,$(FIX_DIR))
	cp $(SPARE_LIST) $(FIX_DIR)/spares.tsv
	sha256sum $(FIX_DIR)/$(DESIGN).* $(SPARES_USED) > $@

fix: $(ECO_KEYS)/fix.done eco-synth

# The clock trunk nets that the clock-layer check lists on the fix of R7-1,
# routed again with every other wire held, on the trunk's layers and length
# bounds. The views also carry the setup arcs of scan_en, which the shift mode
# times.
TRUNK_DIR = $(BUILD)/trunk
TRUNK_RESULTS = $(ECO_RESULTS)/trunk
TRUNK_ROUTE_SETTINGS = ROUTE_CLOCK_TRUNK=1 NET_SPAN_TCL=$(CURDIR)/flow/net_span.tcl $(STAGE_TOOL_SETTINGS)

$(ECO_KEYS)/trunk.key: $(ECO_KEYS)/fix.done FORCE
	$(call write_key,$(ECO_KEYS)/fix.done $(ECO_STEP_INPUTS) eco/trunk_nets.py scripts/clock_layers.py scripts/def_layout.py scripts/gate_netlist.py flow/net_span.tcl,$(FLOW_SETTINGS) $(STAGE_TOOL_SETTINGS) $(VIEW_TOOL_SETTINGS))

$(ECO_KEYS)/trunk.done: $(ECO_KEYS)/trunk.key
	rm -rf $(TRUNK_RESULTS) $(TRUNK_DIR)
	mkdir -p $(TRUNK_RESULTS) $(TRUNK_DIR)
	$(PYTHON) eco/trunk_nets.py $(FIX_DIR)/$(DESIGN).def --out $(TRUNK_RESULTS)/changed_nets.txt \
		--report $(TRUNK_RESULTS)/clock_layers_before.txt
	cp $(FIX_DIR)/$(DESIGN).def $(TRUNK_RESULTS)/5_4_patched.def
	if [ -s $(TRUNK_RESULTS)/changed_nets.txt ]; then \
		$(TRUNK_ROUTE_SETTINGS) $(call eco_route,trunk); \
	else \
		cp $(TRUNK_RESULTS)/5_4_patched.def $(TRUNK_RESULTS)/5_5_routed.def; \
	fi
	$(call eco_finish,trunk,$(TRUNK_DIR),VIEW_SETUP_PORTS=scan_en)
	$(PYTHON) scripts/clock_layers.py $(TRUNK_DIR)/$(DESIGN).def > $(TRUNK_RESULTS)/clock_layers_after.txt \
		|| { cat $(TRUNK_RESULTS)/clock_layers_after.txt; exit 1; }
	cp $(SPARE_LIST) $(TRUNK_DIR)/spares.tsv
	cp $(SPARES_USED) $(TRUNK_DIR)/spares_used.tsv
	sha256sum $(TRUNK_DIR)/$(DESIGN).* $(TRUNK_RESULTS)/changed_nets.txt > $@

trunk: $(ECO_KEYS)/trunk.done eco-synth

# Clock-path slew against the constraints' limit on sign-off's own extraction
# of a corner, in both modes, since sign-off 1.6d's electrical check reads
# only the data-path and design limits. Arguments: sign-off run name, folder
# of the final files, sign-off corner, the flow's Liberty set of that corner.
CLOCK_SLEW_SDC = constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
define clock_slew_check
$(PYTHON) scripts/clock_slew_check.py --netlist $(2)/$(DESIGN).v --top $(DESIGN) \
		--spef build/signoff/$(1)/parasitics/$(3).spef --libs $(call view_libraries,$(4)) \
		--sdc $(CLOCK_SLEW_SDC) --corner $(3) --work build/checks/$(1)/clock_slew_$(3)
endef

# the same on a sign-off run of the base layout: make clock-slew-check CLOCK_SLEW_RUN=NAME
CLOCK_SLEW_RUN ?= $(DESIGN)
clock-slew-check:
	status=0; \
	$(call clock_slew_check,$(CLOCK_SLEW_RUN),$(FINAL_DIR),SS,SLOW) || status=1; \
	$(call clock_slew_check,$(CLOCK_SLEW_RUN),$(FINAL_DIR),FF,FAST) || status=1; \
	exit $$status

# Sign-off of an ECO layout, then the project's own checks and the
# equivalence of its netlist with the RTL that it implements. Arguments:
# configuration, name, folder of the final files, spare lists for the scan
# check, RTL sources of the equivalence.
define eco_signoff
	status=0; \
	signoff run signoff/$(1).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(2) || status=1; \
	signoff run signoff/$(1).toml -j 8 --only power -D window=idle --out build/signoff/$(2)-idle || status=1; \
	scripts/scan_shift_check --work build/checks/$(2)/scan_shift $(3)/$(DESIGN).v $(RESULTS)/4_scan_chains.tsv $(4) || status=1; \
	scripts/four_state_check --work build/checks/$(2)/four_state $(3)/$(DESIGN).v || status=1; \
	$(PYTHON) scripts/slvt_share.py --limit 32 $(3)/$(DESIGN).def || status=1; \
	$(PYTHON) scripts/idle_ratio.py --limit 15 build/signoff/$(2)/report.json build/signoff/$(2)-idle/report.json || status=1; \
	$(PYTHON) scripts/clock_layers.py $(3)/$(DESIGN).def || status=1; \
	$(call clock_slew_check,$(2),$(3),SS,SLOW) || status=1; \
	$(call clock_slew_check,$(2),$(3),FF,FAST) || status=1; \
	$(PYTHON) scripts/spare_map.py $(3)/$(DESIGN).def $(SPARE_LIST) --pending signoff/pending --json build/checks/$(2)/spare_map.json || status=1; \
	$(MAKE) --no-print-directory -f tools/equiv.mk equiv-final NETLIST=$(abspath $(3)/$(DESIGN).v) \
		EQUIV_ROOT=$(shell readlink -f build)/equiv-$(2) PACKAGE=$(firstword $(5)) 'RTL_SOURCES=$(5)' || status=1; \
	exit $$status
endef

# the spare base, which would tape out if no fix came
signoff-spares: $(ECO_KEYS)/spares.done
	$(call eco_signoff,channelizer_spares,channelizer-spares,$(SPARES_DIR),--spares $(SPARE_LIST),$(RTL_SOURCES))

# the fix of R7-1 on the spare base, before the clock trunk nets were routed again
signoff-r7-1: $(ECO_KEYS)/fix.done eco-synth
	$(call eco_signoff,channelizer_r7_1,channelizer-r7-1,$(FIX_DIR),--spares $(SPARE_LIST) --spares-used $(SPARES_USED),$(ECO_RTL_SOURCES))

# the release: the fix of R7-1 with the clock trunk nets routed again
signoff: $(ECO_KEYS)/trunk.done eco-synth
	$(call eco_signoff,channelizer_trunk,channelizer-trunk,$(TRUNK_DIR),--spares $(SPARE_LIST) --spares-used $(SPARES_USED),$(ECO_RTL_SOURCES))

# slack through the pins that the fix of R7-1 moves or loads, before and after
ECO_PATCH_PINS = _100822_/D _100849_/D u_control_registers.response*/QN rebuffer288882/Y u_register_bridge.reg_request*/QN

eco-paths: $(ECO_KEYS)/fix.done
	for variant in spares r7_1; do \
		$(ECO_FLOW) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(CURDIR)/eco/patch_paths.tcl RUN_LOG_NAME_STEM=patch_paths \
			PATCH_PATHS=$(CURDIR)/$(ECO_RESULTS)/$$variant/patch_paths.txt 'PATCH_PINS=$(ECO_PATCH_PINS)' || exit 1; \
		cat $(ECO_RESULTS)/$$variant/patch_paths.txt; \
	done

# layout picture of the release
eco-picture: $(ECO_KEYS)/trunk.done flow/views_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		PICTURE_DEF=$(TRUNK_DIR)/$(DESIGN).def PICTURE_FILE=$(PICTURE) \
		$(PICTURE_EXE) -exit -no_splash flow/views_picture.tcl
