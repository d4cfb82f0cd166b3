SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 3
BUILD := build

# Synthesis, layout and sign-off always run on this many threads, whatever the caller's THREADS or job
# count, because the router's and placer's results depend on it.
override FLOW_THREADS := 8

include tools/tools.mk
include checks/clamp_paths.mk
include checks/worst_paths.mk

# ASAP7 views at the slow corner
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
FLAVOURS := RVT LVT SLVT
SS_LIBS := $(foreach vt,$(FLAVOURS),\
	$(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

# RTL, packages first
ordered = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
LANE_RTL := $(call ordered,$(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv)))
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

# Each stamp is rewritten only when the hash of its inputs changes, so targets
# rebuild on content and never on dates. The new hash goes to a file of the shell's own, because
# makes that run side by side (CI) hash the same inputs.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH := $(BUILD)/synth
COUNT_LIBS := $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib))

# The lane's views from layout, when they exist, replace the guessed black box.
LANE_LIB ?= $(wildcard $(BUILD)/pnr/demod_lane/demod_lane_ss.lib)
LANE_LEF ?= $(wildcard $(BUILD)/pnr/demod_lane/demod_lane.lef)

LANE_SYNTH_INPUTS := $(LANE_RTL) constraints/demod_lane.sdc tools/synth.tcl tools/tools.mk
TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/demod.sdc tools/synth.tcl tools/tools.mk $(LANE_LIB) $(LANE_LEF)

.PHONY: synth-lane synth-top
synth-lane: $(SYNTH)/demod_lane/counts.txt
synth-top: $(SYNTH)/demod/counts.txt

$(SYNTH)/demod_lane/inputs.sha: FORCE
	$(call stamp,$(LANE_SYNTH_INPUTS),$(SYNTH_VERSION) $(SS_LIBS) $(MACRO_LIBS) $(LEFS))

$(SYNTH)/demod/inputs.sha: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(SYNTH_VERSION) $(SS_LIBS) $(MACRO_LIBS) $(LEFS))

# The RTL is copied first, so that the netlist and the equivalence check see
# the same text while the sources are being edited.
snapshot = rm -rf $(2) && mkdir -p $(2) && cp --parents $(1) $(2)/

$(SYNTH)/demod_lane/demod_lane.v: $(SYNTH)/demod_lane/inputs.sha
	$(call snapshot,$(LANE_RTL),$(@D)/rtl)
	$(call synthesize,demod_lane,$(@D),constraints/demod_lane.sdc,$(addprefix $(@D)/rtl/,$(LANE_RTL)))

$(SYNTH)/demod/demod.v: $(SYNTH)/demod/inputs.sha
	$(call snapshot,$(TOP_RTL),$(@D)/rtl)
	$(call synthesize,demod,$(@D),constraints/demod.sdc,$(addprefix $(@D)/rtl/,$(TOP_RTL)),demod_lane,$(LANE_LIB),$(LANE_LEF))

$(SYNTH)/demod_lane/counts.txt: $(SYNTH)/demod_lane/demod_lane.v flow/synth/count_cells.py
$(SYNTH)/demod/counts.txt: $(SYNTH)/demod/demod.v flow/synth/count_cells.py
$(SYNTH)/demod_lane/counts.txt $(SYNTH)/demod/counts.txt:
	python3 flow/synth/count_cells.py --slvt-limit 32 $(COUNT_LIBS) $< > $@
	cat $@

# equivalence of each synthesized netlist with its RTL
EQUIV := $(BUILD)/equiv
EQUIV_WALL ?= 3600

.PHONY: equiv-lane equiv-top
equiv-lane: $(EQUIV)/demod_lane/passed
equiv-top: $(EQUIV)/demod/passed

LANE_SYNTH_RTL = $(addprefix $(SYNTH)/demod_lane/rtl/,$(LANE_RTL))
TOP_SYNTH_RTL = $(addprefix $(SYNTH)/demod/rtl/,$(TOP_RTL))

