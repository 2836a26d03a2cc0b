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
