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
	diff -r tests/cases $(CASES_COPY)/tests/cases
	diff -r tests/extra $(CASES_COPY)/tests/extra
	git diff --exit-code --stat -- tests/cases tests/extra
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases tests/extra)"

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
CI_STEPS := test-model acquire-sweep cases-current bench-check synth-lane synth-top early-top \
	place-lane equiv-placed-lane check-floorplan-lane early-placed-lane ci-eco-patches
CI_NEEDS := early-top:synth-top place-lane:synth-lane equiv-placed-lane:place-lane \
	check-floorplan-lane:place-lane early-placed-lane:place-lane
CI_THREADS := bench-check:10 acquire-sweep:3 early-top:3 equiv-placed-lane:2 early-placed-lane:3
# The committed ECO patches against the tree's own sources, the lost-lock cases regenerated from the
# patched model and the patched model's tests. The sources' equality with release 1.4 is checked against
# the tag v1.4 by a plain make eco-patch-check, since a clone need not hold tags.
.PHONY: ci-eco-patches
ci-eco-patches:
	$(MAKE) eco-patch-check eco-test-model ECO_RTL_PATCH=eco/lost_lock/rtl.patch ECO_PATCH_BASE=HEAD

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
# The released lane's islands after its ECO, from its final DEF; CHECK_ECO_DEF= leaves them out where no ECO
# is signed off.
CHECK_ECO_DEF ?= $(RELEASE_LANE)/14_eco.def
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

# the chains of the released lane, which its ECO stage rewrote where it added flops
CHECK_LANE_CHAINS ?= $(firstword $(wildcard $(RELEASE_LANE)/reports/scan_chains.rpt) $(LANE_PNR)/reports/scan_chains.rpt)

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

# Release 1.3's final layouts, the [frozen] starts of release 1.4's configurations, are built by that
# release's own make from its commit and held to their recorded hashes. Its steps run one make each, as its
# own sign-off ran them, because the top's synthesis looks for the lane's views when make starts.
START13_COMMIT := 1f42562
START13 := $(BUILD)/start13
START13_RECORD := flow/starts/release_13.sha256

.PHONY: start13
start13: $(START13)/checked

$(START13)/checked: $(START13_RECORD)
	rm -rf $(START13)/src && mkdir -p $(START13)/src $(START13)/build && rm -f $(START13)/build.log
	git archive $(START13_COMMIT) | tar -x -C $(START13)/src
	for step in gds-lane views-lane final-top; do \
		$(MAKE) --no-print-directory -C $(START13)/src BUILD=$(abspath $(START13)/build) $$step \
			>> $(START13)/build.log 2>&1 || { tail -20 $(START13)/build.log; exit 1; }; \
	done
	cd $(START13)/build && sha256sum --check $(abspath $(START13_RECORD))
	cp $(START13_RECORD) $@

# Release 1.5 is release 1.4's layouts with the lost-lock fix in the metal and via masks. The base is built
# from the unchanged sources by the rules above and held to release 1.4's hashes before the fix is laid in.
RELEASE14_RECORD := flow/starts/release_14.sha256
RELEASE_ECO := eco/lost_lock
# The fix does not fit the spare cells: within 40 um the map step stops short of flops, NAND2, NOR2 and
# inverters, and at 60 um the spares' wires miss setup at SS by 443 ps and more (runs/eco_lost_lock.rst). It
# therefore goes through the ECO stage on every layer, with the abstract held to release 1.4's. Its changed
# ends come from one round of the comparison with the base netlist and the random signatures, because the
# proof that the rest is equal had no answer after 33 minutes; the ECO netlist's proof against the patched RTL
# and sign-off's equiv check stand behind them.
RELEASE_ECO_FLAGS = LEVEL=lane ECO_RTL_PATCH=$(RELEASE_ECO)/rtl.patch ECO_ENDS=signatures
RELEASE_ECO_DIR := $(BUILD)/eco/$(notdir $(RELEASE_ECO))
RELEASE_LANE := $(RELEASE_ECO_DIR)/pnr/demod_lane
RELEASE_TOP := $(RELEASE_ECO_DIR)/top
RELEASE_TOP_CONFIG := $(RELEASE_TOP)/signoff/demod_eco_$(notdir $(RELEASE_ECO)).toml

