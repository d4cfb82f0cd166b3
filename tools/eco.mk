# ECO stages that run gatesyn, eqcheck and laypnr; the Makefile's ECO section sets the folders

# synthesis of the patched lane, with the lane's own settings and constraints
ECO_SYNTH_RTL = $(addprefix $(ECO_SYNTH)/,$(ECO_LANE_FILES))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/counts.txt $(ECO_EQUIV)/passed

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/patched.txt FORCE
	$(call stamp,$(addprefix $(ECO_SRC)/,$(ECO_LANE_FILES)) constraints/demod_lane.sdc tools/synth.tcl tools/tools.mk,\
		$(SYNTH_VERSION) $(SS_LIBS) $(MACRO_LIBS) $(LEFS))

$(ECO_SYNTH)/demod_lane.v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(@D)/rtl && cp -r $(ECO_SRC)/rtl $(@D)/rtl
	$(call synthesize,demod_lane,$(@D),constraints/demod_lane.sdc,$(ECO_SYNTH_RTL))

$(ECO_SYNTH)/counts.txt: $(ECO_SYNTH)/demod_lane.v flow/synth/count_cells.py
	python3 flow/synth/count_cells.py --slvt-limit 32 $(COUNT_LIBS) $< > $@
	tail -3 $@

# equivalence of the new netlist with the patched RTL
$(ECO_EQUIV)/inputs.sha: $(ECO_SYNTH)/demod_lane.v FORCE
	$(call stamp,$(ECO_SYNTH)/demod_lane.v $(ECO_SYNTH_RTL) tools/equiv.sh,$(EQUIV_VERSION))

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha
	$(call equivalence,$(@D)/work,demod_lane,$(ECO_SYNTH)/demod_lane.v,$(ECO_SYNTH)/stages,$(ECO_SYNTH_RTL),core_clk)
	cp $(@D)/work/run.log $@

# the patch laid into the routed lane, routed, filled and extracted
$(ECO_PNR)/14_eco.odb: $(ECO_PNR)/patch.tcl flow/eco_lane.tcl $(LANE_SCRIPTS)
	ECO_START=$(LANE_PNR)/13_final.odb ECO_PATCH=$(ECO_PNR)/patch.tcl ECO_MAX_SHARE=$(ECO_MAX_SHARE) \
		ECO_REROUTE=$(ECO_REROUTE) DESIGN=demod_lane RESULTS_DIR=$(ECO_PNR) \
		SDC_FILE=constraints/demod_lane.sdc NUM_CORES=$(FLOW_THREADS) $(PNR) flow/eco_lane.tcl \
		> $(ECO_PNR)/14_eco.log 2>&1 || { tail -30 $(ECO_PNR)/14_eco.log; false; }
	grep '^eco:' $(ECO_PNR)/14_eco.log

# views, one corner a session; the abstract must keep the routed lane's pins and outline
ECO_VIEWS := $(ECO_PNR)/demod_lane.lef $(foreach corner,ss tt ff,$(ECO_PNR)/demod_lane_$(corner).lib)

define eco_view
VIEW_CORNER=$(1) DESIGN=demod_lane RESULTS_DIR=$(ECO_PNR) SDC_FILE=constraints/demod_lane.sdc NUM_CORES=$(FLOW_THREADS) \
	$(PNR) flow/eco_views.tcl > $(ECO_PNR)/15_views_$(1).log 2>&1 || { tail -20 $(ECO_PNR)/15_views_$(1).log; false; }
endef

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

$(ECO_VIEWS) &: $(ECO_PNR)/14_eco.odb flow/eco_views.tcl flow/eco_check_lef.py $(LANE_SCRIPTS)
	$(call eco_view,SS)
	$(call eco_view,TT)
	$(call eco_view,FF)
	python3 flow/eco_check_lef.py $(LANE_PNR)/demod_lane.lef $(ECO_PNR)/demod_lane.lef

# registers, box pins and outputs whose function the change moves, register by register
ECO_DIFF := $(ECO)/diff/demod_lane

$(ECO_DIFF)/inputs.sha: $(SYNTH)/demod_lane/demod_lane.v $(ECO_SYNTH)/demod_lane.v FORCE
	$(call stamp,$(SYNTH)/demod_lane/demod_lane.v $(ECO_SYNTH)/demod_lane.v $(SYNTH)/demod_lane/registers.tsv \
		$(ECO_SYNTH)/registers.tsv tools/eco_diff.sh flow/eco_cut.py,$(EQUIV_VERSION))

$(ECO_DIFF)/points.txt: $(ECO_DIFF)/inputs.sha
	WORK=$(@D)/work TOP=demod_lane OLD=$(SYNTH)/demod_lane/demod_lane.v NEW=$(ECO_SYNTH)/demod_lane.v \
		OLD_REGISTERS=$(SYNTH)/demod_lane/registers.tsv NEW_REGISTERS=$(ECO_SYNTH)/registers.tsv CLOCKS=core_clk \
		LIBS="$(SS_LIBS) $(MACRO_LIBS)" THREADS=$(FLOW_THREADS) WALL=$(EQUIV_WALL) tools/eco_diff.sh
	cp $(@D)/work/report.json $(@D)/report.json
	cp $(@D)/work/points.txt $@
