# ECO stages that run gatesyn, eqcheck and laypnr; the Makefile's ECO section sets the folders

# synthesis of the patched level, with the level's own settings and constraints; the top keeps the lane
# as a black box with the base lane's views, as its own synthesis does
ECO_SYNTH_RTL = $(addprefix $(ECO_SYNTH)/,$(ECO_LEVEL_FILES))
ECO_BOX := $(if $(filter demod,$(ECO_LEVEL)),demod_lane)
ECO_BOX_LIB = $(if $(ECO_BOX),$(ECO_LANE_DIR)/demod_lane_ss.lib)
ECO_BOX_LEF = $(if $(ECO_BOX),$(ECO_LANE_DIR)/demod_lane.lef)
ECO_CLOCKS := $(if $(filter demod,$(ECO_LEVEL)),core_clk adc_clk,core_clk)
# the base run's choices, where it wrote them, so that the patched netlist is built like the base
ECO_LIKE = $(wildcard $(SYNTH)/$(ECO_LEVEL)/choices.txt)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/counts.txt $(ECO_EQUIV)/passed

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/patched.txt FORCE
	$(call stamp,$(addprefix $(ECO_SRC)/,$(ECO_LEVEL_FILES)) constraints/$(ECO_LEVEL).sdc tools/synth.tcl tools/tools.mk \
		$(ECO_BOX_LIB) $(ECO_BOX_LEF) $(ECO_LIKE),$(SYNTH_VERSION) $(SS_LIBS) $(MACRO_LIBS) $(LEFS))

$(ECO_SYNTH)/$(ECO_LEVEL).v: $(ECO_SYNTH)/inputs.sha
	rm -rf $(@D)/rtl && cp -r $(ECO_SRC)/rtl $(@D)/rtl
	$(call synthesize,$(ECO_LEVEL),$(@D),constraints/$(ECO_LEVEL).sdc,$(ECO_SYNTH_RTL),$(ECO_BOX),$(ECO_BOX_LIB),$(ECO_BOX_LEF),$(ECO_LIKE))

$(ECO_SYNTH)/counts.txt: $(ECO_SYNTH)/$(ECO_LEVEL).v flow/synth/count_cells.py
	python3 flow/synth/count_cells.py --slvt-limit 32 $(COUNT_LIBS) $(if $(ECO_BOX_LIB),--lib $(ECO_BOX_LIB)) $< > $@
	tail -3 $@

# equivalence of the new netlist with the patched RTL
$(ECO_EQUIV)/inputs.sha: $(ECO_SYNTH)/$(ECO_LEVEL).v FORCE
	$(call stamp,$(ECO_SYNTH)/$(ECO_LEVEL).v $(ECO_SYNTH_RTL) tools/equiv.sh,$(EQUIV_VERSION))

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha
	$(call equivalence,$(@D)/work,$(ECO_LEVEL),$(ECO_SYNTH)/$(ECO_LEVEL).v,$(ECO_SYNTH)/stages,$(ECO_SYNTH_RTL),$(ECO_CLOCKS),$(ECO_BOX))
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

# $(call eco_view,corner,results folder)
define eco_view
VIEW_CORNER=$(1) DESIGN=demod_lane RESULTS_DIR=$(2) SDC_FILE=constraints/demod_lane.sdc NUM_CORES=$(FLOW_THREADS) \
	$(PNR) flow/eco_views.tcl > $(2)/15_views_$(1).log 2>&1 || { tail -20 $(2)/15_views_$(1).log; false; }
endef

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

$(ECO_VIEWS) &: $(ECO_PNR)/14_eco.odb flow/eco_views.tcl flow/eco_check_lef.py $(LANE_SCRIPTS)
	$(call eco_view,SS,$(ECO_PNR))
	$(call eco_view,TT,$(ECO_PNR))
	$(call eco_view,FF,$(ECO_PNR))
	python3 flow/eco_check_lef.py $(LANE_PNR)/demod_lane.lef $(ECO_PNR)/demod_lane.lef