$(EQUIV)/demod_lane/inputs.sha: $(SYNTH)/demod_lane/demod_lane.v FORCE
	$(call stamp,$(SYNTH)/demod_lane/demod_lane.v $(LANE_SYNTH_RTL) tools/equiv.sh,$(EQUIV_VERSION))

$(EQUIV)/demod/inputs.sha: $(SYNTH)/demod/demod.v FORCE
	$(call stamp,$(SYNTH)/demod/demod.v $(TOP_SYNTH_RTL) tools/equiv.sh,$(EQUIV_VERSION))

$(EQUIV)/demod_lane/passed: $(EQUIV)/demod_lane/inputs.sha
	$(call equivalence,$(@D)/work,demod_lane,$(SYNTH)/demod_lane/demod_lane.v,$(SYNTH)/demod_lane/stages,$(LANE_SYNTH_RTL),core_clk)
	cp $(@D)/work/run.log $@

$(EQUIV)/demod/passed: $(EQUIV)/demod/inputs.sha
	$(call equivalence,$(@D)/work,demod,$(SYNTH)/demod/demod.v,$(SYNTH)/demod/stages,$(TOP_SYNTH_RTL),core_clk adc_clk,demod_lane)
	cp $(@D)/work/run.log $@

# early sign-off on the synthesized netlists
EARLY := $(BUILD)/early

.PHONY: early-lane early-top
early-lane: $(EARLY)/demod_lane.log
early-top: $(EARLY)/demod.log

$(EARLY)/demod_lane.sha: $(SYNTH)/demod_lane/demod_lane.v FORCE
	$(call stamp,$(SYNTH)/demod_lane/demod_lane.v constraints/demod_lane.sdc signoff/demod_lane*.toml designs/demod_lane.json)

$(EARLY)/demod.sha: $(SYNTH)/demod/demod.v FORCE
	$(call stamp,$(SYNTH)/demod/demod.v constraints/demod.sdc signoff/demod.toml signoff/demod.limits.toml design.json)

$(EARLY)/%.log: $(EARLY)/%.sha
	signoff run -j $(THREADS) signoff/$*.toml --early $(SYNTH)/$*/$*.v --out $(EARLY)/$* > $@.run 2>&1 || { tail -30 $@.run; false; }
	mv $@.run $@
	tail -3 $@

# physical design, floorplan to detailed placement
# $(PNR) runs a layout script and $(OPENROAD) a picture script (tools/tools.mk)
PNR_DIR := $(BUILD)/pnr
PNR_STAGES := 1_floorplan 2_macros 3_pins 4_power_grid 5_taps 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place
PNR_SCRIPTS := flow/common.tcl flow/spares.tcl $(wildcard flow/pdn_*.tcl)
NETLIST_demod_lane := $(SYNTH)/demod_lane/demod_lane.v
NETLIST_demod := $(SYNTH)/demod/demod.v
LANE_PNR := $(PNR_DIR)/demod_lane
LANE_VIEWS := $(LANE_PNR)/demod_lane.lef $(foreach corner,ss tt ff,$(LANE_PNR)/demod_lane_$(corner).lib)
# the top reads the lane's views from here; point it elsewhere to place the top on other views
LANE_DIR ?= $(PNR_DIR)/demod_lane

.PHONY: global-place-lane place-lane place-top views-lane check-floorplan-lane check-floorplan-top grid-top
.PHONY: picture-lane picture-top early-placed-lane

global-place-lane: $(PNR_DIR)/demod_lane/7_global_place.odb
place-lane: $(PNR_DIR)/demod_lane/9_detail_place.odb
place-top: $(PNR_DIR)/demod/9_detail_place.odb
views-lane: $(LANE_VIEWS) $(LANE_PNR)/demod_lane.gds
grid-top: $(PNR_DIR)/demod/reports/grid.rpt
picture-lane: $(PNR_DIR)/demod_lane/place.png
picture-top: $(PNR_DIR)/demod/place.png

