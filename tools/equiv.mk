# settings and rules of the flow, unless this file is included by it
ifndef DESIGN
include Makefile
.DEFAULT_GOAL := equiv-synth
endif

# eqcheck proves each netlist against a reference that gatesyn writes from the RTL
EQUIV_EXE ?= eqcheck
REFERENCE_EXE ?= gatesyn
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS ?= core_clk hclk

# eqcheck refuses paths through a symbolic link, and build/ is one
EQUIV_ROOT ?= $(shell readlink -f build)/equiv
EQUIV_STAGES_DIR = $(EQUIV_ROOT)/stages
EQUIV_JOB = tools/equiv/job.py

.PHONY: equiv-synth equiv-final equiv-layout equiv-stages

# inner stages of synthesis, as hints
$(EQUIV_STAGES_DIR)/stages.key: FORCE
	$(call write_key,$(RTL_SOURCES) $(CONSTRAINTS) $(SYNTH_TOOL_INPUTS) tools/equiv/stages.tcl,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_TOOL_SETTINGS))

$(EQUIV_STAGES_DIR)/stages/hints.lec: $(EQUIV_STAGES_DIR)/stages.key
	@echo "equivalence: synthesis with its stages into $(EQUIV_STAGES_DIR)"
	@rm -rf $(EQUIV_STAGES_DIR)/stages
	@$(SYNTH_ENVIRONMENT) SYNTH_NETLIST=$(EQUIV_STAGES_DIR)/$(DESIGN).v SYNTH_REPORTS=$(EQUIV_STAGES_DIR) \
		SYNTH_THREADS=$(EQUIV_THREADS) EQUIV_STAGES=$(EQUIV_STAGES_DIR)/stages \
		$(SYNTH_EXE) --run-record $(EQUIV_STAGES_DIR)/run.json tools/equiv/stages.tcl \
		> $(EQUIV_STAGES_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_STAGES_DIR)/synth.log; exit 1; }
	@test -s $@

equiv-stages: $(EQUIV_STAGES_DIR)/stages/hints.lec

# One job: reference, netlist copy and job file in a fresh folder, then the
# check. Arguments: job name, netlist, ports taken off both sides, constants.
define equiv_job
	@echo "equivalence: $(1) job in $(EQUIV_ROOT)/$(1) for $(2)"
	@rm -rf $(EQUIV_ROOT)/$(1)
	@mkdir -p $(EQUIV_ROOT)/$(1)/input
	@$(REFERENCE_EXE) ref --top $(DESIGN) $(foreach library,$(SYNTH_LIBS),--lib $(library)) \
		$(foreach port,$(3),--remove-port $(port)) --findings $(EQUIV_ROOT)/$(1)/findings.txt \
		--threads $(EQUIV_THREADS) -o $(EQUIV_ROOT)/$(1)/input/reference.v -I rtl $(RTL_SOURCES) \
		> $(EQUIV_ROOT)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_ROOT)/$(1)/reference.log; exit 1; }
	@$(PYTHON) $(EQUIV_JOB) prepare --folder $(EQUIV_ROOT)/$(1) --top $(DESIGN) --netlist $(2) \
		$(foreach port,$(3),--remove-port $(port)) $(foreach constant,$(4),--constant $(constant)) \
		$(foreach library,$(SYNTH_LIBS),--lib $(library)) $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) \
		--hints $(EQUIV_STAGES_DIR)/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	@cd $(EQUIV_ROOT)/$(1) && start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	cd $(CURDIR) && $(PYTHON) $(EQUIV_JOB) verdict --folder $(EQUIV_ROOT)/$(1) --name $(1) \
		--status $$status --seconds $$(( $$(date +%s) - start ))
endef

# synthesized netlist, the flow's own unless NETLIST names another
SYNTH_CANDIDATE = $(if $(NETLIST),$(NETLIST),$(SYNTH_NETLIST))

equiv-synth: $(SYNTH_CANDIDATE) $(EQUIV_STAGES_DIR)/stages/hints.lec
	$(call equiv_job,synth,$(SYNTH_CANDIDATE),,)

# Placed or routed netlist with the scan chains stitched, by default the
# flow's routed one. scan_en is held low, and the scan outputs are taken off
# both sides, since the RTL ties them low.
FINAL_CANDIDATE = $(if $(NETLIST),$(NETLIST),$(RESULTS)/6_final.v)

equiv-final: $(EQUIV_STAGES_DIR)/stages/hints.lec
	@test -f $(FINAL_CANDIDATE) || { echo "equivalence: FAIL, netlist $(FINAL_CANDIDATE) not found"; exit 1; }
	$(call equiv_job,final,$(FINAL_CANDIDATE),scan_out,scan_en=0)

# netlist of a layout stage of the flow, written from its database
STAGE ?= 3_place
LAYOUT_NETLIST = $(EQUIV_ROOT)/layout/$(STAGE).v

equiv-layout: $(EQUIV_STAGES_DIR)/stages/hints.lec
	@test -f $(RESULTS)/$(STAGE).odb || { echo "equivalence: FAIL, $(RESULTS)/$(STAGE).odb not found"; exit 1; }
	@mkdir -p $(EQUIV_ROOT)/layout
	@printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(RESULTS)/$(STAGE).odb) $(LAYOUT_NETLIST) \
		| $(LAYOUT_SCRIPT) /dev/stdin > $(EQUIV_ROOT)/layout/$(STAGE).log 2>&1 || { tail -20 $(EQUIV_ROOT)/layout/$(STAGE).log; exit 1; }
	$(call equiv_job,final,$(LAYOUT_NETLIST),scan_out,scan_en=0)
