# synthesis: gatesyn; equivalence: eqcheck
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(call synthesize,top,out dir,sdc,rtl files,black boxes,box libs,box lefs,choices of an earlier run)
define synthesize
gatesyn tools/synth.tcl top $(1) out $(2) sdc $(3) files "$(4)" \
	libs "$(SS_LIBS) $(MACRO_LIBS) $(6)" lefs "$(LEFS) $(7)" blackbox "$(5)" threads $(FLOW_THREADS) $(if $(8),like $(8)) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }
grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log | sed 's/^Note: //' > $(2)/summary.txt
cat $(2)/summary.txt
endef

# $(call equivalence,work dir,top,netlist,stages,rtl files,clocks,black boxes)
define equivalence
WORK=$(1) TOP=$(2) NETLIST=$(3) STAGES=$(4) RTL="$(5)" CLOCKS="$(6)" BLACKBOX="$(7)" \
	LIBS="$(SS_LIBS) $(MACRO_LIBS)" THREADS=$(THREADS) WALL=$(EQUIV_WALL) tools/equiv.sh
endef

# place and route: laypnr; pictures: openroad
PNR := laypnr -exit
OPENROAD := openroad -no_splash -exit
# hand-off models: gates' inputs on one net switch one by one, as OpenSTA times them
HANDOFF_TIMER_SETTINGS := tools/handoff_model.tcl

# project checks: four-state netlist simulation in poppy, flat timing in laypnr
# The checks fill in {files}, {top} and {seed}.
SIM_RUN := poppy sim -nospecify --threads $(FLOW_THREADS) --seed {seed} -f {files} --top {top}
# the extra benches run side by side, two threads each
BENCH_SIM_RUN := poppy sim -nospecify --threads 2 --seed {seed} -f {files} --top {top}
TIMER := laypnr -threads $(FLOW_THREADS) -exit
# The worst paths are timed by sign-off's own timer. laypnr's read the clock arrival at an output budget's
# reference pin early for setup where sign-off's reads it late, 25 ps apart at the 1.3 top's worst path.
PATHS_TIMER := openroad -no_splash -threads $(FLOW_THREADS) -exit
