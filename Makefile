SHELL := /bin/bash
BUILD ?= build
RELEASE := 1.0
THREADS ?= 8
PDK_ROOT ?= /opt/pdk

export PDK_ROOT THREADS TECH_LEF CELL_LEF

.DEFAULT_GOAL := engine-place

# KIT
KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
MEMORY_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LIB_SLOW := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Probes, low-power cells and enable flops are never placed. and2_0 beside an o21ai broke the kit's
# npc.2 rule at every one of six places in the first two routed engines, so it is left out too. Synthesis also keeps off
# the scan flops, which the scan swap puts in.
DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__and2_0
DONT_USE_SYNTH := $(DONT_USE) sky130_fd_sc_hd__sdf*

export DONT_USE

# LEVELS
LEVELS := fit_engine segment_finder
STAGES := synth floorplan scan_swap global_place scan_stitch place cts route eco final

# Stages behind the clock tree read the SDC with clock_tree_built set.
TREE_STAGES := route eco final

design_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(1).json)

fit_engine_short := engine
fit_engine_rtl := $(call design_files,fit_engine)
fit_engine_sdc := constraints/fit_engine.sdc
fit_engine_clocks := clk
fit_engine_resets := rst_n
fit_engine_test_inputs := scan_en
fit_engine_blackboxes :=
fit_engine_blocks :=
fit_engine_memories :=
fit_engine_scan_chains := 2
# The outline is frozen in flow/fit_engine/settings.tcl.
fit_engine_density := 0.60

segment_finder_short := top
segment_finder_rtl := $(call design_files,segment_finder)
segment_finder_sdc := constraints/segment_finder.sdc
segment_finder_clocks := clk fabric_clk
segment_finder_resets := rst_n ahb_hresetn
segment_finder_test_inputs := scan_en test_mode
segment_finder_blackboxes := fit_engine
segment_finder_blocks := fit_engine
segment_finder_memories := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
segment_finder_scan_chains := 8
segment_finder_density := 0.60

# MEMORY VIEWS
# Run-time copies of the memories' Liberty and LEF, without the address slew limit and with antenna
# areas on the inputs; they are never committed.
$(BUILD)/views/%.lib $(BUILD)/views/%.lef &: scripts/macro_views.py
	python3 scripts/macro_views.py $(MEMORY_KIT) $* $(BUILD)/views

# BLOCK VIEWS
# A hardened block's LEF and its timing views, one a corner, as the block's abstract stage writes them.
block_lef = $(foreach block,$($(1)_blocks),$(BUILD)/$(block)/abstract/$(block).lef)
block_views = $(foreach block,$($(1)_blocks),$(BUILD)/$(block)/abstract/$(block))
block_lib_slow = $(foreach block,$(call block_views,$(1)),$(block)_ss_100C_1v60.lib)
block_libs = $(foreach block,$(call block_views,$(1)),$(foreach corner,$(CORNERS),$(block)_$(corner).lib))

views_lib = $(foreach memory,$($(1)_memories),$(BUILD)/views/$(memory).lib)
views_lef = $(foreach memory,$($(1)_memories),$(BUILD)/views/$(memory).lef) $(call block_lef,$(1))

include tools/flow.mk

# STAGES
# Each stage writes build/LEVEL/STAGE/ and runs again only when the content of its inputs changes, as
# scripts/stamp.py rewrites the stage's key file just then. A stage runs flow/LEVEL/STAGE.tcl where that
# file exists, else flow/common/STAGE.tcl, so a level's own floorplan and placement go into flow/LEVEL/.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

stage_values = $(1) $(2) chains=$($(1)_scan_chains) density=$($(1)_density) dont_use=$(DONT_USE)

stage_environment = DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) SDC_FILE=$($(1)_sdc) \
    MACRO_LEFS="$(call views_lef,$(1))" MACRO_LIBS="$(call views_lib,$(1))" BLOCK_VIEWS="$(call block_views,$(1))" \
    SCAN_CHAINS=$($(1)_scan_chains) PLACE_DENSITY=$($(1)_density) \
    CLOCK_TREE_BUILT=$(if $(filter $(2),$(TREE_STAGES)),1,0)

