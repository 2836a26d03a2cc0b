# FLOORPLAN CHECK
# The top's placed layout against its floorplan, pin and scan plan.
top_floorplan_lefs = $(CELL_LEF) $(call views_lef,segment_finder) $(BUILD)/fit_engine/abstract/fit_engine.lef

top-floorplan-check: $(BUILD)/segment_finder/place/segment_finder.odb $(BUILD)/fit_engine/abstract/fit_engine.lef
	python3 scripts/check_floorplan.py $(BUILD)/segment_finder/place/segment_finder.def \
	    --settings flow/segment_finder/settings.tcl --limits signoff/segment_finder.limits.toml \
	    --lef $(top_floorplan_lefs)

# A hand-made layout with one fault of each kind. The check must fail on it with exit code 1 and
# name every fault in the list beside it.
floorplan_bad := tests/cases/floorplan_bad

ci-floorplan-bad:
	mkdir -p $(BUILD)/floorplan_bad
	python3 scripts/check_floorplan.py $(floorplan_bad)/segment_finder.def \
	    --settings flow/segment_finder/settings.tcl --limits signoff/segment_finder.limits.toml \
	    --lef $(CELL_LEF) $(foreach memory,$(segment_finder_memories),$(MEMORY_KIT)/lef/$(memory).lef) \
	    $(floorplan_bad)/fit_engine.lef > $(BUILD)/floorplan_bad/check.txt; test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/floorplan_bad/check.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(floorplan_bad)/expected.txt
	@echo "floorplan check fails on the bad layout as it must"

.PHONY: top-floorplan-check ci-floorplan-bad

# CLOCK ARRIVALS
# Insertion and spread at the port registers, the engines' clock pins and the SRAM clock pins, one
# corner a session, on a routed layout and its own parasitics of each corner.
CLOCK_LAYOUT ?= $(BUILD)/segment_finder/final
CLOCK_REPORTS ?= $(BUILD)/checks/clock_arrivals

check-clock-arrivals: $(call views_lib,segment_finder)
	mkdir -p $(CLOCK_REPORTS)
	$(foreach corner,$(CORNERS),\
	    env CORNER=$(corner) INPUT_DB=$(CLOCK_LAYOUT)/segment_finder.odb SDC_FILE=$(segment_finder_sdc) SIGNOFF_MODE=func \
	    MACRO_LEFS="$(call views_lef,segment_finder)" MACRO_LIBS="$(call views_lib,segment_finder)" \
	    BLOCK_VIEWS="$(call block_views,segment_finder)" SPEF=$(CLOCK_LAYOUT)/segment_finder.$(corner).spef \
	    THREADS=$(THREADS) DONT_USE="$(DONT_USE)" REPORT=$(CLOCK_REPORTS)/$(corner).txt \
	    $(TIMER) scripts/clock_arrivals.tcl > $(CLOCK_REPORTS)/$(corner).log 2>&1 \
	    || { tail -5 $(CLOCK_REPORTS)/$(corner).log; exit 1; } ;)
	cat $(CLOCK_REPORTS)/*.txt

.PHONY: check-clock-arrivals

# POWER SOURCES
# The IR check feeds the grid at the floorplan's supply pins. The list is written into signoff/ and
# committed, and CI holds it to the floorplan.
top_floorplan_def = $(BUILD)/segment_finder/floorplan/segment_finder.def
power_sources = signoff/segment_finder.power.toml

power-sources: $(BUILD)/segment_finder/floorplan/segment_finder.odb
	python3 scripts/power_sources.py $(top_floorplan_def) -o $(power_sources)

top-power-sources-check: $(BUILD)/segment_finder/floorplan/segment_finder.odb
	python3 scripts/power_sources.py $(top_floorplan_def) --check $(power_sources)

# A list with one feed point moved off its strap's end. The check must fail on it.
ci-power-sources-bad: $(BUILD)/segment_finder/floorplan/segment_finder.odb
	mkdir -p $(BUILD)/power_sources_bad
	python3 scripts/power_sources.py $(top_floorplan_def) --check tests/cases/power_sources_stale.toml \
	    > $(BUILD)/power_sources_bad/check.txt; test $$? -eq 1
	grep -qF -- "'[\"met5\", 7.120, 32.640],'" $(BUILD)/power_sources_bad/check.txt
	@echo "power sources check fails on the stale list as it must"

.PHONY: power-sources top-power-sources-check ci-power-sources-bad
