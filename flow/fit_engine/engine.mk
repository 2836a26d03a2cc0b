# FLOORPLAN CHECK
# The engine's placed layout against its frozen outline, pin and scan plan.
engine-floorplan-check: $(BUILD)/fit_engine/place/fit_engine.odb
	python3 scripts/check_engine_floorplan.py $(BUILD)/fit_engine/place/fit_engine.def \
	    --settings flow/fit_engine/settings.tcl --limits signoff/fit_engine.limits.toml --lef $(CELL_LEF)

# A hand-made layout with one fault of each kind. The check must fail on it with exit code 1 and
# name every fault in the list beside it.
engine_floorplan_bad := tests/cases/floorplan_bad_engine

ci-engine-floorplan-bad:
	mkdir -p $(BUILD)/floorplan_bad_engine
	python3 scripts/check_engine_floorplan.py $(engine_floorplan_bad)/fit_engine.def \
	    --settings flow/fit_engine/settings.tcl --limits signoff/fit_engine.limits.toml \
	    --lef $(CELL_LEF) > $(BUILD)/floorplan_bad_engine/check.txt; test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/floorplan_bad_engine/check.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(engine_floorplan_bad)/expected.txt
	@echo "engine floorplan check fails on the bad layout as it must"

.PHONY: engine-floorplan-check ci-engine-floorplan-bad

# SPARE CELLS
# Release 1.1's engine: release 1.0's routed engine with spare cells added, read by the fill stage.
$(eval $(call layout_rules,fit_engine,spares,INPUT_DB=$(call base_final,fit_engine).odb,$(call base_final,fit_engine).odb))

# SPARE CELL CHECK
# The spares of a final layout: names, each cluster's mix, tied inputs, open outputs, clocks, scan
# chains, the reach over the free rows and their share of the logic cells.
check-spares-engine: $(BUILD)/fit_engine/final/fit_engine.odb
	python3 scripts/check_spares.py $(BUILD)/fit_engine/final/fit_engine.def \
	    --settings flow/fit_engine/settings.tcl --lef $(CELL_LEF)

# A hand-made layout with one fault of each kind. The check must fail on it with exit code 1 and
# name every fault in the list beside it.
spares_bad := tests/cases/spares_bad

ci-spares-bad:
	mkdir -p $(BUILD)/spares_bad
	python3 scripts/check_spares.py $(spares_bad)/spare_case.def --settings $(spares_bad)/settings.tcl \
	    --lef $(CELL_LEF) > $(BUILD)/spares_bad/check.txt; test $$? -eq 1
	while read -r fault; do \
	    grep -qF -- "$$fault" $(BUILD)/spares_bad/check.txt || { echo "not found: $$fault"; exit 1; }; \
	done < $(spares_bad)/expected.txt
	@echo "spare cell check fails on the bad layout as it must"

.PHONY: check-spares-engine ci-spares-bad

# SPARE CELL TRIAL
# A metal-only change on a copy of the 1.1 engine: one spare buffer wired ahead of a load with slack
# to spare, the touched nets routed again, and the DEF and GDS written into build/fit_engine/trial/.
# No release step reads it.
spare_trial := $(BUILD)/fit_engine/trial

spare-trial: $(BUILD)/fit_engine/final/fit_engine.odb
	rm -rf $(spare_trial)
	mkdir -p $(spare_trial)
	cp $(BUILD)/fit_engine/final/fit_engine.odb $(spare_trial)/start.odb
	$(call lay_out,fit_engine,trial,INPUT_DB=$(spare_trial)/start.odb $(call stage_environment,fit_engine,trial) \
	    CLOCK_TREE_BUILT=1,flow/fit_engine/trial.tcl)
	klayout -zz -r scripts/def_to_gds.py -rd def=$(spare_trial)/fit_engine.def -rd lefs="$(TECH_LEF) $(CELL_LEF)" \
	    -rd gds=$(KIT)/gds/sky130_fd_sc_hd.gds -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
	    -rd out=$(spare_trial)/fit_engine.gds > $(spare_trial)/gds.log 2>&1 || { tail -20 $(spare_trial)/gds.log; exit 1; }
	cat $(spare_trial)/trial.txt

.PHONY: spare-trial