define synth_rules
$(BUILD)/$(1)/synth/key: $(call views_lib,$(1)) $(call views_lef,$(1)) FORCE
	@python3 scripts/stamp.py $$@ $$($(1)_rtl) $$($(1)_sdc) tools/synth.tcl $(call views_lib,$(1)) $(call views_lef,$(1)) \
	    $(call block_lib_slow,$(1)) \
	    --value "$(1) blackboxes=$$($(1)_blackboxes) resets=$$($(1)_resets) dont_use=$$(DONT_USE_SYNTH)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/key
	$$(call synthesize,$(1))

$$($(1)_short)-synth: $(BUILD)/$(1)/synth/$(1).v
.PHONY: $$($(1)_short)-synth
endef

# A layout stage: level, stage, what it reads (NETLIST or INPUT_DB) and the file behind that.
define layout_rules
$(BUILD)/$(1)/$(2)/key: $(4) $(call views_lib,$(1)) $(call views_lef,$(1)) FORCE
	@python3 scripts/stamp.py $$@ $(4) $$(call stage_script,$(1),$(2)) $$($(1)_sdc) \
	    $(call views_lib,$(1)) $(call views_lef,$(1)) $(call block_libs,$(1)) --value "$$(call stage_values,$(1),$(2))"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/$(2)/key
	$$(call lay_out,$(1),$(2),$(3) $$(call stage_environment,$(1),$(2)),$$(call stage_script,$(1),$(2)))

$$($(1)_short)-$(2): $(BUILD)/$(1)/$(2)/$(1).odb
.PHONY: $$($(1)_short)-$(2)
endef

define level_rules
$(eval $(call synth_rules,$(1)))
$(eval $(call layout_rules,$(1),floorplan,NETLIST=$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/synth/$(1).v))
$(foreach index,2 3 4 5 6 7 8 9,$(eval $(call layout_rules,$(1),$(word $(index),$(wordlist 2,99,$(STAGES))),INPUT_DB=$(BUILD)/$(1)/$(word $(index),$(STAGES))/$(1).odb,$(BUILD)/$(1)/$(word $(index),$(STAGES))/$(1).odb)))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# GDS
# The routed DEF with the cells' and macros' own layouts, by the kit's LEF and DEF layer map.
block_gds = $(foreach block,$($(1)_blocks),$(BUILD)/$(block)/final/$(block).gds)
memory_gds = $(foreach memory,$($(1)_memories),$(MEMORY_KIT)/gds/$(memory).gds)

# The merge takes the memories' own LEF: with the run-time copies KLayout placed every flipped memory
# one macro height off, which sign-off's LVS found.
memory_lef = $(foreach memory,$($(1)_memories),$(MEMORY_KIT)/lef/$(memory).lef)

# The merge runs again only when the content of the DEF, a merged block's GDS or the script changes, so
# that a block's GDS stays the one its own sign-off judged.
define gds_rules
$(BUILD)/$(1)/final/gds.key: $(BUILD)/$(1)/final/$(1).odb $(call block_gds,$(1)) FORCE
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/final/$(1).def $(call block_gds,$(1)) scripts/def_to_gds.py

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.key
	klayout -zz -r scripts/def_to_gds.py -rd def=$(BUILD)/$(1)/final/$(1).def \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(call memory_lef,$(1)) $(call block_lef,$(1))" \
	    -rd gds="$(KIT)/gds/sky130_fd_sc_hd.gds $(call memory_gds,$(1)) $(call block_gds,$(1))" \
	    -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -rd out=$$@ > $(BUILD)/$(1)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }

$$($(1)_short)-gds: $(BUILD)/$(1)/final/$(1).gds
.PHONY: $$($(1)_short)-gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# PICTURES
# Each level's routed layout as OpenROAD draws it, for the run records and the README.
PICTURE_WIDTH := 900