# $(call pnr_stage,level,script)
define pnr_stage
DESIGN=$(1) RESULTS_DIR=$(PNR_DIR)/$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=constraints/$(1).sdc \
	LANE_DIR=$(LANE_DIR) NUM_CORES=$(FLOW_THREADS) $(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1)/$(2).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/$(1)/$(2).log; false; }
endef

# outline, macro places, pin order and bumps
# The lane's outline, macro places and pin table are committed (flow/floorplan/demod_lane), because the top
# is built around them. propose-floorplan-lane sizes a new one from the current netlist.
LANE_FLOORPLAN := $(addprefix flow/floorplan/demod_lane/,floorplan.json pins.csv floorplan.tcl)

$(PNR_DIR)/demod_lane/floorplan.tcl: $(LANE_FLOORPLAN)
	mkdir -p $(@D)
	cp $(LANE_FLOORPLAN) $(@D)/
	echo "floorplan: committed, from flow/floorplan/demod_lane" > $(@D)/floorplan.log

.PHONY: propose-floorplan-lane
propose-floorplan-lane: $(NETLIST_demod_lane) flow/floorplan.py flow/settings.py flow/settings/demod_lane.tcl
	mkdir -p $(BUILD)/floorplan/demod_lane
	python3 flow/floorplan.py lane flow/settings/demod_lane.tcl $< $(BUILD)/floorplan/demod_lane 2>&1 \
		| tee $(BUILD)/floorplan/demod_lane/floorplan.log

$(PNR_DIR)/demod/floorplan.tcl: $(NETLIST_demod) $(LANE_DIR)/demod_lane.lef $(LANE_DIR)/demod_lane_ss.lib \
		flow/floorplan.py flow/settings.py flow/settings/demod.tcl
	mkdir -p $(@D)
	python3 flow/floorplan.py top flow/settings/demod.tcl $< $(LANE_DIR)/demod_lane.lef \
		$(LANE_DIR)/floorplan.json $(@D) > $(@D)/floorplan.log

$(PNR_DIR)/demod_lane/1_floorplan.odb: $(NETLIST_demod_lane)
$(PNR_DIR)/demod/1_floorplan.odb: $(NETLIST_demod)
$(PNR_DIR)/%/1_floorplan.odb: $(PNR_DIR)/%/floorplan.tcl flow/1_floorplan.tcl $(PNR_SCRIPTS) flow/settings/%.tcl constraints/%.sdc
	$(call pnr_stage,$*,1_floorplan)

# each stage reads the database of the one before
define pnr_rule
$(PNR_DIR)/%/$(2).odb: $(PNR_DIR)/%/$(1).odb flow/$(2).tcl $(PNR_SCRIPTS) flow/settings/%.tcl
	$$(call pnr_stage,$$*,$(2))
endef
$(foreach index,2 3 4 5 6 7 8 9,$(eval $(call pnr_rule,$(word $(index),x $(PNR_STAGES)),$(word $(index),$(PNR_STAGES)))))
.SECONDARY: $(foreach level,demod_lane demod,$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(level)/$(stage).odb))

# lane, clock tree to GDS and views
LANE_STAGES := 10_cts 11_global_route 12_detail_route 13_final
LANE_SCRIPTS := flow/corners.tcl $(PNR_SCRIPTS) flow/settings/demod_lane.tcl

.PHONY: cts-lane route-lane final-lane gds-lane picture-route-lane signoff-lane
cts-lane: $(LANE_PNR)/10_cts.odb
route-lane: $(LANE_PNR)/12_detail_route.odb
final-lane: $(LANE_PNR)/13_final.odb
gds-lane: $(LANE_PNR)/demod_lane.gds
picture-route-lane: $(LANE_PNR)/route.png

define lane_rule
$(LANE_PNR)/$(2).odb: $(LANE_PNR)/$(1).odb flow/$(2).tcl $(LANE_SCRIPTS)
	$$(call pnr_stage,demod_lane,$(2))