.PHONY: base14 release-lane release-top signoff-release-lane signoff-release-top

# The held DEF files are kept apart as the starts of the ECO's [frozen] tables.
START14 := $(BUILD)/start14

base14:
	cd $(BUILD) && sha256sum --check $(abspath $(RELEASE14_RECORD))
	rm -rf $(START14) && mkdir -p $(START14)/pnr/demod_lane $(START14)/pnr/demod
	cp $(BUILD)/pnr/demod_lane/13_final.def $(START14)/pnr/demod_lane/
	cp $(BUILD)/pnr/demod/12_final.def $(START14)/pnr/demod/
	cd $(START14) && sha256sum --check $(abspath $(RELEASE14_RECORD))

# the fix through the metal-only stage on the release lane
release-lane:
	$(MAKE) --no-print-directory eco-lane-config $(RELEASE_ECO_FLAGS)

# the top is unchanged but for the lanes: its GDS takes the patched lane's, and its configuration the
# patched sources, the patched lane's views and a [frozen] table against release 1.4's top
$(RELEASE_TOP)/demod.gds: $(TOP_PNR)/12_final.odb $(RELEASE_LANE)/demod_lane.gds $(RELEASE_LANE)/demod_lane.lef flow/merge_gds.py
	mkdir -p $(@D)
	python3 flow/merge_gds.py --def $(TOP_PNR)/12_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(word 1,$(LEFS)) $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(RELEASE_LANE)/demod_lane.lef --gds $(CELL_GDS) $(RELEASE_LANE)/demod_lane.gds \
		--allow-empty fakeregfile --out $@ > $(RELEASE_TOP)/merge_gds.log 2>&1 \
		|| { tail -5 $(RELEASE_TOP)/merge_gds.log; false; }
	tail -1 $(RELEASE_TOP)/merge_gds.log

$(RELEASE_TOP_CONFIG): $(RELEASE_TOP)/demod.gds $(START14)/pnr/demod/12_final.def signoff/demod.toml flow/eco_signoff.py \
		$(RELEASE_ECO)/bench.json
	python3 flow/eco_signoff.py --config signoff/demod.toml --design design.json --source $(RELEASE_ECO_DIR)/src \
		--name $(basename $(notdir $@)) --synth $(SYNTH)/demod/demod.v --def $(TOP_PNR)/12_final.def \
		--gds $(RELEASE_TOP)/demod.gds --start $(START14)/pnr/demod/12_final.def --layers V7 M8 V8 M9 \
		--vars lane=$(RELEASE_LANE) --unchanged --patched-model --runs $(RELEASE_ECO)/bench.json --out $(@D)
	signoff validate $@

release-top: $(RELEASE_TOP_CONFIG)

# The released levels sign off into build/signoff under the levels' own names, where the top's levels check
# and the project's checks find them. Only one whole sign-off may run on the machine at a time.
signoff-release-lane:
	mkdir -p $(BUILD)/signoff
	signoff run $(RELEASE_LANE)/signoff/demod_lane_eco_$(notdir $(RELEASE_ECO)).toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) \
		--out $(BUILD)/signoff/demod_lane > $(BUILD)/signoff/demod_lane.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff/demod_lane.log; exit $$status

signoff-release-top: check-lane-power
	mkdir -p $(BUILD)/signoff
	signoff run $(RELEASE_TOP_CONFIG) $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(BUILD)/signoff/demod \
		> $(BUILD)/signoff/demod.log 2>&1; \
		status=$$?; tail -40 $(BUILD)/signoff/demod.log; exit $$status

# the patched lane with only the rerouted nets' wires and the used spares boxed
.PHONY: picture-release-lane
picture-release-lane: $(RELEASE_LANE)/eco.png

