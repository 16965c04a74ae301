# Synthesis runs gatesyn on tools/synth.tcl. The layout runs the stock
# OpenROAD-flow-scripts stages on laypnr, which takes OpenROAD's commands.

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.15

# the gatesyn script reads these
SYNTH_ENVIRONMENT = \
	SYNTH_TOP='$(DESIGN)' \
	SYNTH_SOURCES='$(RTL_SOURCES)' \
	SYNTH_INCLUDE=rtl \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_SDC=$(FLOW_SDC) \
	SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	SYNTH_REPORTS='$(SYNTH_DIR)' \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

SYNTH_COMMAND = $(SYNTH_ENVIRONMENT) $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json \
	tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# settings of the layout flow that only laypnr reads
LAYOUT_TOOL_SETTINGS = OPENROAD_EXE=$(LAYOUT_EXE) PNR_TOOL=laypnr

# one session that reads a database and writes it as DEF
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit

LAYOUT_TOOL_INPUTS = tools/flow.mk
SYNTH_TOOL_INPUTS = tools/flow.mk tools/synth.tcl
SYNTH_TOOL_SETTINGS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE)
