# checks of the hand-off views against the final layout, and their manifest

.PHONY: views-manifest

VIEWS_MANIFEST ?= views/manifest.sha256

views-manifest: $(KEYS)/views.done
	$(PYTHON) scripts/views_manifest.py $(VIEWS_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) --out $(VIEWS_MANIFEST)
