# paths through the lane 1 clamp enables, setup at SS and hold at FF
CLAMP_PATHS_OUT ?= $(BUILD)/checks/clamp_paths
CLAMP_PATHS_TOP ?= $(BUILD)/signoff/demod
CLAMP_PATHS_VIEWS ?= $(LANE_DIR)
CLAMP_PATHS_CELLS ?= u_lane1_clamp.g_bit*.u_and

.PHONY: report-clamp-paths
report-clamp-paths:
	python3 checks/clamp_paths.py --top $(CLAMP_PATHS_TOP) --lane-views $(CLAMP_PATHS_VIEWS) \
		--clamps '$(CLAMP_PATHS_CELLS)' --modes func func_l1off --live func \
		--work $(CLAMP_PATHS_OUT) --timer '$(TIMER)'