$(RELEASE_LANE)/eco.png: $(RELEASE_LANE)/14_eco.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RELEASE_LANE)/14_eco.def PICTURE_PNG=$@ PICTURE_LEFS= PICTURE_RESOLUTION=0.1 \
		PICTURE_PATCH=$(RELEASE_LANE)/patch.tcl $(OPENROAD) flow/picture.tcl > $(RELEASE_LANE)/eco_picture.log 2>&1 \
		|| { tail -5 $(RELEASE_LANE)/eco_picture.log; false; }
	grep '^picture:' $(RELEASE_LANE)/eco_picture.log

# sign-off of the release: the base layouts of both levels from the unchanged sources, held to release 1.4's
# hashes, the fix laid into the lane's metal, the sign-off command on the patched lane and on the top with
# both patched lanes, and the project checks on that slice. Every step runs, and any failure fails the
# target.
SIGNOFF_STEPS := gds-lane views-lane gds-top base14 release-lane signoff-release-lane release-top signoff-release-top checks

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

# hand-off views of demod: the released top, with the patched lane's views and GDS in both places
HANDOFF_LANE ?= $(RELEASE_LANE)
HANDOFF_TOP_GDS ?= $(RELEASE_TOP)/demod.gds
include flow/handoff.mk

# ECO on the routed layouts
# A functional change is a patch on rtl/ with the patch that its benches need (tb/ and the extra benches in
# tests/), both applied to copies under $(ECO)/src, so that rtl/ and tb/ stay as they are. A change of
# behaviour adds a patch on model/, and the copy's cases are generated again from the patched model. The
# layouts built from rtl/ by the rules above are the start. eco/ holds the patches. LEVEL=top takes the
# change to the top, with the lanes as they are.
LEVEL ?= lane
ECO_LEVEL := $(if $(filter top,$(LEVEL)),demod,demod_lane)
ECO_RTL_PATCH ?= eco/status_format/rtl.patch
ECO_BENCH_PATCH ?= $(wildcard $(dir $(ECO_RTL_PATCH))bench.patch)
ECO_MODEL_PATCH ?= $(wildcard $(dir $(ECO_RTL_PATCH))model.patch)
ECO_NAME ?= $(notdir $(patsubst %/,%,$(dir $(ECO_RTL_PATCH))))
ECO ?= $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth/$(ECO_LEVEL)
ECO_EQUIV := $(ECO)/equiv/$(ECO_LEVEL)
ECO_DIFF := $(ECO)/diff/$(ECO_LEVEL)
ECO_PNR := $(ECO)/pnr/demod_lane
# Changed ends come from the equivalence checker's comparison (proof), or, where it gives no answer in
# EQUIV_WALL, from one round of it and the random signatures (signatures), which the ECO netlist's proof and
# sign-off's equiv check then back.
ECO_ENDS ?= proof
ECO_DIFF_POINTS = $(ECO_DIFF)/$(if $(filter proof,$(ECO_ENDS)),points.txt,found.txt)

# over this share of the lane's cells the patch stops, and the change goes back to a new layout
ECO_MAX_SHARE ?= 3.0
# new cells fill at most this share of the rows around their place
ECO_DENSITY ?= 0.6
# Nets whose wires the ECO takes off before routing: touched (their pins changed), or all signal nets,
# clocks aside. Touched nets route clean at this density; where they do not, the layout script takes
# off all signal wires and routes again.
ECO_REROUTE ?= touched

# level files after the patch: new files join and deleted ones leave the list
eco_patch_files = $(shell test -f $(ECO_RTL_PATCH) && awk '/^--- /{old = $$2} \
	/^\+\+\+ /{if (old == "/dev/null") print "+" substr($$2, 3); else if ($$2 == "/dev/null") print "-" substr(old, 3)}' \
	$(ECO_RTL_PATCH))