endef
$(foreach index,1 2 3 4,$(eval $(call lane_rule,$(word $(index),9_detail_place $(LANE_STAGES)),$(word $(index),$(LANE_STAGES)))))
.SECONDARY: $(foreach stage,$(LANE_STAGES),$(LANE_PNR)/$(stage).odb)

# $(call lane_view,corner), one session a corner
define lane_view
VIEW_CORNER=$(1) DESIGN=demod_lane RESULTS_DIR=$(LANE_PNR) SDC_FILE=constraints/demod_lane.sdc NUM_CORES=$(FLOW_THREADS) \
	$(PNR) flow/15_views.tcl > $(LANE_PNR)/15_views_$(1).log 2>&1 || { tail -20 $(LANE_PNR)/15_views_$(1).log; false; }
endef

$(LANE_VIEWS) &: $(LANE_PNR)/13_final.odb flow/15_views.tcl $(LANE_SCRIPTS)
	$(call lane_view,SS)
	$(call lane_view,TT)
	$(call lane_view,FF)

# The register files have no layout and stay empty cells.
$(LANE_PNR)/demod_lane.gds: $(LANE_PNR)/13_final.odb flow/merge_gds.py
	python3 flow/merge_gds.py --def $(LANE_PNR)/13_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(LEFS) --gds $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty fakeregfile --out $@ > $(LANE_PNR)/merge_gds.log 2>&1 || { tail -5 $(LANE_PNR)/merge_gds.log; false; }
	tail -1 $(LANE_PNR)/merge_gds.log

$(LANE_PNR)/route.png: $(LANE_PNR)/13_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE_PNR)/13_final.def PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_RESOLUTION=0.1 \
		$(OPENROAD) flow/picture.tcl > $(LANE_PNR)/route_picture.log 2>&1 || { tail -5 $(LANE_PNR)/route_picture.log; false; }

# Only one whole sign-off may run on the machine at a time. SIGNOFF_FLAGS=--record renews the run's
# figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-lane: $(LANE_VIEWS) $(LANE_PNR)/demod_lane.gds
	mkdir -p $(BUILD)/signoff
	signoff run signoff/demod_lane.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(BUILD)/signoff/demod_lane > $(BUILD)/signoff/demod_lane.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff/demod_lane.log; exit $$status

$(PNR_DIR)/demod/reports/grid.rpt: $(PNR_DIR)/demod/12_final.odb flow/grid_check.tcl
	GRID_STAGE=12_final $(call pnr_stage,demod,grid_check)

# floorplan and scan targets
check-floorplan-lane: $(PNR_DIR)/demod_lane/9_detail_place.odb
	python3 flow/check_floorplan.py flow/settings/demod_lane.tcl $(PNR_DIR)/demod_lane/9_detail_place.def \
		$(PNR_DIR)/demod_lane/floorplan.json

check-floorplan-top: $(PNR_DIR)/demod/9_detail_place.odb
	python3 flow/check_floorplan.py flow/settings/demod.tcl $(PNR_DIR)/demod/9_detail_place.def \
		$(PNR_DIR)/demod/floorplan.json --lef $(LANE_DIR)/demod_lane.lef

$(PNR_DIR)/%/place.png: $(PNR_DIR)/%/9_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/$*/9_detail_place.def PICTURE_PNG=$@ \
		PICTURE_LEFS="$(if $(filter demod,$*),$(LANE_DIR)/demod_lane.lef)" PICTURE_RESOLUTION=0.2 \
		$(OPENROAD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; false; }

early-placed-lane: $(PNR_DIR)/demod_lane/9_detail_place.odb
	signoff run -j $(THREADS) signoff/demod_lane.toml --early $(PNR_DIR)/demod_lane/9_detail_place.def \
		> $(PNR_DIR)/demod_lane/early.log 2>&1 || { tail -30 $(PNR_DIR)/demod_lane/early.log; false; }
	tail -3 $(PNR_DIR)/demod_lane/early.log

