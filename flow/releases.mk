# RELEASES
# The tree is release 1.0, the frozen design. Each later release stands in eco/RELEASE/: the patch of
# every file of the tree that it changes, its new files, its own sign-off configurations and the
# hashes of its final DEFs. Its copy, build/release_RELEASE, is the tree with the patches of every
# release up to it applied in order, and builds its layouts in build/release_RELEASE/build, from those
# of the release before for an ECO (1.1, 1.2) or from its own RTL for a new implementation (2.0), whose
# sign-off still compares it with the release before. Only the tree runs the chain.
ifeq ($(RELEASE),1.0)

RELEASES := 1.1 1.2 2.0
LATEST := $(lastword $(RELEASES))

release_copy = $(BUILD)/release_$(1)
release_build = $(if $(filter 1.0,$(1)),$(BUILD),$(call release_copy,$(1))/build)
release_hashes = $(if $(filter 1.0,$(1)),flow/release.sha256,eco/$(1)/release.sha256)

# A bench release (2.1) changes no design file and builds the layouts of the release before again, to the
# same hashes. It is added here, below the lines that release 2.0's patch holds as its context.
RELEASES += 2.1

# A layout release (3.0) is laid out again from the RTL and bench of the release before, for another
# outline. Releases 2.1 and 3.0 are both products, each signed off with its own checks.
RELEASES += 3.0
PRODUCTS := 2.1 3.0

# A speed grade (4.0, 120 MHz) is a design release on the product that it grades: its copy is release
# 2.1's with 4.0's patch, and skips 3.0, which is a product of its own. The three products are each
# signed off with their own checks.
RELEASES += 4.0
release_base_4.0 := 2.1
PRODUCTS += 4.0

# A bench release on the speed grade (4.1) signs the grade off at its own clocks on 4.0's layouts and
# takes 4.0's place as the 120 MHz product, as 2.1 took 2.0's. 4.0 is still built and checked by hash.
RELEASES += 4.1
release_base_4.1 := 4.0
PRODUCTS := $(filter-out 4.0,$(PRODUCTS)) 4.1

# The reset mend of the three products (2.2 on 2.1, 3.1 on 3.0, 4.2 on 4.1) is a design release on each:
# the same RTL change, each product's top laid out again with its own flow, the engines kept. The three
# take the products' places, and 2.1, 3.0 and 4.1 are still built and checked by hash.
RELEASES += 2.2 3.1 4.2
release_base_2.2 := 2.1
release_base_3.1 := 3.0
release_base_4.2 := 4.1
PRODUCTS := 2.2 3.1 4.2
LATEST := $(lastword $(RELEASES))
releases_up_to = $(firstword $(2))$(if $(filter $(1),$(firstword $(2))),, $(call releases_up_to,$(1),$(wordlist 2,99,$(2))))
previous_release = $(lastword 1.0 $(filter-out $(1),$(call releases_up_to,$(1),$(RELEASES))))
release_lineage = $(if $(release_base_$(1)),$(call release_lineage,$(release_base_$(1))) $(1),$(call releases_up_to,$(1),$(RELEASES)))

# Every stage of the chain runs at the release runs' thread count, in a make that sees none of this
# one's flags, exports or command-line variables, so that each release's layout repeats exactly.
RELEASE_THREADS := 8
release_unset = MAKEFLAGS MAKEOVERRIDES MFLAGS MAKELEVEL MAKE_TERMOUT MAKE_TERMERR GNUMAKEFLAGS \
    BUILD THREADS TECH_LEF CELL_LEF DONT_USE LAYOUT_FROM ABSTRACT_SOURCE \
    $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))
release_make = env $(addprefix -u ,$(sort $(release_unset))) PDK_ROOT=$(PDK_ROOT) \
    make --no-print-directory -C $(1) THREADS=$(RELEASE_THREADS)

# The final DEFs of a release against the hashes of its sign-off run, before the next release reads them
check_release_hashes = cd $(1) && sha256sum --check --strict $(abspath $(2)) \
    || { echo "release $(3): the final DEFs in $(1) differ from those of its sign-off run"; exit 1; }