eco_files_in = $(sort $(filter-out $(patsubst -%,%,$(filter -%,$(eco_patch_files))),\
	$(wildcard $(1)/*.sv) $(filter $(1)/%.sv,$(patsubst +%,%,$(filter +%,$(eco_patch_files))))))
ECO_LANE_FILES = $(call ordered,$(call eco_files_in,rtl/lane) $(call eco_files_in,rtl/common))
ECO_LEVEL_FILES = $(ECO_LANE_FILES) $(if $(filter demod,$(ECO_LEVEL)),$(call eco_files_in,rtl/top))
ECO_SOURCE_INPUTS = $(sort $(shell find rtl tb tests/cases tests/extra -type f) $(wildcard tests/*.sv model/*.py)) \
	$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_MODEL_PATCH)

.PHONY: eco-sources eco-start eco-lane eco-gds
eco-sources: $(ECO_SRC)/patched.txt
eco-start: $(ECO)/start.sha
eco-lane: $(ECO_PNR)/14_eco.odb eco-views eco-gds
eco-gds: $(ECO_PNR)/demod_lane.gds

# sources: rtl/, tb/, the extra benches of tests/, the model and the bench data copied and patched
$(ECO_SRC)/inputs.sha: FORCE
	@test -f $(ECO_RTL_PATCH) || { echo "eco: no RTL patch at $(ECO_RTL_PATCH)"; exit 1; }
	$(call stamp,$(ECO_SOURCE_INPUTS),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_MODEL_PATCH))

# The generators write next to the model they run, so the copy's cases come from the patched model.
$(ECO_SRC)/patched.txt: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	cp -r rtl tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/model
	cp tests/*.sv $(ECO_SRC)/tests/
	cp -r tests/cases tests/extra $(ECO_SRC)/tests/
	cp model/*.py $(ECO_SRC)/model/
	patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) -i $(abspath $(ECO_RTL_PATCH)) > $@.log
	$(if $(ECO_BENCH_PATCH),patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) \
		-i $(abspath $(ECO_BENCH_PATCH)) >> $@.log)
	$(if $(ECO_MODEL_PATCH),patch -p1 --batch --forward --no-backup-if-mismatch -r - -d $(ECO_SRC) \
		-i $(abspath $(ECO_MODEL_PATCH)) >> $@.log)
	cat $@.log
	$(if $(ECO_MODEL_PATCH),cd $(ECO_SRC) && python3 model/gen_cases.py > $(abspath $(ECO))/gen_cases.log \
		&& python3 model/gen_restart_all.py > $(abspath $(ECO))/gen_restart_all.log \
		&& grep -h "^cases with a lost lock" $(abspath $(ECO))/gen_cases.log $(abspath $(ECO))/gen_restart_all.log)
	cd $(ECO_SRC) && find rtl tb tests model -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > $(abspath $@)

# the model tests on the patched model
.PHONY: eco-test-model
eco-test-model: $(ECO_SRC)/patched.txt
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Every committed patch applies without fuzz to release 1.4's files, which rtl/, tb/, tests/ and model/ still
# are. The cases generated again from the patched model equal the copy's, and the cases that change against
# the release are exactly those whose model trace holds a lost lock.
ECO_PATCH_BASE ?= v1.4
.PHONY: eco-patch-check
eco-patch-check: $(ECO_SRC)/patched.txt
	python3 checks/eco_patches.py apply --base $(ECO_PATCH_BASE) --work $(ECO)/check $(wildcard eco/*/*.patch)
	$(if $(ECO_MODEL_PATCH),python3 checks/eco_patches.py cases --model model --model-patch $(ECO_MODEL_PATCH) \
		--released tests --patched $(ECO_SRC)/tests --work $(ECO)/check)

# the start: the routed lane of rtl/ and the hashes of the files the patch is laid into
$(ECO)/start.sha: $(LANE_PNR)/13_final.odb FORCE
	$(call stamp,$(LANE_PNR)/13_final.def $(LANE_PNR)/13_final.odb $(SYNTH)/demod_lane/demod_lane.v)

# patch: changed, new and removed registers and their cones, against the routed database
$(ECO_PNR)/patch.tcl: $(ECO)/start.sha $(SYNTH)/demod_lane/demod_lane.v $(ECO_SYNTH)/demod_lane.v \
		$(ECO_EQUIV)/passed $(ECO_DIFF_POINTS) flow/eco_patch.py flow/eco_cut.py flow/settings.py \
		flow/settings/demod_lane.tcl
	mkdir -p $(@D)
	python3 flow/eco_patch.py --diff $(ECO_DIFF_POINTS) --old $(SYNTH)/demod_lane/demod_lane.v --new $(ECO_SYNTH)/demod_lane.v \
		--old-registers $(SYNTH)/demod_lane/registers.tsv --new-registers $(ECO_SYNTH)/registers.tsv \
		--def $(LANE_PNR)/13_final.def --lef $(LEFS) --settings flow/settings/demod_lane.tcl \
		--max-share $(ECO_MAX_SHARE) --density $(ECO_DENSITY) --out $(@D) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; false; }
	tail -12 $(@D)/patch.log

# The register files have no layout and stay empty cells.
$(ECO_PNR)/demod_lane.gds: $(ECO_PNR)/14_eco.odb flow/merge_gds.py
	python3 flow/merge_gds.py --def $(ECO_PNR)/14_eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(LEFS) --gds $(CELL_GDS) --allow-empty fakeregfile --out $@ > $(ECO_PNR)/merge_gds.log 2>&1 \
		|| { tail -5 $(ECO_PNR)/merge_gds.log; false; }
	tail -1 $(ECO_PNR)/merge_gds.log

# metal-only ECO on the spared layouts
# The patched level's logic is laid onto the spare cells of the base layout and routed on the level's own
# signal layers. Cells, places and fill stay as they are, which the generated sign-off configuration holds
# with its frozen base_layers table. ECO_BASE points at the base layout's folder, ECO_LANE_DIR at the lanes
# that a top change keeps.
ECO_METAL := $(ECO)/metal/$(ECO_LEVEL)
ECO_BASE ?= $(PNR_DIR)/$(ECO_LEVEL)
ECO_LANE_DIR ?= $(LANE_DIR)
ECO_BASE_STAGE := $(if $(filter demod,$(ECO_LEVEL)),12_final,13_final)
# the lane's abstract leaves M6 and M7 to the top's bus and straps over it
ECO_LAYERS := $(if $(filter demod,$(ECO_LEVEL)),M2-M7,M2-M5)
ECO_FROZEN_LAYERS := $(if $(filter demod,$(ECO_LEVEL)),V7 M8 V8 M9,V5 M6 V6 M7 V7 M8 V8 M9)
# A spare serves a gate only within this distance (um, Manhattan) of the point that its loads and inputs
# balance. The islands stand about 20 um apart, so each gate has four or more islands to choose from.
ECO_REACH ?= 40
# The same for spare flops, one an island. A point has six islands within 40 um at the median, so a change
# with eight new registers near one point needs about 60.
ECO_FLOP_REACH ?= $(ECO_REACH)
# rounds of hold repair with spare buffers (0: the stage stops on any hold miss), and the farthest spare
# buffer or inverter from the failing pin (um, Manhattan)
ECO_HOLD_ROUNDS ?= 3
ECO_HOLD_REACH ?= $(ECO_REACH)
ECO_SIGNOFF_JOBS ?= 4
ECO_CONFIG_NAME := $(ECO_LEVEL)_eco_$(ECO_NAME)
ECO_CONFIG := $(ECO)/signoff/$(ECO_CONFIG_NAME).toml
# the change's own bench runs, which the sign-off configuration adds beside the bench's
ECO_BENCH_RUNS ?= $(wildcard $(dir $(ECO_RTL_PATCH))bench.json)
ECO_FUNCTION_LIBS := $(foreach lib,$(SS_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib))) $(MACRO_LIBS)
ECO_METAL_LEFS = $(LEFS) $(if $(filter demod,$(ECO_LEVEL)),$(ECO_LANE_DIR)/demod_lane.lef)
ECO_METAL_NETLISTS = --new $(ECO_SYNTH)/$(ECO_LEVEL).v --base-registers $(SYNTH)/$(ECO_LEVEL)/registers.tsv \
	--new-registers $(ECO_SYNTH)/registers.tsv --def $(ECO_BASE)/$(ECO_BASE_STAGE).def --lef $(ECO_METAL_LEFS) \
	--liberty $(ECO_FUNCTION_LIBS)

