DESIGN := channelizer
BUILD := build/$(DESIGN)
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
MACROS := fakeram_256x128 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

include tools/flow.mk

.PHONY: all synth floorplan place FORCE
all: place

# sources
PACKAGE ?= rtl/$(DESIGN)_pkg.sv
RTL_SOURCES = $(PACKAGE) $(filter-out rtl/$(DESIGN)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_SDC ?= constraints/$(DESIGN)_flow.sdc

# A stage's key holds the hashes of its inputs and settings, and is rewritten
# only when they change, so a stage reruns on new content and not on a touch.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# synthesis: slow corner, LVT first, macros last
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_VT := LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(MACRO_LIBS)
# FAx1 and the x1 flops are barred because their outputs reach the 70 ps
# transition limit at 1.4 fF (under one full-adder input) and 3.7 fF (two
# loads and 15 um of wire). The x2 flop drives 6.5 fF and is one site wider.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* FAx1_ASAP7_75t_* SDFHx1_ASAP7_75t_*
# DFFHQx4 has no scan twin, so every register maps to DFFHQN and scan swaps it
# for SDFH after the floorplan, which the layout may size. Registers are LVT,
# the first flavour, as the layout's clock buffers are.
SYNTH_DONT_USE = $(filter-out ICG*,$(DONT_USE)) SDF* DFFHQNx1_ASAP7_75t_* DFF*_R DFF*_SL

$(SYNTH_DIR)/synth.key: FORCE
	$(call write_key,$(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_TOOL_INPUTS),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_TOOL_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	$(SYNTH_COMMAND)

synth: $(SYNTH_NETLIST)

# layout stages of the stock flow, on the project's netlist and scripts
FLOW_VARIANT ?= base
RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(FLOW_VARIANT)
KEYS = $(BUILD)/keys/$(FLOW_VARIANT)
FLOW_GENERATED = $(BUILD)/generated/$(FLOW_VARIANT)
FLOW_SETTINGS = FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)' $(LAYOUT_TOOL_SETTINGS)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	FLOW_GENERATED=$(CURDIR)/$(FLOW_GENERATED) \
	$(FLOW_SETTINGS)
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define write_def
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(LAYOUT_SCRIPT) flow/write_def.tcl
endef

FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.mk flow/floorplan.py flow/tapcell.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/scan_replace.tcl \
	flow/write_def.tcl $(CONSTRAINTS) $(LAYOUT_TOOL_INPUTS)

$(KEYS)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call write_key,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(KEYS)/floorplan.done: $(KEYS)/floorplan.key
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) \
		$(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --out $(FLOW_GENERATED)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(call write_def,2_floorplan)
	sha256sum $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc > $@

floorplan: $(KEYS)/floorplan.done

PLACE_INPUTS = flow/config.mk flow/place.mk flow/first_placement.tcl flow/place_repair.tcl flow/setup_repeaters.tcl flow/read_constraints.tcl flow/signal_wires.tcl flow/scan_stitch.tcl \
	flow/place_resize.tcl flow/scan_enable_tree.tcl \
	$(LAYOUT_TOOL_INPUTS)

$(KEYS)/place.key: $(KEYS)/floorplan.done FORCE
	$(call write_key,$(KEYS)/floorplan.done $(PLACE_INPUTS),$(FLOW_SETTINGS))

$(KEYS)/place.done: $(KEYS)/place.key
	$(FLOW) do-place
	$(call write_def,3_place)
	sha256sum $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc > $@

place: $(KEYS)/place.done

include flow/stages.mk
include flow/views_check.mk
include flow/route_checks.mk
include eco/eco.mk
include tests/test.mk