define picture_rules
$(BUILD)/pictures/$(1).png: $(BUILD)/$(1)/final/$(1).odb scripts/layout_picture.tcl
	mkdir -p $(BUILD)/pictures
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call views_lef,$(1))" \
	    PICTURE_DEF=$(BUILD)/$(1)/final/$(1).def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$$@ \
	    openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(BUILD)/pictures/$(1).log 2>&1 \
	    || { tail -5 $(BUILD)/pictures/$(1).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

pictures: $(foreach level,$(LEVELS),$(BUILD)/pictures/$(level).png)
.PHONY: pictures

# ABSTRACT
# The engine's LEF and one timing view a corner, each corner in a session of its own, so that no view
# takes another corner's delays. ABSTRACT_SOURCE=place lets the top start before the engine is routed.
ABSTRACT_SOURCE := final

abstract_source = $(BUILD)/fit_engine/$(ABSTRACT_SOURCE)/fit_engine

$(BUILD)/fit_engine/abstract/key: $(abstract_source).odb FORCE
	@python3 scripts/stamp.py $@ $< flow/common/abstract.tcl $(fit_engine_sdc) \
	    $(if $(filter final,$(ABSTRACT_SOURCE)),$(foreach corner,$(CORNERS),$(abstract_source).$(corner).spef)) \
	    --value "$(CORNERS)"

$(BUILD)/fit_engine/abstract/fit_engine.lef: $(BUILD)/fit_engine/abstract/key
	$(foreach corner,$(CORNERS),$(call lay_out,fit_engine,abstract,INPUT_DB=$(abstract_source).odb \
	    $(call stage_environment,fit_engine,abstract) CORNERS=$(corner) SPEF=$(abstract_source).$(corner).spef \
	    CLOCK_TREE_BUILT=$(if $(filter $(ABSTRACT_SOURCE),$(TREE_STAGES)),1,0),flow/common/abstract.tcl,$(corner)) &&) true

engine-abstract: $(BUILD)/fit_engine/abstract/fit_engine.lef
.PHONY: engine-abstract

# HAND-OFF
# The top's views for chip integration, each from the final layout of its level: the merged GDS, a LEF
# that closes the signal layers, one Liberty view a corner, both levels' netlists and parasitics, and
# the constraints of both modes with the port budgets written as numbers.
HANDOFF := $(BUILD)/handoff
top_final = $(BUILD)/segment_finder/final/segment_finder
top_views = $(BUILD)/segment_finder/abstract
engine_final = $(BUILD)/fit_engine/final/fit_engine
handoff_macros := $(segment_finder_blocks) $(segment_finder_memories)
handoff_checks = $(BUILD)/checks/handoff

$(top_views)/key: $(top_final).odb FORCE
	@python3 scripts/stamp.py $@ $< flow/common/abstract.tcl $(segment_finder_sdc) \
	    $(foreach corner,$(CORNERS),$(top_final).$(corner).spef) --value "$(CORNERS)"

$(top_views)/segment_finder.lef: $(top_views)/key
	$(foreach corner,$(CORNERS),$(call lay_out,segment_finder,abstract,INPUT_DB=$(top_final).odb \
	    $(call stage_environment,segment_finder,abstract) CORNERS=$(corner) SPEF=$(top_final).$(corner).spef \
	    CLOCK_TREE_BUILT=1,flow/common/abstract.tcl,$(corner)) &&) true

