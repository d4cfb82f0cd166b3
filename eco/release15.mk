# Release 1.5's ECO rules, which its Makefile (commit 5d3ad4a, tag v1.5) includes after its own rules.
# Later releases lay both levels out again and do not include this file.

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
