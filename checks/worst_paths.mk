# worst paths of both levels
WORST_PATHS ?= $(CHECKS)/worst_paths

.PHONY: report-worst-paths
report-worst-paths:
	python3 checks/worst_paths.py --signoff $(CHECKS_FROM) --nldm $(NLDM) --macros "$(MACROS)" \
		--lane-views $(LANE_DIR) --out $(WORST_PATHS) --timer '$(TIMER)'