handoff-views: top-gds $(top_views)/segment_finder.lef
	rm -rf $(HANDOFF) $(handoff_checks)
	mkdir -p $(HANDOFF) $(handoff_checks)
	klayout -zz -r scripts/check_gds.py -rd gds=$(top_final).gds -rd def=$(top_final).def \
	    -rd cells="$(handoff_macros)" > $(handoff_checks)/gds.txt 2>&1 || { cat $(handoff_checks)/gds.txt; exit 1; }
	$(call lay_out,segment_finder,handoff,INPUT_DB=$(top_final).odb $(call stage_environment,segment_finder,handoff) \
	    CORNERS=ss_100C_1v60 CLOCK_TREE_BUILT=1,flow/common/handoff_lef.tcl,lef)
	python3 scripts/check_lef.py $(BUILD)/segment_finder/handoff/segment_finder.lef --def $(top_final).def \
	    --settings flow/segment_finder/settings.tcl > $(handoff_checks)/lef.txt || { cat $(handoff_checks)/lef.txt; exit 1; }
	$(foreach mode,func shift,$(call lay_out,segment_finder,handoff,INPUT_DB=$(top_final).odb \
	    $(call stage_environment,segment_finder,handoff) SIGNOFF_MODE=$(mode) CLOCK_TREE_BUILT=1, \
	    flow/common/constraints_out.tcl,sdc_$(mode)) &&) true
	cp $(top_final).gds $(BUILD)/segment_finder/handoff/segment_finder.lef $(HANDOFF)/
	cp $(foreach corner,$(CORNERS),$(top_views)/segment_finder_$(corner).lib) $(HANDOFF)/
	cp $(top_final).v $(engine_final).v $(HANDOFF)/
	cp $(foreach corner,$(CORNERS),$(top_final).$(corner).spef $(engine_final).$(corner).spef) $(HANDOFF)/
	cp $(foreach mode,func shift,$(BUILD)/segment_finder/handoff/segment_finder_$(mode).sdc) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	cat $(handoff_checks)/gds.txt $(handoff_checks)/lef.txt

# The hand-off set in a timer session of its own: the netlists, each corner's parasitics of both
# levels and each mode's written constraints, against the engine's Liberty views for the level column.
check-handoff-timing:
	$(MAKE) check-flat-timing CHECK_TOP_LAYOUT=$(HANDOFF) CHECK_ENGINE_LAYOUT=$(HANDOFF) \
	    CHECK_TOP_SPEF=$(HANDOFF)/segment_finder.ss_100C_1v60.spef CHECK_ENGINE_SPEF=$(HANDOFF)/fit_engine.ss_100C_1v60.spef \
	    CHECK_TOP_SDC=$(HANDOFF)/segment_finder_MODE.sdc CHECK_FLAT_DIR=$(handoff_checks)/timing

# A LEF and a GDS with faults of each kind. Both checks must fail on them with exit code 1 and name
# every fault in the lists beside them.
lef_bad := tests/cases/lef_bad
gds_bad := tests/cases/gds_bad

check-handoff-bad:
	mkdir -p $(BUILD)/handoff_bad
	python3 scripts/check_lef.py $(lef_bad)/segment_finder.lef --def $(lef_bad)/segment_finder.def \
	    --settings flow/segment_finder/settings.tcl > $(BUILD)/handoff_bad/check_lef.txt; test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/handoff_bad/check_lef.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(lef_bad)/expected.txt
	klayout -zz -r $(gds_bad)/merge_faults.py -rd out=$(BUILD)/handoff_bad/segment_finder.gds
	klayout -zz -r scripts/check_gds.py -rd gds=$(BUILD)/handoff_bad/segment_finder.gds \
	    -rd def=$(gds_bad)/segment_finder.def -rd cells="$(handoff_macros)" > $(BUILD)/handoff_bad/check_gds.txt; \
	    test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/handoff_bad/check_gds.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(gds_bad)/expected.txt
	@echo "the hand-off checks fail on the bad LEF and GDS as they must"

.PHONY: handoff-views check-handoff-timing check-handoff-bad