# registers, box pins and outputs whose function the change moves, register by register; the base netlist
# is taken as it stands, since its layout was built from it
$(ECO_DIFF)/inputs.sha: $(ECO_SYNTH)/$(ECO_LEVEL).v FORCE
	$(call stamp,$(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v $(ECO_SYNTH)/$(ECO_LEVEL).v $(SYNTH)/$(ECO_LEVEL)/registers.tsv \
		$(ECO_SYNTH)/registers.tsv tools/eco_diff.sh flow/eco_cut.py,$(EQUIV_VERSION))

$(ECO_DIFF)/points.txt: $(ECO_DIFF)/inputs.sha
	WORK=$(@D)/work TOP=$(ECO_LEVEL) OLD=$(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v NEW=$(ECO_SYNTH)/$(ECO_LEVEL).v \
		OLD_REGISTERS=$(SYNTH)/$(ECO_LEVEL)/registers.tsv NEW_REGISTERS=$(ECO_SYNTH)/registers.tsv CLOCKS="$(ECO_CLOCKS)" \
		LIBS="$(SS_LIBS) $(MACRO_LIBS) $(abspath $(ECO_BOX_LIB))" THREADS=$(FLOW_THREADS) WALL=$(EQUIV_WALL) tools/eco_diff.sh
	cp $(@D)/work/report.json $(@D)/report.json
	cp $(@D)/work/points.txt $@

# The points that one round of eqcheck finds different, without the proof that the rest is equal, for a change
# whose comparison gives no answer (ECO_ENDS=signatures); the ECO netlist's proof and sign-off's checks stand
# behind the rest.
$(ECO_DIFF)/found.txt: $(ECO_DIFF)/inputs.sha
	WORK=$(@D)/found TOP=$(ECO_LEVEL) OLD=$(SYNTH)/$(ECO_LEVEL)/$(ECO_LEVEL).v NEW=$(ECO_SYNTH)/$(ECO_LEVEL).v \
		OLD_REGISTERS=$(SYNTH)/$(ECO_LEVEL)/registers.tsv NEW_REGISTERS=$(ECO_SYNTH)/registers.tsv CLOCKS="$(ECO_CLOCKS)" \
		LIBS="$(SS_LIBS) $(MACRO_LIBS) $(abspath $(ECO_BOX_LIB))" THREADS=$(FLOW_THREADS) WALL=$(EQUIV_WALL) ROUNDS=1 \
		tools/eco_diff.sh || test -s $(@D)/found/points.txt
	cp $(@D)/found/points.txt $@

# metal-only: the logic left between kept nets and changed ends, synthesized to the island cells for area
$(ECO_METAL)/mapped.v: $(ECO_METAL)/residual.v $(ECO_METAL)/spares.lib
	cd $(@D) && gatesyn --top eco_residual --lib spares.lib --goal area --threads $(FLOW_THREADS) -o mapped.v residual.v \
		> mapped.log 2>&1 || { tail -20 mapped.log; false; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/mapped.log | sed 's/^Note: //'

# $(call eco_metal_session,start,patch,hold round,log)
eco_metal_session = ECO_START=$(1) ECO_PATCH=$(2) ECO_HOLD_ROUND=$(3) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) \
	ECO_HOLD_REACH=$(ECO_HOLD_REACH) ECO_LAYERS=$(ECO_LAYERS) DESIGN=$(ECO_LEVEL) RESULTS_DIR=$(ECO_METAL) \
	SDC_FILE=constraints/$(ECO_LEVEL).sdc LANE_DIR=$(ECO_LANE_DIR) NUM_CORES=$(FLOW_THREADS) $(PNR) flow/eco_metal.tcl \
	> $(4) 2>&1 || { grep '^eco:' $(4); tail -20 $(4); false; }

# metal-only: the patch wired onto the spares, routed on the level's own signal layers and extracted; each
# round of hold repair starts a session of its own on the layout that the round before saved
$(ECO_METAL)/14_eco.odb: $(ECO_METAL)/patch.tcl flow/eco_metal.tcl flow/eco_hold.tcl $(PNR_SCRIPTS) flow/corners.tcl flow/settings/$(ECO_LEVEL).tcl
	rm -f $(ECO_METAL)/hold_*.tcl $(ECO_METAL)/hold_*.ends $(ECO_METAL)/14_eco_hold*.log $(ECO_METAL)/14_eco_round*.odb
	$(call eco_metal_session,$(ECO_BASE)/$(ECO_BASE_STAGE).odb,$(ECO_METAL)/patch.tcl,0,$(ECO_METAL)/14_eco.log)
	grep '^eco:' $(ECO_METAL)/14_eco.log
	for round in $$(seq 1 $(ECO_HOLD_ROUNDS)); do \
		test -f $(ECO_METAL)/hold_$$round.tcl || break; \
		mv $(ECO_METAL)/14_eco.odb $(ECO_METAL)/14_eco_round$$((round - 1)).odb; \
		$(call eco_metal_session,$(ECO_METAL)/14_eco_round$$((round - 1)).odb,$(ECO_METAL)/hold_$$round.tcl,$$round,$(ECO_METAL)/14_eco_hold$$round.log) \
			|| exit 1; \
		grep '^eco:' $(ECO_METAL)/14_eco_hold$$round.log; \
	done

# metal-only lane views, one corner a session, and the abstract held to the base lane's
ECO_METAL_VIEWS := $(ECO_METAL)/demod_lane.lef $(foreach corner,ss tt ff,$(ECO_METAL)/demod_lane_$(corner).lib)

$(ECO_METAL_VIEWS) &: $(ECO_METAL)/14_eco.odb flow/eco_views.tcl flow/eco_check_lef.py $(LANE_SCRIPTS)
	$(call eco_view,SS,$(ECO_METAL))
	$(call eco_view,TT,$(ECO_METAL))
	$(call eco_view,FF,$(ECO_METAL))
	python3 flow/eco_check_lef.py $(ECO_BASE)/demod_lane.lef $(ECO_METAL)/demod_lane.lef

# the ECO's sign-off netlist against the patched one, register by register, in one round of eqcheck: any
# differing point or no answer fails
$(ECO_NETLIST)/inputs.sha: $(ECO_NETLIST)/$(ECO_LEVEL).v FORCE
	$(call stamp,$(ECO_NETLIST)/$(ECO_LEVEL).v $(ECO_SYNTH_RTL) $(wildcard $(SYNTH)/$(ECO_LEVEL)/stages/*) tools/equiv.sh,$(EQUIV_VERSION))

# The ECO netlist is proved against the patched RTL with the base run's stages as hints, since its unchanged
# logic is the base's own. Against the patched netlist, whose operators synthesis may have built anew, the
# proof of lost_lock had no answer after 420 s; this one took about two minutes.
$(ECO_NETLIST)/proved: $(ECO_NETLIST)/inputs.sha
	$(call equivalence,$(@D)/work,$(ECO_LEVEL),$(ECO_NETLIST)/$(ECO_LEVEL).v,$(SYNTH)/$(ECO_LEVEL)/stages,$(ECO_SYNTH_RTL),$(ECO_CLOCKS),$(ECO_BOX))
	grep -q 'Verdict: EQUIVALENT' $(@D)/work/run.log
	cp $(@D)/work/run.log $@
