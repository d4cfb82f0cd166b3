# worst paths of both levels
WORST_PATHS ?= $(CHECKS)/worst_paths

.PHONY: report-worst-paths
report-worst-paths:
	python3 checks/worst_paths.py --signoff $(CHECKS_FROM) --nldm $(NLDM) --macros "$(MACROS)" \
		--lane-views $(LANE_DIR) --out $(WORST_PATHS) --timer '$(PATHS_TIMER)'

# the record's tables of the worst paths, from a finished report-worst-paths
WORST_PATHS_RUN ?= the working build
.PHONY: worst-paths-table
worst-paths-table:
	python3 checks/worst_paths_table.py --paths $(WORST_PATHS) --run "$(WORST_PATHS_RUN)" --out runs/worst_paths.rst