.PHONY: eco-metal eco-metal-signoff
eco-metal: $(ECO_CONFIG) $(ECO_METAL)/reports/spares_left.rpt
	cat $(ECO_METAL)/reports/eco_route.rpt
	cat $(ECO_METAL)/reports/eco_hold.rpt
	cat $(ECO_METAL)/reports/spares_left.rpt

# Only one whole sign-off may run on the machine at a time. SIGNOFF_FLAGS=--record writes the new
# configuration's figures into runs/signoff.csv.
eco-metal-signoff: $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(ECO_SIGNOFF_JOBS) --out $(ECO)/signoff/run > $(ECO)/signoff/run.log 2>&1; \
		status=$$?; tail -40 $(ECO)/signoff/run.log; exit $$status

# the base layout and netlist, by content; the base is built elsewhere and never remade here
$(ECO_METAL)/base.sha: FORCE
	@test -f $(ECO_BASE)/reports/spares.rpt || { echo "eco: $(ECO_BASE) is no spared layout (no reports/spares.rpt)"; exit 1; }
	$(call stamp,$(ECO_BASE)/$(ECO_BASE_STAGE).def $(ECO_BASE)/$(ECO_BASE_STAGE).odb $(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v \
		$(SYNTH)/$(ECO_LEVEL)/registers.tsv)

$(ECO_METAL)/spares.lib: flow/eco_metal.py
	mkdir -p $(@D)
	python3 flow/eco_metal.py liberty --liberty $(ECO_FUNCTION_LIBS) --out $@

# kept nets and the logic left between them and the changed ends
$(ECO_METAL)/residual.v: $(ECO_METAL)/base.sha $(ECO_EQUIV)/passed $(if $(filter proof,$(ECO_ENDS)),$(ECO_DIFF)/points.txt) \
		flow/eco_metal.py flow/eco_cut.py flow/eco_patch.py
	python3 flow/eco_metal.py residual $(ECO_METAL_NETLISTS) $(if $(filter proof,$(ECO_ENDS)),--diff $(ECO_DIFF)/points.txt) \
		--inserted scan_out --out $(@D) > $(@D)/residual.log 2>&1 || { tail -20 $(@D)/residual.log; false; }
	cat $(@D)/residual.log

# reach and hold repair settings, by content
$(ECO_METAL)/settings.sha: FORCE
	$(call stamp,flow/eco_metal.py flow/eco_metal.tcl,$(ECO_REACH) $(ECO_FLOP_REACH) $(ECO_HOLD_ROUNDS) $(ECO_HOLD_REACH))

# the mapped logic onto free spares, checked end by end against the patched netlist
$(ECO_METAL)/patch.tcl: $(ECO_METAL)/mapped.v $(ECO_METAL)/settings.sha
	python3 flow/eco_metal.py map $(ECO_METAL_NETLISTS) --residual $(@D) --mapped $< --reach $(ECO_REACH) \
		--flop-reach $(ECO_FLOP_REACH) \
		--tag $(ECO_NAME) --inserted scan_out --out $(@D) > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; false; }
	cat $(@D)/map.log

