# Commands of the team's tools for the project's own checks, included by the Makefile after tools/flow.mk.

SIMULATE := poppy sim --threads 2 -nospecify
TIMER := $(LAYOUT_TOOL) -exit -no_splash

CHECKS := $(BUILD)/checks
CHECK_CORNERS := ss_100C_1v60 ff_n40C_1v95

# NETLISTS AND LAYOUTS
# The routed netlists, layouts and slow-corner parasitics of both levels; each can be set on the command
# line, for example to check the stitched netlists before routing.
CHECK_ENGINE_DIR ?= $(BUILD)/fit_engine/final
CHECK_TOP_DIR ?= $(BUILD)/segment_finder/final
CHECK_ENGINE_SYNTH ?= $(BUILD)/fit_engine/synth/fit_engine.v
CHECK_TOP_SYNTH ?= $(BUILD)/segment_finder/synth/segment_finder.v
CHECK_ENGINE_LAYOUT ?= $(BUILD)/fit_engine/final
CHECK_TOP_LAYOUT ?= $(BUILD)/segment_finder/final
CHECK_ENGINE_VIEW ?= $(BUILD)/fit_engine/abstract/fit_engine
CHECK_ENGINE_STITCH_LOG ?= $(BUILD)/fit_engine/scan_stitch/scan_stitch.log
CHECK_TOP_STITCH_LOG ?= $(BUILD)/segment_finder/scan_stitch/scan_stitch.log

# Routed parasitics and a built clock tree switch the timing and layout checks from estimates.
CHECK_TOP_SPEF ?= $(CHECK_TOP_LAYOUT)/segment_finder.ss_100C_1v60.spef
CHECK_ENGINE_SPEF ?= $(CHECK_ENGINE_LAYOUT)/fit_engine.ss_100C_1v60.spef
CHECK_CLOCK_TREE ?= 1

memory_lefs := $(foreach memory,$(segment_finder_memories),$(MEMORY_KIT)/lef/$(memory).lef)
memory_models := $(foreach memory,$(segment_finder_memories),tb/models/$(memory).sv)
memory_libs := $(call views_lib,segment_finder)
top_lefs := $(foreach memory,$(segment_finder_memories),$(BUILD)/views/$(memory).lef) $(CHECK_ENGINE_VIEW).lef

# SCAN SHIFT
check-scan-engine:
	python3 scripts/scan_shift_sim.py --engine $(CHECK_ENGINE_DIR)/fit_engine.v \
	    --engine-log $(CHECK_ENGINE_STITCH_LOG) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/scan_engine

check-scan-top:
	python3 scripts/scan_shift_sim.py --engine $(CHECK_ENGINE_DIR)/fit_engine.v \
	    --top $(CHECK_TOP_DIR)/segment_finder.v \
	    --top-log $(CHECK_TOP_STITCH_LOG) \
	    $(foreach lef,$(memory_lefs),--lef $(lef)) $(foreach model,$(memory_models),--model $(model)) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/scan_top

# One flop of the engine loses its scan enable, and the top's lockup latch never opens. The check must
# fail on each.
check-scan-bad:
	mkdir -p $(CHECKS)/scan_bad $(CHECKS)/scan_bad_top
	sed -f tests/cases/scan/break_chain.sed $(CHECK_ENGINE_DIR)/fit_engine.v > $(CHECKS)/scan_bad/fit_engine.v
	! python3 scripts/scan_shift_sim.py --engine $(CHECKS)/scan_bad/fit_engine.v \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/scan_bad
	sed -f tests/cases/scan/closed_latch.sed $(CHECK_TOP_DIR)/segment_finder.v > $(CHECKS)/scan_bad_top/segment_finder.v
	grep -q "GATE_N(1'b1)" $(CHECKS)/scan_bad_top/segment_finder.v
	! python3 scripts/scan_shift_sim.py --engine $(CHECK_ENGINE_DIR)/fit_engine.v \
	    --top $(CHECKS)/scan_bad_top/segment_finder.v \
	    $(foreach lef,$(memory_lefs),--lef $(lef)) $(foreach model,$(memory_models),--model $(model)) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/scan_bad_top
	@echo "scan shift fails on the broken chain and on the closed lockup latch as it must"