# top, clock tree to GDS
TOP_PNR := $(PNR_DIR)/demod
TOP_SCRIPTS := flow/top_common.tcl $(PNR_SCRIPTS) flow/settings/demod.tcl
LANE_TIMING := $(foreach corner,ss ff,$(LANE_DIR)/demod_lane_$(corner).lib)
LANE_GDS ?= $(wildcard $(LANE_DIR)/demod_lane.gds)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts-top route-top final-top gds-top picture-route-top signoff-top
cts-top: $(TOP_PNR)/10_clock_tree.odb
route-top: $(TOP_PNR)/11_route.odb
final-top: $(TOP_PNR)/12_final.odb
gds-top: $(TOP_PNR)/demod.gds
picture-route-top: $(TOP_PNR)/route.png

$(TOP_PNR)/10_clock_tree.odb: $(TOP_PNR)/9_detail_place.odb flow/top_clock_tree.tcl $(TOP_SCRIPTS) $(LANE_TIMING)
	$(call pnr_stage,demod,top_clock_tree)

$(TOP_PNR)/11_route.odb: $(TOP_PNR)/10_clock_tree.odb flow/top_route.tcl $(TOP_SCRIPTS)
	$(call pnr_stage,demod,top_route)

$(TOP_PNR)/12_final.odb: $(TOP_PNR)/11_route.odb flow/top_final.tcl $(TOP_SCRIPTS)
	$(call pnr_stage,demod,top_final)

# The register files have no layout, and without the lane's GDS the lanes stay empty cells too. The design
# rule check takes such cells as black boxes.
$(TOP_PNR)/demod.gds: $(TOP_PNR)/12_final.odb flow/merge_gds.py $(LANE_GDS)
	python3 flow/merge_gds.py --def $(TOP_PNR)/12_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(word 1,$(LEFS)) $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(LANE_DIR)/demod_lane.lef --gds $(CELL_GDS) $(LANE_GDS) \
		--allow-empty fakeregfile $(if $(LANE_GDS),,demod_lane) --out $@ > $(TOP_PNR)/merge_gds.log 2>&1 \
		|| { tail -5 $(TOP_PNR)/merge_gds.log; false; }
	tail -1 $(TOP_PNR)/merge_gds.log

$(TOP_PNR)/route.png: $(TOP_PNR)/12_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PNR)/12_final.def PICTURE_PNG=$@ \
		PICTURE_LEFS="$(LANE_DIR)/demod_lane.lef" PICTURE_RESOLUTION=0.2 \
		$(OPENROAD) flow/picture.tcl > $(TOP_PNR)/route_picture.log 2>&1 || { tail -5 $(TOP_PNR)/route_picture.log; false; }

# Only one whole sign-off may run on the machine at a time.
signoff-top: $(TOP_PNR)/demod.gds check-lane-power
	mkdir -p $(BUILD)/signoff
	signoff run signoff/demod.toml $(SIGNOFF_FLAGS) -D lane=$(LANE_DIR) -j $(FLOW_THREADS) --out $(BUILD)/signoff/demod \
		> $(BUILD)/signoff/demod.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff/demod.log; exit $$status

# The top's IR drop counts each lane at the power typed into its configuration, which must cover the
# lane's own sign-off figure.
.PHONY: check-lane-power
check-lane-power:
	python3 checks/lane_power.py --config signoff/demod.toml --lane-report $(BUILD)/signoff/demod_lane/report.json

# model tests and generated cases
.PHONY: test-model cases-current
test-model:
	python3 -m pytest -q model/test_model.py

# 256-QAM blind starts from 36 carrier phases at 0, +50 and -50 kHz; fails on any start that misses lock
.PHONY: acquire-sweep
acquire-sweep:
	mkdir -p $(BUILD)
	cd model && python3 acquire_sweep.py --jobs $(THREADS) > ../$(BUILD)/acquire_sweep.txt; \
		status=$$?; grep -E '^(SUMMARY|RESULT)' ../$(BUILD)/acquire_sweep.txt; exit $$status