release-1.0:
	$(if $(filter command line,$(origin THREADS)),@echo "release chain: layouts run at $(RELEASE_THREADS) threads and THREADS=$(THREADS) serves the sign-off only")
	$(call release_make,.) release-layout
	$(call check_release_hashes,$(BUILD),$(call release_hashes,1.0),1.0)

define release_rules
release-$(1)-source:
	python3 scripts/release_copy.py apply --out $(call release_copy,$(1)) $(call release_lineage,$(1))

release-$(1): release-$(call previous_release,$(1)) release-$(1)-source
	$(call release_make,$(call release_copy,$(1))) release-layout
	$(call check_release_hashes,$(call release_build,$(1)),$(call release_hashes,$(1)),$(1))

.PHONY: release-$(1)-source release-$(1)
endef

$(foreach release,$(RELEASES),$(eval $(call release_rules,$(release))))

# POWER BASELINE OF RELEASE 2.0
# Release 1.2 at full rate: release 1.1's engine on its passthrough run and release 1.2's top over the
# traffic window, with the whole-run and stopped-core figures beside them, each in its copy with --only
# power, and the split of each full-rate figure by unit and cell class. The top's configurations give the
# engine's power as a figure, which must equal what the engine runs measured.
baseline_configs := eco/2.0/baseline
baseline_out := $(BUILD)/power_baseline
baseline_engine_runs := $(baseline_configs)/fit_engine.toml:power_baseline_engine eco/1.1/fit_engine.toml:power_wholerun_engine
baseline_top_runs := segment_finder:power_baseline_top segment_finder_whole:power_wholerun_top \
    segment_finder_stopped:power_stopped_top
baseline_engine_figure = python3 scripts/power_split.py --check-figure $(call release_copy,1.1)/build/signoff/$(1)/report.json \
    $(baseline_configs)/$(2).toml

power-baseline: release-1.2
	$(foreach run,$(baseline_engine_runs),cd $(call release_copy,1.1) && $(SIGNOFF) run $(word 1,$(subst :, ,$(run))) \
	    --only power -j $(RELEASE_THREADS) --out build/signoff/$(word 2,$(subst :, ,$(run))) && cd $(CURDIR) &&) true
	$(call baseline_engine_figure,power_baseline_engine,segment_finder)
	$(call baseline_engine_figure,power_wholerun_engine,segment_finder_whole)
	$(foreach run,$(baseline_top_runs),cd $(call release_copy,1.2) && $(SIGNOFF) run $(baseline_configs)/$(word 1,$(subst :, ,$(run))).toml \
	    --only power -j $(RELEASE_THREADS) --out build/signoff/$(word 2,$(subst :, ,$(run))) && cd $(CURDIR) &&) true
	mkdir -p $(baseline_out)
	python3 scripts/power_split.py $(call release_copy,1.1)/build/signoff/power_baseline_engine/power/instances.tsv \
	    $(call release_build,1.1)/fit_engine/final/fit_engine.v --clocks clk \
	    --title "Release 1.2's engine (1.1's) at full rate" > $(baseline_out)/engine.txt
	python3 scripts/power_split.py $(call release_copy,1.2)/build/signoff/power_baseline_top/power/instances.tsv \
	    $(call release_build,1.2)/segment_finder/final/segment_finder.v --clocks clk fabric_clk \
	    --title "Release 1.2's top over the traffic window, engines apart" > $(baseline_out)/top.txt
	python3 scripts/power_split.py $(call release_copy,1.2)/build/signoff/power_stopped_top/power/instances.tsv \
	    $(call release_build,1.2)/segment_finder/final/segment_finder.v --clocks clk fabric_clk \
	    --title "Release 1.2's top with the core stopped, engines apart" > $(baseline_out)/top_stopped.txt
	python3 scripts/power_split.py --figures $(foreach run,power_baseline_engine power_wholerun_engine,$(call release_copy,1.1)/build/signoff/$(run)/report.json) \
	    $(foreach run,power_baseline_top power_wholerun_top power_stopped_top,$(call release_copy,1.2)/build/signoff/$(run)/report.json) \
	    > $(baseline_out)/figures.txt
	cat $(baseline_out)/figures.txt $(baseline_out)/engine.txt $(baseline_out)/top.txt

