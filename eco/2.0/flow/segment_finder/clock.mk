# CLOCK ARRIVALS
# Insertion and spread at the port registers, the engines' clock pins and the SRAM clock pins, one
# corner a session, on a routed layout and its own parasitics of each corner. The port registers of
# clk are held to the limits and to release 1.2's figures in CLOCK_TARGETS, and the check stops at the
# first corner that breaks one.
CLOCK_LAYOUT ?= $(BUILD)/segment_finder/final
CLOCK_REPORTS ?= $(BUILD)/checks/clock_arrivals
CLOCK_TARGETS ?= flow/segment_finder/clock_targets.tcl
CLOCK_CORNERS ?= $(CORNERS)
CLOCK_SDC ?= $(segment_finder_sdc)
CLOCK_MACRO_LEFS ?= $(call views_lef,segment_finder)
CLOCK_MACRO_LIBS ?= $(call views_lib,segment_finder)
CLOCK_BLOCK_VIEWS ?= $(call block_views,segment_finder)

# One corner's session: corner, targets file (none for figures alone) and report folder
clock_arrivals = env CORNER=$(1) INPUT_DB=$(CLOCK_LAYOUT)/segment_finder.odb SDC_FILE=$(CLOCK_SDC) SIGNOFF_MODE=func \
    MACRO_LEFS="$(CLOCK_MACRO_LEFS)" MACRO_LIBS="$(CLOCK_MACRO_LIBS)" BLOCK_VIEWS="$(CLOCK_BLOCK_VIEWS)" \
    SPEF=$(CLOCK_LAYOUT)/segment_finder.$(1).spef CLOCK_TARGETS=$(2) THREADS=$(THREADS) DONT_USE="$(DONT_USE)" \
    REPORT=$(3)/$(1).txt $(TIMER) scripts/clock_arrivals.tcl > $(3)/$(1).log 2>&1

check-clock-arrivals: $(CLOCK_MACRO_LIBS)
	rm -rf $(CLOCK_REPORTS)
	mkdir -p $(CLOCK_REPORTS)
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_arrivals,$(corner),$(CLOCK_TARGETS),$(CLOCK_REPORTS)) \
	    || { grep -hs "^FAIL" $(CLOCK_REPORTS)/$(corner).txt || tail -5 $(CLOCK_REPORTS)/$(corner).log; exit 1; } ;)
	cat $(CLOCK_REPORTS)/*.txt

# Release 1.2's own figures, from which the targets file takes them: its routed top in the release
# chain's copy, with the copy's constraints and views and release 1.1's engine, and no bound.
RELEASE_CLOCK_BUILD ?= ../release_1.2/build
RELEASE_CLOCK_SOURCE ?= ../release_1.2
RELEASE_CLOCK_ENGINE ?= ../release_1.1/build/fit_engine/abstract/fit_engine

release-clock-arrivals:
	$(MAKE) --no-print-directory check-clock-arrivals CLOCK_TARGETS= CLOCK_REPORTS=$(BUILD)/checks/clock_arrivals_1.2 \
	    CLOCK_LAYOUT=$(RELEASE_CLOCK_BUILD)/segment_finder/final \
	    CLOCK_SDC=$(RELEASE_CLOCK_SOURCE)/constraints/segment_finder.sdc \
	    CLOCK_MACRO_LEFS="$(foreach memory,$(segment_finder_memories),$(RELEASE_CLOCK_BUILD)/views/$(memory).lef) $(RELEASE_CLOCK_ENGINE).lef" \
	    CLOCK_MACRO_LIBS="$(foreach memory,$(segment_finder_memories),$(RELEASE_CLOCK_BUILD)/views/$(memory).lib)" \
	    CLOCK_BLOCK_VIEWS=$(RELEASE_CLOCK_ENGINE)

# Targets that every real layout breaks: release 1.2's figures 2 ns later and a limit of 1 ns at ss.
# The check must fail at ss with exit code 1 and name each bound in the list beside them.
clock_arrivals_bad := tests/cases/clock_arrivals_bad
clock_arrivals_bad_reports := $(BUILD)/clock_arrivals_bad

check-clock-arrivals-bad: $(CLOCK_MACRO_LIBS)
	rm -rf $(clock_arrivals_bad_reports)
	mkdir -p $(clock_arrivals_bad_reports)
	$(call clock_arrivals,ss_100C_1v60,$(clock_arrivals_bad)/clock_targets.tcl,$(clock_arrivals_bad_reports)); \
	    test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(clock_arrivals_bad_reports)/ss_100C_1v60.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(clock_arrivals_bad)/expected.txt
	@echo "clock arrival check fails on the late targets as it must"

.PHONY: check-clock-arrivals release-clock-arrivals check-clock-arrivals-bad

RELEASE_CHECKS_BAD += check-clock-arrivals-bad