# netlist of the change for sign-off: the base netlist, with the patched netlist's cones at the ends that the
# layout rewired and its new registers
# The patched synthesis builds some operators another way than the base run did, even with the base run's
# choices, once the change reads a new signal (10 of 202 in the lane for lane_ran). Sign-off's equiv check cannot
# pair those with the base multipliers that stay in the layout, so its netlist keeps the base's own logic
# wherever the change does not reach.
ECO_NETLIST := $(ECO)/netlist/$(ECO_LEVEL)

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)/$(ECO_LEVEL).v

$(ECO_NETLIST)/splice.sha: $(ECO_METAL)/residual.v FORCE
	$(call stamp,$(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v $(SYNTH)/$(ECO_LEVEL)/registers.tsv $(ECO_SYNTH)/$(ECO_LEVEL).v \
		$(ECO_SYNTH)/registers.tsv $(ECO_METAL)/residual.json flow/eco_netlist.py flow/eco_cut.py flow/eco_patch.py)

$(ECO_NETLIST)/$(ECO_LEVEL).v: $(ECO_NETLIST)/splice.sha
	python3 flow/eco_netlist.py --base $(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v --new $(ECO_SYNTH)/$(ECO_LEVEL).v \
		--base-registers $(SYNTH)/$(ECO_LEVEL)/registers.tsv --new-registers $(ECO_SYNTH)/registers.tsv \
		--residual $(ECO_METAL)/residual.json --lef $(ECO_METAL_LEFS) --top $(ECO_LEVEL) --out $(@D) \
		> $(@D)/splice.log 2>&1 || { tail -20 $(@D)/splice.log; false; }
	cat $(@D)/splice.log

# spares used by the patch and by hold repair, and those left, by kind
$(ECO_METAL)/reports/spares_left.rpt: $(ECO_METAL)/14_eco.odb flow/eco_metal.py
	python3 flow/eco_metal.py left --base-report $(ECO_BASE)/reports/spares.rpt --map-report $(ECO_METAL)/reports/spares.rpt \
		--hold-spares $(ECO_METAL)/reports/eco_hold_spares.txt --out $@

# The register files have no layout and stay empty cells, as do the lanes where no GDS is given.
$(ECO_METAL)/$(ECO_LEVEL).gds: $(ECO_METAL)/14_eco.odb flow/merge_gds.py
	python3 flow/merge_gds.py --def $(ECO_METAL)/14_eco.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(ECO_METAL_LEFS) --gds $(CELL_GDS) $(if $(filter demod,$(ECO_LEVEL)),$(ECO_LANE_DIR)/demod_lane.gds) \
		--allow-empty fakeregfile --out $@ > $(ECO_METAL)/merge_gds.log 2>&1 || { tail -5 $(ECO_METAL)/merge_gds.log; false; }
	tail -1 $(ECO_METAL)/merge_gds.log

# sign-off configuration of the change: the level's own, on the patched sources and layout
$(ECO_CONFIG): $(ECO_METAL)/$(ECO_LEVEL).gds $(if $(filter demod_lane,$(ECO_LEVEL)),$(ECO_METAL)/demod_lane.lef) \
		$(ECO_NETLIST)/proved signoff/$(ECO_LEVEL).toml flow/eco_signoff.py $(ECO_BENCH_RUNS)
	python3 flow/eco_signoff.py --config signoff/$(ECO_LEVEL).toml $(if $(ECO_BENCH_RUNS),--runs $(ECO_BENCH_RUNS)) \
		--design $(if $(filter demod,$(ECO_LEVEL)),design.json,designs/demod_lane.json) --source $(ECO_SRC) \
		--name $(ECO_CONFIG_NAME) --synth $(ECO_NETLIST)/$(ECO_LEVEL).v --def $(ECO_METAL)/14_eco.def \
		--gds $(ECO_METAL)/$(ECO_LEVEL).gds --start $(ECO_BASE)/$(ECO_BASE_STAGE).def --layers $(ECO_FROZEN_LAYERS) \
		$(if $(filter demod,$(ECO_LEVEL)),--vars lane=$(ECO_LANE_DIR)) $(if $(ECO_MODEL_PATCH),--patched-model) --out $(@D)
	signoff validate $@

include tools/eco.mk

# sign-off configuration of a change on every layer: the lane's own on the patched sources, with the ECO
# netlist as files.synth and the abstract held to the base lane's
ECO_LANE_CONFIG := $(ECO_PNR)/signoff/demod_lane_eco_$(ECO_NAME).toml

.PHONY: eco-lane-config
eco-lane-config: $(ECO_LANE_CONFIG)

$(ECO_LANE_CONFIG): $(ECO_PNR)/demod_lane.gds $(ECO_VIEWS) $(ECO_NETLIST)/proved \
		signoff/demod_lane.toml flow/eco_signoff.py $(ECO_BENCH_RUNS)
	python3 flow/eco_signoff.py --config signoff/demod_lane.toml $(if $(ECO_BENCH_RUNS),--runs $(ECO_BENCH_RUNS)) \
		--design designs/demod_lane.json --source $(ECO_SRC) --name $(basename $(notdir $@)) \
		--synth $(ECO_NETLIST)/demod_lane.v --def $(ECO_PNR)/14_eco.def --gds $(ECO_PNR)/demod_lane.gds \
		--start $(LANE_PNR)/13_final.def --all-layers $(if $(ECO_MODEL_PATCH),--patched-model) --out $(@D)
	signoff validate $@