.PHONY: power-baseline

# SIGN-OFF OF THE LATEST RELEASE
# A copy lies under build/, out of reach of the locked files, so sign-off's lock comparison and its lock
# and design checks of every configuration of every release run here, where the limits files are the
# same files: the tree's configurations, each release's own and those of its power and corner runs.
# Included parts (a release's locked limits, the top's power feed, the baseline's common part) are no
# configurations themselves.
config_parts := %.limits.toml %.power.toml %/top_common.toml
release_configs := $(filter-out $(config_parts),$(sort $(wildcard signoff/*.toml signoff/corners/*.toml eco/*/*.toml \
    eco/*/corners/*.toml eco/*/baseline/*.toml eco/*/tests/*/*.toml)))
lock_name = $(subst /,_,$(basename $(1)))

check-release-locks:
	$(SIGNOFF) lock
	$(foreach config,$(release_configs),$(SIGNOFF) run $(config) --only lock,design --out $(BUILD)/signoff/lock_$(call lock_name,$(config)) &&) true

signoff: release-$(LATEST)
	$(foreach product,$(PRODUCTS),$(call release_make,$(call release_copy,$(product))) release-signoff &&) true
	$(MAKE) check-release-locks

signoff-1.0: release-1.0
	$(call release_make,.) release-signoff

# The hand-off views of each product, in its copy's build folder
handoff: release-$(LATEST)
	$(foreach product,$(PRODUCTS),$(call release_make,$(call release_copy,$(product))) handoff-views check-handoff-timing && \
	    echo "hand-off set of release $(product): $(call release_build,$(product))/handoff" &&) true

# Every release file of 2.1 and 3.0 is locked, so those releases drop in CI to sign-off's lock and design
# checks of their configurations (check-release-locks), as do 4.0 and 4.1. Of the products, release 4.2 runs
# its bench runs, coverage, mutants and bench bad cases, the first layout steps of both levels with the
# layout checks' bad cases, which stand in for the tree's, and the reset race bench on its RTL and on 4.1's.
# Release 2.2 runs its bench runs, coverage, mutants and bad cases at 12.5 ns, which also serve 3.1, whose
# RTL and bench are 2.2's, and the proof's bad case against release 1.2's RTL, whose copy it reads.
# Release 1.0's layouts are checked by hash in the release chain.
ci-releases: check-release-locks
	$(MAKE) release-1.2-source release-2.1-source release-2.2-source release-4.1-source release-4.2-source
	$(call release_make,$(call release_copy,4.2)) release-ci
	$(call release_make,$(call release_copy,2.2)) release-ci

# The hash check on final DEFs that differ from the committed ones must fail and name them.
hashes_bad := $(BUILD)/hashes_bad

ci-release-hashes-bad:
	rm -rf $(hashes_bad)
	$(foreach level,$(LEVELS),mkdir -p $(hashes_bad)/$(level)/final && \
	    echo "DESIGN $(level) ;" > $(hashes_bad)/$(level)/final/$(level).def &&) true
	( $(call check_release_hashes,$(hashes_bad),$(call release_hashes,1.0),1.0) ) > $(hashes_bad)/check.log 2>&1; \
	    test $$? -ne 0
	grep -q "segment_finder/final/segment_finder.def: FAILED" $(hashes_bad)/check.log
	grep -q "release 1.0: the final DEFs in $(hashes_bad) differ" $(hashes_bad)/check.log
	@echo "the release hash check fails on changed final DEFs as it must"

# From release 2.0 on a design release changes no bench file. In a scratch tree, a patch written from a
# copy whose bench, bench runs and model were edited must be refused with nothing written, and a
# hand-made release whose patch edits the bench must not apply.
bench_bad := $(BUILD)/bench_locked_bad
eco_listing = find $(1) -type f | sort | xargs -r sha256sum

ci-release-bench-bad:
	rm -rf $(bench_bad)
	python3 scripts/release_copy.py apply --out $(bench_bad)/tree
	cd $(bench_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(bench_bad))/copy 1.1 1.2
	cp $(bench_bad)/copy/tb/fit_engine_tb.sv $(bench_bad)/fit_engine_tb.sv
	echo "// edited" >> $(bench_bad)/copy/tb/fit_engine_tb.sv
	echo "# edited" >> $(bench_bad)/copy/model/segment_model.py
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	    design["bench"]["plusargs"].pop(); json.dump(design, open(path, "w"), indent=2)' $(bench_bad)/copy/designs/fit_engine.json
	mkdir -p $(bench_bad)/tree/eco/2.0
	$(call eco_listing,$(bench_bad)/tree/eco) > $(bench_bad)/eco_before.txt
	cd $(bench_bad)/tree && python3 scripts/release_copy.py diff --edited $(abspath $(bench_bad))/copy 2.0 --before 1.1 1.2 \
	    > $(abspath $(bench_bad))/diff.log 2>&1; test $$? -eq 1
	grep -qF "tb/fit_engine_tb.sv is part of the bench, which a design release may not change" $(bench_bad)/diff.log
	grep -qF "model/segment_model.py is part of the bench, which a design release may not change" $(bench_bad)/diff.log
	grep -qF "designs/fit_engine.json changes the bench runs of a design beyond their clock period option" $(bench_bad)/diff.log
	grep -qF "refused, nothing written" $(bench_bad)/diff.log
	$(call eco_listing,$(bench_bad)/tree/eco) | cmp -s - $(bench_bad)/eco_before.txt
	mkdir -p $(bench_bad)/tree/eco/9.0
	cd $(bench_bad) && diff -u --label a/tb/fit_engine_tb.sv --label b/tb/fit_engine_tb.sv \
	    fit_engine_tb.sv copy/tb/fit_engine_tb.sv > tree/eco/9.0/release.patch; test $$? -eq 1
	cd $(bench_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(bench_bad))/copy_9 1.1 1.2 9.0 \
	    > $(abspath $(bench_bad))/apply.log 2>&1; test $$? -eq 1
	grep -qF "eco/9.0 is a design release and changes bench files: tb/fit_engine_tb.sv" $(bench_bad)/apply.log
	@echo "the release copy script refuses a design release that edits the bench as it must"

# A bench release changes no design file. A patch written from a copy of 2.0 whose RTL, clock
# description and placement density were edited must be refused with nothing written, and a hand-made
# bench release whose patch edits the RTL must not apply.
kind_bad := $(BUILD)/bench_release_bad

ci-release-kind-bad:
	rm -rf $(kind_bad)
	python3 scripts/release_copy.py apply --out $(kind_bad)/tree
	cd $(kind_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(kind_bad))/copy 1.1 1.2 2.0
	cp $(kind_bad)/copy/rtl/result_station.sv $(kind_bad)/result_station.sv
	echo "// edited" >> $(kind_bad)/copy/rtl/result_station.sv
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	    design["clocks"][0]["target_ns"] = 12.0; json.dump(design, open(path, "w"), indent=2)' $(kind_bad)/copy/designs/fit_engine.json
	sed -i 's/^fit_engine_density := .*/fit_engine_density := 0.55/' $(kind_bad)/copy/Makefile
	mkdir -p $(kind_bad)/tree/eco/9.1
	echo bench > $(kind_bad)/tree/eco/9.1/kind
	$(call eco_listing,$(kind_bad)/tree/eco) > $(kind_bad)/eco_before.txt
	cd $(kind_bad)/tree && python3 scripts/release_copy.py diff --edited $(abspath $(kind_bad))/copy 9.1 --before 1.1 1.2 2.0 \
	    > $(abspath $(kind_bad))/diff.log 2>&1; test $$? -eq 1
	grep -qF "rtl/result_station.sv is a design file, which a bench release may not change" $(kind_bad)/diff.log
	grep -qF "designs/fit_engine.json changes the design part of a design's description" $(kind_bad)/diff.log
	grep -qF "Makefile changes the synthesis or layout settings fit_engine_density" $(kind_bad)/diff.log
	grep -qF "refused, nothing written" $(kind_bad)/diff.log
	$(call eco_listing,$(kind_bad)/tree/eco) | cmp -s - $(kind_bad)/eco_before.txt
	mkdir -p $(kind_bad)/tree/eco/9.2
	echo bench > $(kind_bad)/tree/eco/9.2/kind
	cd $(kind_bad) && diff -u --label a/rtl/result_station.sv --label b/rtl/result_station.sv \
	    result_station.sv copy/rtl/result_station.sv > tree/eco/9.2/release.patch; test $$? -eq 1
	cd $(kind_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(kind_bad))/copy_9 1.1 1.2 2.0 9.2 \
	    > $(abspath $(kind_bad))/apply.log 2>&1; test $$? -eq 1
	grep -qF "eco/9.2 is a bench release and changes design files: rtl/result_station.sv" $(kind_bad)/apply.log
	@echo "the release copy script refuses a bench release that edits a design file as it must"

# A layout release keeps the RTL and bench of the release before. A patch written from a copy of 2.1
# whose RTL, bench, model, bench data and bench runs were edited must be refused with nothing written,
# and must not name the placement density, which a layout release may change. A hand-made layout release
# whose patch edits the RTL must not apply.
layout_bad := $(BUILD)/layout_release_bad

ci-release-layout-bad:
	rm -rf $(layout_bad)
	python3 scripts/release_copy.py apply --out $(layout_bad)/tree
	cd $(layout_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(layout_bad))/copy 1.1 1.2 2.0 2.1
	cp $(layout_bad)/copy/rtl/result_station.sv $(layout_bad)/result_station.sv
	echo "// edited" >> $(layout_bad)/copy/rtl/result_station.sv
	echo "// edited" >> $(layout_bad)/copy/tb/fit_engine_tb.sv
	echo "# edited" >> $(layout_bad)/copy/model/segment_model.py
	echo "00" >> $(layout_bad)/copy/tests/cases/engine_edges.hex
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	    design["bench"]["plusargs"].pop(); json.dump(design, open(path, "w"), indent=2)' $(layout_bad)/copy/designs/fit_engine.json
	sed -i 's/^fit_engine_density := .*/fit_engine_density := 0.55/' $(layout_bad)/copy/Makefile
	grep -q "^fit_engine_density := 0.55$$" $(layout_bad)/copy/Makefile
	mkdir -p $(layout_bad)/tree/eco/9.3
	echo layout > $(layout_bad)/tree/eco/9.3/kind
	$(call eco_listing,$(layout_bad)/tree/eco) > $(layout_bad)/eco_before.txt
	cd $(layout_bad)/tree && python3 scripts/release_copy.py diff --edited $(abspath $(layout_bad))/copy 9.3 --before 1.1 1.2 2.0 2.1 \
	    > $(abspath $(layout_bad))/diff.log 2>&1; test $$? -eq 1
	grep -qF "rtl/result_station.sv is a design or bench file, which a layout release may not change" $(layout_bad)/diff.log
	grep -qF "tb/fit_engine_tb.sv is a design or bench file, which a layout release may not change" $(layout_bad)/diff.log
	grep -qF "model/segment_model.py is a design or bench file, which a layout release may not change" $(layout_bad)/diff.log
	grep -qF "tests/cases/engine_edges.hex is a design or bench file, which a layout release may not change" $(layout_bad)/diff.log
	grep -qF "designs/fit_engine.json is a design's description (its file lists and bench runs), which a layout release" \
	    $(layout_bad)/diff.log
	grep -qF "refused, nothing written" $(layout_bad)/diff.log
	! grep -qF "Makefile" $(layout_bad)/diff.log
	$(call eco_listing,$(layout_bad)/tree/eco) | cmp -s - $(layout_bad)/eco_before.txt
	mkdir -p $(layout_bad)/tree/eco/9.4
	echo layout > $(layout_bad)/tree/eco/9.4/kind
	cd $(layout_bad) && diff -u --label a/rtl/result_station.sv --label b/rtl/result_station.sv \
	    result_station.sv copy/rtl/result_station.sv > tree/eco/9.4/release.patch; test $$? -eq 1
	cd $(layout_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(layout_bad))/copy_9 1.1 1.2 2.0 2.1 9.4 \
	    > $(abspath $(layout_bad))/apply.log 2>&1; test $$? -eq 1
	grep -qF "eco/9.4 is a layout release and changes design or bench files: rtl/result_station.sv" $(layout_bad)/apply.log
	@echo "the release copy script refuses a layout release that edits a design or bench file as it must"

# A design release for another clock period runs every bench run at that period, and changes nothing
# else of the bench runs. A copy of 2.1 whose runs all gain +period_ns=8.333 gives a patch; one whose top
# runs also lose a run must be refused for the top's description alone, with nothing written, and a
# hand-made release whose patch changes a run's seed beside its period must not apply.
period_bad := $(BUILD)/period_release_bad
add_period = python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
    design["bench"]["plusargs"] = [run + " +period_ns=8.333" for run in design["bench"]["plusargs"]]; \
    json.dump(design, open(path, "w"), indent=2)'

ci-release-period-bad:
	rm -rf $(period_bad)
	python3 scripts/release_copy.py apply --out $(period_bad)/tree
	cd $(period_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(period_bad))/copy 1.1 1.2 2.0 2.1
	$(foreach level,$(LEVELS),$(add_period) $(period_bad)/copy/designs/$(level).json &&) true
	mkdir -p $(period_bad)/tree/eco/9.5
	cd $(period_bad)/tree && python3 scripts/release_copy.py diff --edited $(abspath $(period_bad))/copy 9.5 --before 1.1 1.2 2.0 2.1 \
	    > $(abspath $(period_bad))/diff_good.log 2>&1
	grep -qF "+period_ns=8.333" $(period_bad)/tree/eco/9.5/release.patch
	cd $(period_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(period_bad))/copy_95 1.1 1.2 2.0 2.1 9.5 \
	    > $(abspath $(period_bad))/apply_good.log 2>&1
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	    design["bench"]["plusargs"].pop(); json.dump(design, open(path, "w"), indent=2)' $(period_bad)/copy/designs/segment_finder.json
	mkdir -p $(period_bad)/tree/eco/9.6
	$(call eco_listing,$(period_bad)/tree/eco) > $(period_bad)/eco_before.txt
	cd $(period_bad)/tree && python3 scripts/release_copy.py diff --edited $(abspath $(period_bad))/copy 9.6 --before 1.1 1.2 2.0 2.1 \
	    > $(abspath $(period_bad))/diff.log 2>&1; test $$? -eq 1
	grep -qF "designs/segment_finder.json changes the bench runs of a design beyond their clock period option" $(period_bad)/diff.log
	! grep -qF "designs/fit_engine.json" $(period_bad)/diff.log
	grep -qF "refused, nothing written" $(period_bad)/diff.log
	$(call eco_listing,$(period_bad)/tree/eco) | cmp -s - $(period_bad)/eco_before.txt
	mkdir -p $(period_bad)/tree/eco/9.7
	sed 's/+seed=2 +period_ns=8.333/+seed=3 +period_ns=8.333/' $(period_bad)/tree/eco/9.5/release.patch > $(period_bad)/tree/eco/9.7/release.patch
	! cmp -s $(period_bad)/tree/eco/9.5/release.patch $(period_bad)/tree/eco/9.7/release.patch
	cd $(period_bad)/tree && python3 scripts/release_copy.py apply --out $(abspath $(period_bad))/copy_97 1.1 1.2 2.0 2.1 9.7 \
	    > $(abspath $(period_bad))/apply.log 2>&1; test $$? -eq 1
	grep -qF "eco/9.7 is a design release and changes bench files: designs/" $(period_bad)/apply.log
	@echo "the release copy script takes a design release's clock period option and refuses any other bench run change as it must"

.PHONY: ci-release-bench-bad ci-release-kind-bad ci-release-layout-bad ci-release-period-bad

# The test command: the tools, the release scripts' bad cases, and each product's source checks, bad
# cases and first layout steps in its copy.
ci: tools-check
	$(MAKE) ci-release-hashes-bad ci-release-bench-bad ci-release-kind-bad ci-release-layout-bad ci-release-period-bad \
	    ci-releases
	@echo "CI PASS"

.PHONY: release-1.0 check-release-locks signoff signoff-1.0 handoff ci-releases ci-release-hashes-bad ci

endif