# RESET X-CHECK
check-xcheck-rtl:
	python3 scripts/reset_xcheck.py --level fit_engine --simulator "$(SIMULATE)" --work $(CHECKS)/xcheck_rtl_engine
	python3 scripts/reset_xcheck.py --level segment_finder --simulator "$(SIMULATE)" --work $(CHECKS)/xcheck_rtl_top

check-xcheck-netlist:
	python3 scripts/reset_xcheck.py --level fit_engine --netlist $(CHECK_ENGINE_SYNTH) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/xcheck_netlist_engine
	python3 scripts/reset_xcheck.py --level segment_finder --netlist $(CHECK_TOP_SYNTH) --netlist $(CHECK_ENGINE_SYNTH) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/xcheck_netlist_top

# A control register of the engine loses its reset. The check must fail on it.
check-xcheck-bad:
	mkdir -p $(CHECKS)/xcheck_bad
	sed -f tests/cases/xcheck/drop_reset.sed $(CHECK_ENGINE_SYNTH) > $(CHECKS)/xcheck_bad/fit_engine.v
	! python3 scripts/reset_xcheck.py --level fit_engine --netlist $(CHECKS)/xcheck_bad/fit_engine.v \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/xcheck_bad
	@echo "reset x-check fails on the register without reset as it must"

# BUS LATENCY
check-latency:
	python3 scripts/bus_latency_sim.py --top $(CHECK_TOP_DIR)/segment_finder.v --engine $(CHECK_ENGINE_DIR)/fit_engine.v \
	    $(foreach lef,$(memory_lefs),--lef $(lef)) $(foreach model,$(memory_models),--model $(model)) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/latency

# The engine's result valid gets one register more. The check must fail on it.
check-latency-bad:
	mkdir -p $(CHECKS)/latency_bad
	python3 tests/cases/latency/extra_stage.py $(CHECK_ENGINE_DIR)/fit_engine.v > $(CHECKS)/latency_bad/fit_engine.v
	! python3 scripts/bus_latency_sim.py --top $(CHECK_TOP_DIR)/segment_finder.v --engine $(CHECKS)/latency_bad/fit_engine.v \
	    $(foreach lef,$(memory_lefs),--lef $(lef)) $(foreach model,$(memory_models),--model $(model)) \
	    --simulator "$(SIMULATE)" --work $(CHECKS)/latency_bad
	@echo "bus latency fails on the extra register as it must"

# FLAT TIMING
# Without routed SPEF, each level's placement estimate stands in, written by a session of its own.
# A constraints file whose name holds MODE stands for one resolved file a mode, as the hand-off has.
CHECK_TOP_SDC ?= $(segment_finder_sdc)
CHECK_FLAT_DIR ?= $(CHECKS)/flat_timing
flat := $(CHECK_FLAT_DIR)
# Routed parasitics are read for each corner from the SPEF of that corner beside the one named.
flat_top_spef = $(if $(CHECK_TOP_SPEF),$(subst ss_100C_1v60,$(corner),$(CHECK_TOP_SPEF)),$(flat)/top_estimate.spef)
flat_engine_spef = $(if $(CHECK_ENGINE_SPEF),$(subst ss_100C_1v60,$(corner),$(CHECK_ENGINE_SPEF)),$(flat)/engine_estimate.spef)
flat_parasitics = $(if $(CHECK_TOP_SPEF),routed,placement)
FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
flat_environment = THREADS=$(THREADS) DONT_USE="$(DONT_USE)" SDC_FILE=$(subst MODE,$(mode),$(CHECK_TOP_SDC)) \
    ENGINE_SDC=$(fit_engine_sdc) \
    MACRO_LIBS="$(memory_libs)" TOP_NETLIST=$(CHECK_TOP_LAYOUT)/segment_finder.v \
    ENGINE_NETLIST=$(CHECK_ENGINE_LAYOUT)/fit_engine.v ENGINE_VIEW=$(CHECK_ENGINE_VIEW) \
    TOP_SPEF=$(flat_top_spef) ENGINE_SPEF=$(flat_engine_spef) PARASITICS=$(flat_parasitics) \
    CLOCK_TREE=$(CHECK_CLOCK_TREE)