# LEVEL RULES AND CHECKS
# A level's own make rules stand in flow/LEVEL/*.mk.
include $(wildcard $(foreach level,$(LEVELS),flow/$(level)/*.mk))
include tools/checks.mk
include tools/bench.mk

# CI
# The engine through global placement and scan stitching, then its stitched netlist against the RTL.
ci-flow: engine-scan_stitch engine-equivalence

# The test command. Sign-off's source checks of both levels, the engine's flow and proof, the top
# placed on the engine's placed views, the early sign-off of both layouts, and the floorplan check with
# its bad case, and the hand-off checks on their bad inputs. Each sign-off run gets a folder of its
# own, because a run empties its folder.
SIGNOFF := signoff
SIGNOFF_SOURCE_CHECKS := lock,design,bench,coverage,mutants

ci-source:
	$(SIGNOFF) run signoff/fit_engine.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_engine
	$(SIGNOFF) run signoff/segment_finder.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci_top

ci-early: engine-place top-place
	$(SIGNOFF) run signoff/fit_engine.toml --early $(BUILD)/fit_engine/place/fit_engine.def -j $(THREADS) \
	    --out $(BUILD)/signoff/ci_engine_early
	$(SIGNOFF) run signoff/segment_finder.toml --early $(BUILD)/segment_finder/place/segment_finder.def \
	    -j $(THREADS) --out $(BUILD)/signoff/ci_top_early

ci-floorplan: top-floorplan-check ci-floorplan-bad engine-floorplan-check ci-engine-floorplan-bad \
    top-power-sources-check ci-power-sources-bad

# The engine bench drives a passing segment into the cycle in which the engine inserts its own.
# The run is kept out of the sign-off set and must fail on the result station's collision
# assertion, with every other check of the bench met.
collision_bad := $(BUILD)/collision_bad

ci-collision-bad:
	mkdir -p $(collision_bad)
	$(ENGINE_BENCH) +test=collision +period_ns=12.5 > $(collision_bad)/run.log 2>&1; test $$? -ne 0
	grep -F "$(ASSERTION_REPORT)" $(collision_bad)/run.log | grep -qF "rtl/result_station.sv:" \
	    || { echo "the collision assertion did not fire"; exit 1; }
	grep -qF "u_result_station.collision" $(collision_bad)/run.log || { echo "no collision reported"; exit 1; }
	grep -qx "BENCH PASS" $(collision_bad)/run.log || { echo "the bench found more than the collision"; exit 1; }
	@echo "the engine bench fails on the collision assertion as it must"

# A copy of the RTL whose AHB slave decodes transfers without ahb_hready. The top bench's
# assertion that the block takes an address phase only with HREADY must fail on it.
hready_bad := $(BUILD)/hready_bad

ci-hready-bad:
	rm -rf $(hready_bad)
	mkdir -p $(hready_bad)
	cp -r rtl $(hready_bad)/rtl
	sed -i -f tests/cases/hready/ignore_hready.sed $(hready_bad)/rtl/ahb_slave.sv
	! cmp -s rtl/ahb_slave.sv $(hready_bad)/rtl/ahb_slave.sv
	sed 's#^-y rtl#-y $(hready_bad)/rtl#' tb/segment_finder.f > $(hready_bad)/segment_finder.f
	$(TOP_BENCH) $(hready_bad)/segment_finder.f +test=ahb +case=random_2 +seed=8 +period_ns=12.5 \
	    > $(hready_bad)/run.log 2>&1; test $$? -ne 0
	grep -A1 -F "$(ASSERTION_REPORT)" $(hready_bad)/run.log | grep -qF "block_waits_for_hready" \
	    || { echo "the HREADY assertion did not fire"; exit 1; }
	@echo "the top bench fails on the slave that ignores HREADY as it must"

# THIS RELEASE
# Every level from RTL to GDS with the timing ECO, the whole sign-off of each level with this release's
# configurations, the project's own checks, and the CI steps of this source tree.
release-layout: engine-gds engine-abstract top-gds

# The sign-off takes the release bars, under which nothing may be open.
RELEASE_BARS := --release

release-signoff: release-layout
	$(SIGNOFF) run signoff/fit_engine.toml -j $(THREADS) $(RELEASE_BARS)
	$(SIGNOFF) run signoff/segment_finder.toml -j $(THREADS) $(RELEASE_BARS)
	$(MAKE) checks

release-ci:
	$(MAKE) ci-source
	$(MAKE) ci-collision-bad ci-hready-bad
	$(MAKE) ci-flow
	$(MAKE) ABSTRACT_SOURCE=place ci-early ci-floorplan
	$(MAKE) check-handoff-bad

include flow/releases.mk

clean-%:
	rm -rf $(BUILD)/$*

FORCE:
.PHONY: release-layout release-signoff release-ci ci-source ci-flow ci-early ci-floorplan ci-collision-bad ci-hready-bad FORCE
.DELETE_ON_ERROR:
