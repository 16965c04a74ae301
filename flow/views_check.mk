# checks of the hand-off views against the final layout, and their manifest

.PHONY: views-check views-check-timing views-check-pins views-manifest test-views-cases

VIEWS_CHECK_DIR = build/checks/views
VIEW_TIMING_EXE ?= sta
VIEWS_MANIFEST ?= views/manifest.sha256

# the flow's Liberty files of a corner (SLOW or FAST)
view_libraries = $(shell $(FLOW) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# flat timing of the final netlist, one corner a session, with the
# parasitics and constraints that the views were written from
$(VIEWS_CHECK_DIR)/flat_%.tsv: $(KEYS)/views.done scripts/view_timing.tcl
	@mkdir -p $(@D)
	rm -f $@
	libraries='$(call view_libraries,$(shell echo $* | tr a-z A-Z))'; \
	test -n "$$libraries" || { echo "views-check: no Liberty files for the $* corner"; exit 1; }; \
	VIEW_LIBS="$$libraries" VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_TOP=$(DESIGN) \
	VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$*_model.sdc \
	VIEW_CORNER=$* VIEW_FIGURES=$@ \
	$(VIEW_TIMING_EXE) -threads $(THREADS) -exit scripts/view_timing.tcl > $(VIEWS_CHECK_DIR)/flat_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_CHECK_DIR)/flat_$*.log; exit 1; }
	grep '^view_timing:' $(VIEWS_CHECK_DIR)/flat_$*.log

# port arcs of each Liberty model against the flat timing, and the pin edges
# and layers of the LEF abstract; every check runs and the target fails if any
# of them did
VIEW_FIGURES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)

# The top applies the long-life cell delay derates to the model's
# clock-to-output arcs, so the comparison takes them from the constraints.
# An arc without a flat path passes only on a port and arc type of the table,
# each with its reason.
VIEW_DERATES = constraints/long_life.sdc
VIEW_UNMATCHED = flow/views_unmatched_ports.tsv
CHECK_VIEW_ARCS = for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/view_arcs.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_CHECK_DIR)/flat_$$corner.tsv \
			--corner $$corner --derates $(VIEW_DERATES) --unmatched $(VIEW_UNMATCHED) || status=1; \
	done
CHECK_VIEW_PINS = $(PYTHON) scripts/lef_pins.py $(VIEWS_DIR)/$(DESIGN).lef --macro $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v \
	|| status=1

views-check-timing: $(VIEW_FIGURES)
	status=0; $(CHECK_VIEW_ARCS); exit $$status

views-check-pins: $(KEYS)/views.done
	status=0; $(CHECK_VIEW_PINS); exit $$status

views-check: $(VIEW_FIGURES) $(KEYS)/views.done
	status=0; $(CHECK_VIEW_ARCS); $(CHECK_VIEW_PINS); exit $$status

views-manifest: $(KEYS)/views.done
	$(PYTHON) scripts/views_manifest.py $(VIEWS_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) --out $(VIEWS_MANIFEST)

# the view checks on their bad inputs, with no layout
test-views-cases:
	$(PYTHON) tests/checks/views_cases.py