check-flat-timing: $(memory_libs)
	mkdir -p $(flat)
	$(if $(CHECK_TOP_SPEF),,env STEP=estimate CORNERS=ss_100C_1v60 INPUT_DB=$(CHECK_ENGINE_LAYOUT)/fit_engine.odb \
	    MACRO_LEFS= MACRO_LIBS= BLOCK_VIEWS= SPEF_OUT=$(flat)/engine_estimate.spef THREADS=$(THREADS) \
	    $(TIMER) scripts/flat_timing.tcl > $(flat)/engine_estimate.log 2>&1 || { tail -5 $(flat)/engine_estimate.log; exit 1; })
	$(if $(CHECK_TOP_SPEF),,env STEP=estimate CORNERS=ss_100C_1v60 INPUT_DB=$(CHECK_TOP_LAYOUT)/segment_finder.odb \
	    MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(memory_libs)" \
	    BLOCK_VIEWS=$(CHECK_ENGINE_VIEW) SPEF_OUT=$(flat)/top_estimate.spef THREADS=$(THREADS) \
	    $(TIMER) scripts/flat_timing.tcl > $(flat)/top_estimate.log 2>&1 || { tail -5 $(flat)/top_estimate.log; exit 1; })
	$(foreach view,flat level engine,$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),\
	    env STEP=time VIEW=$(view) MODE=$(mode) CORNER=$(corner) RESULT=$(flat)/results/$(view)_$(mode)_$(corner).txt \
	    $(flat_environment) $(TIMER) scripts/flat_timing.tcl > $(flat)/$(view)_$(mode)_$(corner).log 2>&1 \
	    || { tail -5 $(flat)/$(view)_$(mode)_$(corner).log; exit 1; } ;)))
	env STEP=report CORNERS="$(FLAT_CORNERS)" RESULTS_DIR=$(flat)/results REPORT=$(flat)/report.txt $(TIMER) scripts/flat_timing.tcl \
	    > $(flat)/report.log 2>&1 || { tail -5 $(flat)/report.log; exit 1; }
	cat $(flat)/report.txt

# PORT BUDGETS
# Each engine's outside delays in the flat top against the budgets of the engine's constraints, one
# session a mode and corner.
budgets := $(CHECKS)/port_budgets
budget_environment = MACRO_LIBS="$(memory_libs)" TOP_NETLIST=$(CHECK_TOP_LAYOUT)/segment_finder.v \
    ENGINE_NETLIST=$(CHECK_ENGINE_LAYOUT)/fit_engine.v TOP_SDC=$(segment_finder_sdc) \
    TOP_SPEF=$(subst ss_100C_1v60,$(corner),$(CHECK_TOP_SPEF)) ENGINE_SPEF=$(subst ss_100C_1v60,$(corner),$(CHECK_ENGINE_SPEF))

measure_budgets = $(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),\
    env STEP=measure MODE=$(mode) CORNER=$(corner) RESULT=$(1)/$(mode)_$(corner).txt ENGINE_SDC=$(2) \
    $(budget_environment) $(TIMER) scripts/port_budgets.tcl > $(1)/$(mode)_$(corner).log 2>&1 \
    || { tail -5 $(1)/$(mode)_$(corner).log; exit 1; } ;)) \
    env STEP=report RESULTS_DIR=$(1) REPORT=$(1)/table.rst $(TIMER) scripts/port_budgets.tcl > $(1)/report.log 2>&1

check-port-budgets: $(memory_libs)
	mkdir -p $(budgets)
	( $(call measure_budgets,$(budgets),$(fit_engine_sdc)) ) || { tail -5 $(budgets)/report.log; exit 1; }
	cat $(budgets)/table.rst

# The window inputs get an inside budget that leaves less outside than the top takes. The check must
# fail on it.
check-port-budgets-bad: $(memory_libs)
	mkdir -p $(budgets)_bad
	sed -f tests/cases/budgets/tight_window.sed $(fit_engine_sdc) > $(budgets)_bad/fit_engine.sdc
	! ( $(call measure_budgets,$(budgets)_bad,$(budgets)_bad/fit_engine.sdc) )
	grep -q "breaks its budget" $(budgets)_bad/report.log
	@echo "port budget check fails on the tight window budget as it must"