# The committed cases must equal a fresh run of their generators. The generators write into a copy of
# model/ and tests/, because the benches read the cases while CI runs this step beside them.
CASES_COPY := $(BUILD)/cases
cases-current:
	rm -rf $(CASES_COPY) && mkdir -p $(CASES_COPY)
	cp -r model tests $(CASES_COPY)/
	cd $(CASES_COPY) && python3 model/gen_cases.py > gen_cases.log
	cd $(CASES_COPY) && python3 model/gen_restart_all.py > gen_restart_all.log
	cd $(CASES_COPY) && python3 model/gen_clamp_restart.py > gen_clamp_restart.log
	diff -r tests/cases $(CASES_COPY)/tests/cases
	diff -r tests/extra $(CASES_COPY)/tests/extra
	git diff --exit-code --stat -- tests/cases tests/extra
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases tests/extra)"

# every run of the benches beside the locked one, which sign-off counts in coverage and mutants alone
EXTRA_BENCH_JOBS ?= $(THREADS)
.PHONY: extra-bench
extra-bench:
	python3 checks/extra_bench.py --config signoff/demod.toml --work $(BUILD)/extra_bench \
		--simulator '$(BENCH_SIM_RUN)' --jobs $(EXTRA_BENCH_JOBS)

# testbench, design rules, coverage, mutants and the lock through sign-off
.PHONY: bench-check
bench-check:
	signoff run -j $(THREADS) signoff/demod.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench \
		> $(BUILD)/bench-check.log 2>&1 || { tail -40 $(BUILD)/bench-check.log; false; }
	tail -5 $(BUILD)/bench-check.log

# continuous integration: every landing
# Each step starts as soon as the steps it needs have passed, and its output is printed whole when it
# ends. A step whose need failed is skipped and fails CI. The bench check is the longest step and takes
# 10 of the 15 cores. The early runs take 3, which splits their 9 (top) and 6 (lane) timing sessions
# into even rounds. Synthesis and layout take FLOW_THREADS in any case.
CI_STEPS := test-model acquire-sweep cases-current bench-check extra-bench synth-lane synth-top early-top \
	place-lane equiv-placed-lane check-floorplan-lane early-placed-lane
CI_NEEDS := early-top:synth-top place-lane:synth-lane equiv-placed-lane:place-lane \
	check-floorplan-lane:place-lane early-placed-lane:place-lane
CI_THREADS := bench-check:10 extra-bench:4 acquire-sweep:3 early-top:3 equiv-placed-lane:2 early-placed-lane:3
.PHONY: ci
ci:
	@python3 .ci/steps.py --logs $(BUILD)/ci --make "$(MAKE)" --needs "$(CI_NEEDS)" --threads "$(CI_THREADS)" \
		$(CI_STEPS)

# project checks on the final netlists and layouts
# Each check reads the sign-off output of both levels (layout/final.v, final.def, parasitics/,
# report.json, power/). checks-placed makes a stand-in from the placed databases, for use with
# CHECKS_FROM=$(BUILD)/checks/placed until the routed levels exist.
CHECKS := $(BUILD)/checks
CHECKS_FROM ?= $(BUILD)/signoff
CHECK_LANE = $(CHECKS_FROM)/demod_lane
CHECK_TOP = $(CHECKS_FROM)/demod
CHECK_UPF ?= power/demod.upf
CHECK_STEPS := check-scan-shift check-four-state check-lane1-unknown check-upf check-flat-timing check-clock-balance \
	check-lane-clock check-targets report-clamp-paths report-worst-paths report-hold-buffers report-spares

.PHONY: checks checks-placed $(CHECK_STEPS) check-four-state-single-write

