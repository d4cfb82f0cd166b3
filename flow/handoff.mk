# hand-off of demod to the SoC, from the signed-off databases of both levels
# HANDOFF_PNR and HANDOFF_SIGNOFF point at the signed-off layout and sign-off folders. Their files are
# hashed, never made, so a changed flow script does not take the layout round again.
HANDOFF_PNR ?= $(PNR_DIR)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_TOP = $(HANDOFF_PNR)/demod
HANDOFF_LANE ?= $(HANDOFF_PNR)/demod_lane
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/demod.gds
HANDOFF_PINS ?= $(HANDOFF_TOP)/pins.csv
HANDOFF := $(BUILD)/handoff/demod
HANDOFF_WORK := $(BUILD)/handoff/work
HANDOFF_THREADS := $(FLOW_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the timer's own settings for the model session, set in tools/
HANDOFF_TIMER_SETTINGS ?=

HANDOFF_MODES := func func_l1off shift
HANDOFF_CORNERS := SS TT FF
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
# func keeps the plain names demod_<corner>.lib
handoff_model_name = $(if $(filter func,$(1)),demod,demod_$(1))_$(call handoff_lower,$(2)).lib

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(call handoff_model_name,$(mode),$(corner))))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/demod_$(mode)_$(call handoff_lower,$(corner)).sdc))
HANDOFF_COPIES := $(HANDOFF)/demod.v $(HANDOFF)/demod_lane.v $(HANDOFF)/demod.upf $(HANDOFF)/pins.csv \
	$(foreach corner,$(call handoff_lower,$(HANDOFF_CORNERS)),\
		$(foreach level,demod demod_lane,$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_FILES := $(HANDOFF)/demod.gds $(HANDOFF)/demod.lef $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_COPIES) \
	$(HANDOFF)/README.txt

HANDOFF_INPUTS = $(HANDOFF_TOP)/12_final.odb $(HANDOFF_TOP)/floorplan.tcl $(HANDOFF_TOP_GDS) $(HANDOFF_PINS) \
	$(HANDOFF_TOP)/power_sources.toml \
	$(HANDOFF_LANE)/demod_lane.lef $(HANDOFF_LANE)/demod_lane.gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/demod_lane_$(call handoff_lower,$(corner)).lib) \
	$(foreach level,demod demod_lane,$(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
	power/demod.upf constraints/demod.sdc flow/common.tcl flow/settings/demod.tcl

.PHONY: handoff check-views
handoff: $(HANDOFF)/MANIFEST.sha256

$(HANDOFF_WORK)/inputs.sha: FORCE
	$(call stamp,$(HANDOFF_INPUTS),$(PLATFORM))

# $(call handoff_session,tool,script,log,variables)
define handoff_session
@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
DESIGN=demod RESULTS_DIR=$(HANDOFF_WORK) SDC_FILE=constraints/demod.sdc LANE_DIR=$(HANDOFF_LANE) \
	NUM_CORES=$(HANDOFF_THREADS) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)/demod $(4) \
	$(1) flow/$(2).tcl > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(3).log; false; }
endef

# abstract, and the database's DEF with the supply pads as pins
$(HANDOFF)/demod.lef $(HANDOFF_WORK)/demod_pins.def &: $(HANDOFF_WORK)/inputs.sha flow/handoff_abstract.tcl
	$(call handoff_session,$(PNR),handoff_abstract,abstract,HANDOFF_DB=$(HANDOFF_TOP)/12_final.odb \
		HANDOFF_FLOORPLAN=$(HANDOFF_TOP)/floorplan.tcl HANDOFF_OUT=$(HANDOFF)/demod.lef \
		HANDOFF_DEF=$(HANDOFF_WORK)/demod_pins.def)
	tail -2 $(HANDOFF_WORK)/abstract.log

# The register files have no layout and stay empty cells, as in the signed-off GDS.
$(HANDOFF)/demod.gds: $(HANDOFF_WORK)/demod_pins.def flow/merge_gds.py
	python3 flow/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(word 1,$(LEFS)) $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(HANDOFF_LANE)/demod_lane.lef --gds $(CELL_GDS) $(HANDOFF_LANE)/demod_lane.gds \
		--allow-empty fakeregfile --out $@ > $(HANDOFF_WORK)/merge_gds.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/merge_gds.log; false; }
	tail -1 $(HANDOFF_WORK)/merge_gds.log