# LAYOUT MEASURES
check-layout: $(memory_libs)
	mkdir -p $(CHECKS)/layout
	$(foreach corner,$(CHECK_CORNERS),\
	    env CORNER=$(corner) INPUT_DB=$(CHECK_ENGINE_LAYOUT)/fit_engine.odb SDC_FILE=$(fit_engine_sdc) \
	    MACRO_LEFS= MACRO_LIBS= BLOCK_VIEWS= SPEF=$(CHECK_ENGINE_SPEF) CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	    THREADS=$(THREADS) REPORT=$(CHECKS)/layout/fit_engine_$(corner).txt \
	    $(TIMER) scripts/measure_layout.tcl > $(CHECKS)/layout/fit_engine_$(corner).log 2>&1 \
	    || { tail -5 $(CHECKS)/layout/fit_engine_$(corner).log; exit 1; } ; \
	    env CORNER=$(corner) INPUT_DB=$(CHECK_TOP_LAYOUT)/segment_finder.odb SDC_FILE=$(segment_finder_sdc) \
	    MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(memory_libs)" \
	    BLOCK_VIEWS=$(CHECK_ENGINE_VIEW) SPEF=$(CHECK_TOP_SPEF) CLOCK_TREE=$(CHECK_CLOCK_TREE) \
	    THREADS=$(THREADS) REPORT=$(CHECKS)/layout/segment_finder_$(corner).txt \
	    $(TIMER) scripts/measure_layout.tcl > $(CHECKS)/layout/segment_finder_$(corner).log 2>&1 \
	    || { tail -5 $(CHECKS)/layout/segment_finder_$(corner).log; exit 1; } ;)
	cat $(CHECKS)/layout/*.txt

# BUS PLAN
# Both buses on the final layouts: the engine's DEF in one session, then the top with its routed
# parasitics at the setup and at the hold corner, each in a session of its own.
bus_plan := $(CHECKS)/bus_plan
bus_plan_top = env STEP=top CORNER=$(corner) INPUT_DB=$(CHECK_TOP_LAYOUT)/segment_finder.odb SDC_FILE=$(segment_finder_sdc) \
    MACRO_LEFS="$(top_lefs)" MACRO_LIBS="$(memory_libs)" BLOCK_VIEWS=$(CHECK_ENGINE_VIEW) \
    SPEF=$(subst ss_100C_1v60,$(corner),$(CHECK_TOP_SPEF)) THREADS=$(THREADS) RESULT=$(bus_plan)/top_$(corner).txt

check-bus-plan: $(memory_libs)
	mkdir -p $(bus_plan)
	env STEP=engine ENGINE_DEF=$(CHECK_ENGINE_LAYOUT)/fit_engine.def RESULT=$(bus_plan)/engine.txt \
	    $(TIMER) scripts/bus_plan.tcl > $(bus_plan)/engine.log 2>&1 || { tail -5 $(bus_plan)/engine.log; exit 1; }
	$(foreach corner,$(CHECK_CORNERS),$(bus_plan_top) $(TIMER) scripts/bus_plan.tcl > $(bus_plan)/top_$(corner).log 2>&1 \
	    || { tail -5 $(bus_plan)/top_$(corner).log; exit 1; } ;)
	env STEP=report ENGINE_RESULT=$(bus_plan)/engine.txt SETUP_RESULT=$(bus_plan)/top_ss_100C_1v60.txt \
	    HOLD_RESULT=$(bus_plan)/top_ff_n40C_1v95.txt REPORT=$(bus_plan)/bus_plan.rst \
	    $(TIMER) scripts/bus_plan.tcl > $(bus_plan)/report.log 2>&1 || { tail -5 $(bus_plan)/report.log; exit 1; }
	cat $(bus_plan)/bus_plan.rst

# The hold corner's results lack the output hop. The report must fail on them.
check-bus-plan-bad:
	mkdir -p $(CHECKS)
	! env STEP=report ENGINE_RESULT=tests/cases/bus_plan_bad/engine.txt SETUP_RESULT=tests/cases/bus_plan_bad/setup.txt \
	    HOLD_RESULT=tests/cases/bus_plan_bad/hold.txt REPORT=$(CHECKS)/bus_plan_bad/bus_plan.rst \
	    $(TIMER) scripts/bus_plan.tcl > $(CHECKS)/bus_plan_bad.log 2>&1
	grep -q "hop output is missing at one corner" $(CHECKS)/bus_plan_bad.log
	@echo "the bus plan report fails on the missing hop as it must"

# A release adds the bad cases of its own checks in RELEASE_CHECKS_BAD.
check-bad: check-scan-bad check-xcheck-bad check-latency-bad check-bus-plan-bad check-port-budgets-bad $(RELEASE_CHECKS_BAD)

.PHONY: check-scan-engine check-scan-top check-scan-bad check-xcheck-rtl check-xcheck-netlist check-xcheck-bad \
    check-latency check-latency-bad check-flat-timing check-port-budgets check-port-budgets-bad check-layout check-bus-plan \
    check-bus-plan-bad check-bad

# ALL OWN CHECKS
# The project's own scripts on the routed netlists, and each on its bad input.
checks: check-scan-engine check-scan-top check-xcheck-rtl check-xcheck-netlist check-latency check-flat-timing \
    check-port-budgets check-clock-arrivals check-layout check-bus-plan check-bad

.PHONY: checks

# RESET RACES
# Each test of the reset race bench on this source's RTL, where it must pass, and on the RTL of the
# release before the reset mend, whose copy RACE_BEFORE names, where it must fail on its own rule. A
# release sets RACE_BEFORE, and RACE_CLOCKS for clocks other than 12.5 and 20 ns.
RACE_BENCH := poppy sim --threads 2 --top reset_race_tb -f
RACE_TESTS := drops_reset table_reset bank_reset
race_rule_drops_reset := DROPS read during rst_n
race_rule_table_reset := table inputs still in ahb_hresetn
race_rule_bank_reset := bank inputs still in rst_n
races := $(CHECKS)/races
races_before := $(CHECKS)/races_before

check-reset-races:
	rm -rf $(races)
	mkdir -p $(races)
	sed '$$d' tb/segment_finder.f > $(races)/race.f
	echo tb/reset_race_tb.sv >> $(races)/race.f
	$(foreach test,$(RACE_TESTS),$(RACE_BENCH) $(races)/race.f +test=$(test) +seed=1 $(RACE_CLOCKS) \
	    > $(races)/$(test).log 2>&1 || { tail -5 $(races)/$(test).log; exit 1; }; \
	    grep -qx "RACE PASS" $(races)/$(test).log || { echo "$(test): no RACE PASS"; exit 1; };)
	@echo "the reset race bench passes its three tests"

check-reset-races-before:
	test -f $(RACE_BEFORE)/rtl/ahb_slave.sv || { echo "no RTL of the release before the mend in '$(RACE_BEFORE)'"; exit 1; }
	! cmp -s rtl/ahb_slave.sv $(RACE_BEFORE)/rtl/ahb_slave.sv
	rm -rf $(races_before)
	mkdir -p $(races_before)
	sed '$$d' $(RACE_BEFORE)/tb/segment_finder.f > $(races_before)/race.f
	echo $(abspath tb/reset_race_tb.sv) >> $(races_before)/race.f
	$(foreach test,$(RACE_TESTS),cd $(RACE_BEFORE) && $(RACE_BENCH) $(abspath $(races_before))/race.f +test=$(test) +seed=1 \
	    $(RACE_CLOCKS) > $(abspath $(races_before))/$(test).log 2>&1; test $$? -ne 0 || { echo "$(test) passed"; exit 1; }; \
	    cd $(CURDIR) && grep -qF "RACE FAIL: $(race_rule_$(test))" $(races_before)/$(test).log \
	    || { tail -5 $(races_before)/$(test).log; exit 1; };)
	@echo "the reset race bench fails each test on the RTL before the mend as it must"

.PHONY: check-reset-races check-reset-races-before