# The lane's hold buffers by the end points they serve and the gates that clock them, and the write clocks
# against their window as the tree stage of the same layout timed them. HOLD_BUFFERS_DEF can name the
# routed DEF before sign-off has run.
HOLD_BUFFERS_DEF ?= $(CHECK_LANE)/layout/final.def
report-hold-buffers:
	mkdir -p $(CHECKS)
	python3 checks/hold_buffers.py $(HOLD_BUFFERS_DEF) --tree-report $(LANE_PNR)/reports/cts.rpt \
		> $(CHECKS)/hold_buffers.txt; status=$$?; cat $(CHECKS)/hold_buffers.txt; exit $$status

# spare islands of both levels from their placed databases: count, mix, reach and share of the core
# CHECK_ECO_DEF names a lane DEF after an ECO whose islands are checked as well.
CHECK_ECO_DEF ?=
report-spares:
	mkdir -p $(CHECKS)
	{ python3 checks/spares.py flow/settings/demod_lane.tcl $(PNR_DIR)/demod_lane/9_detail_place.def; lane=$$?; \
	  python3 checks/spares.py flow/settings/demod.tcl $(PNR_DIR)/demod/9_detail_place.def \
		--floorplan $(PNR_DIR)/demod/floorplan.tcl; top=$$?; \
	  eco=0; if [ -n "$(CHECK_ECO_DEF)" ]; then echo "released lane after its ECO ($(CHECK_ECO_DEF))"; \
		python3 checks/spares.py flow/settings/demod_lane.tcl $(CHECK_ECO_DEF) || eco=1; fi; } > $(CHECKS)/spares.txt; \
		status=$$((lane || top || eco)); cat $(CHECKS)/spares.txt; exit $$status

# the lane's clock insertion against the range that the top is balanced to
check-lane-clock:
	python3 checks/lane_clock.py --lane $(CHECK_LANE) --work $(CHECKS)/lane_clock --timer '$(TIMER)'

CHECK_LANE_CHAINS ?= $(LANE_PNR)/reports/scan_chains.rpt

check-scan-shift:
	python3 checks/scan_shift.py --lane $(CHECK_LANE)/layout/final.v --top $(CHECK_TOP)/layout/final.v \
		--lane-report $(CHECK_LANE_CHAINS) \
		--top-report $(PNR_DIR)/demod/reports/scan_chains.rpt \
		--work $(CHECKS)/scan_shift --simulator '$(SIM_RUN)'

check-four-state:
	python3 checks/four_state.py --lane $(CHECK_LANE)/layout/final.v --top $(CHECK_TOP)/layout/final.v \
		--case tests/cases/bursts --work $(CHECKS)/four_state --simulator '$(SIM_RUN)'

# lane 1 powered up by the case's single LANE_CTRL write, which the hub's reset hold must cover
check-four-state-single-write:
	python3 checks/four_state.py --lane $(CHECK_LANE)/layout/final.v --top $(CHECK_TOP)/layout/final.v \
		--case tests/cases/bursts --single-write --work $(CHECKS)/four_state_single_write --simulator '$(SIM_RUN)'

check-lane1-unknown:
	python3 checks/lane1_unknown.py --lane $(CHECK_LANE)/layout/final.v --top $(CHECK_TOP)/layout/final.v \
		--case tests/cases/single --work $(CHECKS)/lane1_unknown --simulator '$(SIM_RUN)'

check-upf:
	python3 checks/upf.py --upf $(CHECK_UPF) --lane $(CHECK_LANE) --top $(CHECK_TOP)

check-flat-timing:
	python3 checks/flat_timing.py --lane $(CHECK_LANE) --top $(CHECK_TOP) --work $(CHECKS)/flat_timing \
		--timer '$(TIMER)' --setup-goal 20

# The lanes' flops must be clocked within 15 ps of the hub's on average, at SS and at FF.
check-clock-balance:
	python3 checks/clock_balance.py --lane $(CHECK_LANE) --top $(CHECK_TOP) --work $(CHECKS)/clock_balance \
		--timer '$(TIMER)' --limit 15