# models in the layout tool, constraints in OpenSTA, one session for each mode and corner
# The timer's model goes to the work folder, and its input arcs lose on the way out the delay that the
# SoC's driver counts on the lumped pin capacitance.
define handoff_views
$(HANDOFF)/$(call handoff_model_name,$(1),$(2)): $(HANDOFF_WORK)/inputs.sha flow/handoff_model.tcl \
		flow/handoff_drive.tcl flow/handoff_common.tcl flow/input_arcs.py $(HANDOFF_TIMER_SETTINGS)
	@mkdir -p $(HANDOFF_WORK)/models
	$$(call handoff_session,$$(PNR),handoff_model,model_$(1)_$(2),\
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$(HANDOFF_WORK)/models/$$(@F) \
		HANDOFF_PATHS=$(HANDOFF_WORK)/models/paths_$(1)_$(2).tsv HANDOFF_TIMER_SETTINGS=$(HANDOFF_TIMER_SETTINGS))
	$$(call handoff_session,$$(PNR),handoff_drive,drive_$(1)_$(2),\
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(HANDOFF_WORK)/models/$$(@F) \
		HANDOFF_PATHS=$(HANDOFF_WORK)/models/paths_$(1)_$(2).tsv \
		HANDOFF_OUT=$(HANDOFF_WORK)/models/drivers_$(1)_$(2).tsv)
	python3 flow/input_arcs.py --model $(HANDOFF_WORK)/models/$$(@F) \
		--paths $(HANDOFF_WORK)/models/paths_$(1)_$(2).tsv \
		--drivers $(HANDOFF_WORK)/models/drivers_$(1)_$(2).tsv --out $$@

$(HANDOFF)/demod_$(1)_$(call handoff_lower,$(2)).sdc: $(HANDOFF_WORK)/inputs.sha flow/handoff_sdc.tcl \
		flow/handoff_common.tcl
	$$(call handoff_session,$$(OPENROAD),handoff_sdc,sdc_$(1)_$(2),\
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(mode),$(corner)))))

# netlists, parasitics, power intent and pin order as signed off
$(HANDOFF)/demod.v $(HANDOFF)/demod_lane.v: $(HANDOFF)/%.v: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/$*/layout/final.v $@

define handoff_parasitics
$(HANDOFF)/$(1)_$(call handoff_lower,$(2)).spef: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef $$@
endef
$(foreach level,demod demod_lane,\
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))

$(HANDOFF)/demod.upf: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp power/demod.upf $@

$(HANDOFF)/pins.csv: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_PINS) $@


$(HANDOFF):
	mkdir -p $@

$(HANDOFF)/README.txt: flow/handoff_notes.txt | $(HANDOFF)
	cp $< $@

# every file with its hash; a file that no rule made stops the manifest
$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_FILES)
	@extra=$$(cd $(@D) && ls | grep -vxF -e MANIFEST.sha256 $(foreach file,$(notdir $^),-e $(file))); \
		if [ -n "$$extra" ]; then echo "handoff: not made here: $$extra"; exit 1; fi
	cd $(@D) && sha256sum $(sort $(notdir $^)) > $(@F).new && mv $(@F).new $(@F)
	@echo "handoff: $$(wc -l < $@) files in $(@D)"

# views against each other and against the signed-off layout and timing; every check runs
# The hand-off is not a prerequisite: make would bring its views and manifest up to date first, and a
# view changed after the hand-off would pass. Run make handoff before.
check-views:
	@test -f $(HANDOFF)/MANIFEST.sha256 || { echo "check-views: no hand-off in $(HANDOFF); run make handoff first"; exit 1; }
	@failed=""; \
	echo "== manifest"; (cd $(HANDOFF) && sha256sum --check --quiet MANIFEST.sha256) || failed="$$failed manifest"; \
	echo "== pins"; $(HANDOFF_PYTHON) checks/pin_check.py --lef $(HANDOFF)/demod.lef --gds $(HANDOFF)/demod.gds \
		--tech $(PLATFORM)/KLayout/asap7.lyt --pins $(HANDOFF)/pins.csv \
		--sources $(HANDOFF_TOP)/power_sources.toml || failed="$$failed pins"; \
	echo "== gds"; $(HANDOFF_PYTHON) checks/view_gds.py --gds $(HANDOFF)/demod.gds \
		--signed-off $(HANDOFF_TOP_GDS) || failed="$$failed gds"; \
	echo "== timing"; python3 checks/view_timing.py --handoff $(HANDOFF) --top $(HANDOFF_SIGNOFF)/demod \
		--lane-views $(HANDOFF_LANE) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--work $(BUILD)/handoff/check --timer '$(OPENROAD)' \
		|| failed="$$failed timing"; \
	if [ -n "$$failed" ]; then echo "check-views failed:$$failed"; exit 1; fi; echo "check-views: all passed"
