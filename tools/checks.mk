# simulator of the project's own checks
CHECK_SIMULATOR ?= poppy

# four-state gate simulation from unknown start values
.PHONY: four-state-simulation
four-state-simulation:
	$(CHECK_SIMULATOR) sim -f $(FILE_LIST) --top $(TOP) -nospecify --seed 1 > $(LOG) 2>&1