# The clock arrivals at the port registers come from the flat timing run.
check-targets:
	python3 checks/targets.py --lane $(CHECK_LANE) --top $(CHECK_TOP) --arrivals $(CHECKS)/flat_timing/arrivals.tsv

# every check runs, and the target fails if one did
checks:
	@failed=""; for check in $(CHECK_STEPS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks: all passed"

checks-placed:
	mkdir -p $(CHECKS)/placed
	CHECK_DB=$(PNR_DIR)/demod_lane/9_detail_place.odb CHECK_OUT=$(CHECKS)/placed/demod_lane CHECK_BLOCK_LIBS= \
		$(PNR) checks/placed_views.tcl > $(CHECKS)/placed/demod_lane.log 2>&1 || { tail -5 $(CHECKS)/placed/demod_lane.log; false; }
	CHECK_DB=$(PNR_DIR)/demod/9_detail_place.odb CHECK_OUT=$(CHECKS)/placed/demod \
		CHECK_BLOCK_LIBS=$(LANE_DIR)/demod_lane_ss.lib \
		$(PNR) checks/placed_views.tcl > $(CHECKS)/placed/demod.log 2>&1 || { tail -5 $(CHECKS)/placed/demod.log; false; }

# Release 1.5's final layouts, the [frozen] starts of both levels, are built by that release's own make from
# its commit and held to their recorded hashes: release 1.4's layouts from its sources, then the lane's ECO.
# Its steps run one make each, as its own sign-off ran them, because the top's synthesis looks for the lane's
# views when make starts.
START15_COMMIT := 5d3ad4a
START15 := $(BUILD)/start15
START15_RECORD := flow/starts/release_15.sha256

.PHONY: start15
start15: $(START15)/checked

$(START15)/checked: $(START15_RECORD)
	rm -rf $(START15)/src && mkdir -p $(START15)/src $(START15)/build && rm -f $(START15)/build.log
	git archive $(START15_COMMIT) | tar -x -C $(START15)/src
	for step in gds-lane views-lane gds-top base14 release-lane; do \
		$(MAKE) --no-print-directory -C $(START15)/src BUILD=$(abspath $(START15)/build) $$step \
			>> $(START15)/build.log 2>&1 || { tail -20 $(START15)/build.log; exit 1; }; \
	done
	cd $(START15)/build && sha256sum --check $(abspath $(START15_RECORD))
	cp $(START15_RECORD) $@

# sign-off of the release: both levels laid out from the sources, the sign-off command on the lane and on the
# top, and the project checks on that slice, with release 1.5's layouts built first as the starts of the
# [frozen] tables. Every step runs, and any failure fails the target.
SIGNOFF_STEPS := start15 gds-lane views-lane gds-top signoff-lane signoff-top checks

.PHONY: signoff
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"

# equivalence of the placed and stitched lane's netlist with the RTL
$(PNR_DIR)/demod_lane/8_scan_stitch.v: $(PNR_DIR)/demod_lane/8_scan_stitch.odb flow/write_netlist.tcl
	STAGE=8_scan_stitch $(call pnr_stage,demod_lane,write_netlist)

.PHONY: equiv-placed-lane
equiv-placed-lane: $(EQUIV)/demod_lane_placed/passed

$(EQUIV)/demod_lane_placed/inputs.sha: $(PNR_DIR)/demod_lane/8_scan_stitch.v FORCE
	$(call stamp,$(PNR_DIR)/demod_lane/8_scan_stitch.v $(LANE_SYNTH_RTL) tools/equiv.sh,$(EQUIV_VERSION))

$(EQUIV)/demod_lane_placed/passed: $(EQUIV)/demod_lane_placed/inputs.sha
	REMOVE_PORTS=scan_out $(call equivalence,$(@D)/work,demod_lane,$(PNR_DIR)/demod_lane/8_scan_stitch.v,$(SYNTH)/demod_lane/stages,$(LANE_SYNTH_RTL),core_clk)
	cp $(@D)/work/run.log $@

# hand-off views of demod
include flow/handoff.mk
