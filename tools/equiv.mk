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

.PHONY: equiv-synth equiv-final equiv-layout equiv-stages equiv-rtl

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

# RTL of revision BASE against the present RTL, or against the rtl/ folder of
# revision CANDIDATE or of the folder CANDIDATE_DIR. Each changed unit is one
# job, and the top is one more with the units boxed. Modules of
# EQUIV_RTL_LEFT_OUT are boxed without a job. Modules of EQUIV_RTL_SAME are
# boxed too, and their files have to be the same in both revisions.
BASE ?=
CANDIDATE ?=
CANDIDATE_DIR ?= .
EQUIV_RTL_UNITS ?= framer bank_crossbar buffer_control output_drain pass_sequencer
EQUIV_RTL_LEFT_OUT ?= correction_store
EQUIV_RTL_SAME ?= butterfly_unit
EQUIV_RTL_SAME_FILES ?= channelizer_pkg butterfly_unit complex_multiplier twiddle_generator twiddle_rom_coarse twiddle_rom_fine
EQUIV_RTL_CONSTANTS ?= scan_en=0
EQUIV_RTL_ROOT = $(EQUIV_ROOT)/rtl-$(BASE)$(if $(CANDIDATE),-$(CANDIDATE),$(if $(filter-out .,$(CANDIDATE_DIR)),-$(notdir $(abspath $(CANDIDATE_DIR)))))
EQUIV_RTL_LIBS = $(foreach library,$(SYNTH_LIBS),--lib $(library))
EQUIV_RTL_SOURCES = $(PACKAGE) $$(LC_ALL=C ls rtl/*.sv | grep -vx '$(PACKAGE)')

# Reference of one side: folder, top, boxes, output
equiv_rtl_reference = ( cd $(1) && $(REFERENCE_EXE) ref --top $(2) $(EQUIV_RTL_LIBS) $(foreach box,$(3),--blackbox $(box)) --findings $(4).findings --threads $(EQUIV_THREADS) -o $(4) -I rtl $(EQUIV_RTL_SOURCES) > $(4).log 2>&1 ) || { tail -20 $(4).log; exit 1; }

define newline


endef

# One job: name, top, boxes. The candidate is lowered to Yosys's gate cells,
# since the checker reads word cells only in the golden. Its x are set to 0,
# so the claim covers that choice alone. A failure is noted and the next job
# runs.
define equiv_rtl_job
	@echo "equivalence: rtl job $(1) in $(EQUIV_RTL_ROOT)/$(1)"
	@( set -e; folder=$(EQUIV_RTL_ROOT)/$(1); rm -rf $$folder; mkdir -p $$folder/netlists; \
	$(call equiv_rtl_reference,$(EQUIV_RTL_ROOT)/base,$(2),$(3),$$folder/netlists/base.v); \
	$(call equiv_rtl_reference,$(EQUIV_RTL_ROOT)/candidate,$(2),$(3),$$folder/netlists/candidate_words.v); \
	TMPDIR=/tmp yosys -q -l $$folder/netlists/lower.log -p "read_verilog -icells $$folder/netlists/candidate_words.v; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $$folder/netlists/candidate.v" > /dev/null \
		|| { echo "equivalence: FAIL, $(1): the candidate was not lowered to gates"; exit 1; }; \
	$(PYTHON) $(EQUIV_JOB) pair --folder $$folder --top $(2) --golden $$folder/netlists/base.v \
		--candidate $$folder/netlists/candidate.v --candidate-boxes $$folder/netlists/candidate_words.v.boxes \
		$(foreach constant,$(EQUIV_RTL_CONSTANTS),--constant $(constant)) $(EQUIV_RTL_LIBS) \
		$(foreach clock,$(if $(filter $(DESIGN),$(2)),$(EQUIV_CLOCKS),clk),--clock $(clock)) \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S); \
	cd $$folder; start=$$(date +%s); status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	cd $(CURDIR); $(PYTHON) $(EQUIV_JOB) verdict --folder $$folder --name $(1) \
		--status $$status --seconds $$(( $$(date +%s) - start )) ) \
	|| echo $(1) >> $(EQUIV_RTL_ROOT)/failed
endef

equiv-rtl:
	@test -n "$(BASE)" || { echo "equivalence: FAIL, equiv-rtl needs BASE, a revision"; exit 1; }
	@git rev-parse --verify -q '$(BASE)^{commit}' > /dev/null || { echo "equivalence: FAIL, revision $(BASE) not found"; exit 1; }
	@rm -rf $(EQUIV_RTL_ROOT) && mkdir -p $(EQUIV_RTL_ROOT)/base $(EQUIV_RTL_ROOT)/candidate
	@git archive $(BASE) rtl | tar -x -C $(EQUIV_RTL_ROOT)/base
ifneq ($(CANDIDATE),)
	@git rev-parse --verify -q '$(CANDIDATE)^{commit}' > /dev/null || { echo "equivalence: FAIL, revision $(CANDIDATE) not found"; exit 1; }
	@git archive $(CANDIDATE) rtl | tar -x -C $(EQUIV_RTL_ROOT)/candidate
else
	@test -d $(CANDIDATE_DIR)/rtl || { echo "equivalence: FAIL, no rtl folder in $(CANDIDATE_DIR)"; exit 1; }
	@cp -r $(CANDIDATE_DIR)/rtl $(EQUIV_RTL_ROOT)/candidate/rtl
endif
	@for name in $(EQUIV_RTL_SAME_FILES); do \
		cmp -s $(EQUIV_RTL_ROOT)/base/rtl/$$name.sv $(EQUIV_RTL_ROOT)/candidate/rtl/$$name.sv \
		|| { echo "equivalence: FAIL, rtl/$$name.sv differs, so $(EQUIV_RTL_SAME) cannot be boxed"; exit 1; }; done
	@echo "equivalence: rtl/ files alike in both: $(EQUIV_RTL_SAME_FILES)"
	$(foreach unit,$(EQUIV_RTL_UNITS),$(call equiv_rtl_job,$(unit),$(unit),)$(newline))
	$(call equiv_rtl_job,top,$(DESIGN),$(EQUIV_RTL_UNITS) $(EQUIV_RTL_LEFT_OUT) $(EQUIV_RTL_SAME))
	@test ! -f $(EQUIV_RTL_ROOT)/failed || { echo "equivalence: FAIL, rtl jobs: $$(cat $(EQUIV_RTL_ROOT)/failed | tr '\n' ' ')"; exit 1; }
	@echo "equivalence: PASS, rtl of $(BASE) against $(if $(CANDIDATE),$(CANDIDATE),$(CANDIDATE_DIR)/rtl), left out: $(EQUIV_RTL_LEFT_OUT)"
