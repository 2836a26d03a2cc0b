SYNTHESIS := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE := eqcheck
EQUIVALENCE_BUDGET := 1800
EQUIVALENCE_STAGE ?= scan_stitch

# SYNTHESIS
synthesize = mkdir -p $(BUILD)/$(1)/synth && \
    DESIGN=$(1) SYNTH_DIR=$(BUILD)/$(1)/synth THREADS=$(THREADS) \
    DONT_USE_SYNTH="$(DONT_USE_SYNTH)" LIB_SLOW=$(LIB_SLOW) MACRO_LIBS="$(call views_lib,$(1)) $(call block_lib_slow,$(1))" \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(call views_lef,$(1))" \
    RTL_FILES="$($(1)_rtl)" BLACKBOXES="$($(1)_blackboxes)" RESET_INPUTS="$($(1)_resets)" \
    SIGNOFF_SDC_DIR=/opt/signoff SDC_FILE=$($(1)_sdc) \
    $(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }

# LAYOUT
lay_out = mkdir -p $(BUILD)/$(1)/$(2) && \
    env $(3) $(LAYOUT_TOOL) -exit -no_splash $(4) > $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log 2>&1 \
    || { tail -20 $(BUILD)/$(1)/$(2)/$(or $(5),$(2)).log; exit 1; }

# EQUIVALENCE
# A stage's netlist, the stitched one unless EQUIVALENCE_STAGE names another, against the RTL with the test inputs held at 0. The scan outputs leave both
# designs, as the RTL ties them low and the netlist drives them from the chains. The check runs in the
# real folder under build, since eqcheck refuses a path through a link.
define equivalence_rules
$(BUILD)/$(1)/equivalence/key: $(BUILD)/$(1)/$$(EQUIVALENCE_STAGE)/$(1).odb FORCE
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/$$(EQUIVALENCE_STAGE)/$(1).v $$($(1)_rtl) tools/flow.mk \
	    $(call views_lib,$(1)) --value "$(1) $$(EQUIVALENCE_STAGE) blackboxes=$$($(1)_blackboxes)"

$(BUILD)/$(1)/equivalence/pass: $(BUILD)/$(1)/equivalence/key
	rm -rf $(BUILD)/$(1)/equivalence/in $$@
	mkdir -p $(BUILD)/$(1)/equivalence/in
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/stages
	$(SYNTHESIS) ref --top $(1) --lib $(LIB_SLOW) $(foreach lib,$(call views_lib,$(1)),--lib $(lib)) \
	    $(foreach box,$($(1)_blackboxes),--blackbox $(box)) --remove-port scan_out \
	    --findings $(BUILD)/$(1)/equivalence/in/findings.txt \
	    -o $(BUILD)/$(1)/equivalence/in/reference.v $$($(1)_rtl) > $(BUILD)/$(1)/equivalence/reference.log 2>&1
	python3 scripts/drop_ports.py $(BUILD)/$(1)/$$(EQUIVALENCE_STAGE)/$(1).v scan_out > $(BUILD)/$(1)/equivalence/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW) $(call views_lib,$(1)),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$($(1)_clocks))]"; \
	  $(if $(word 2,$($(1)_clocks)),echo "control_rule: off";) \
	  echo "constants: {$(subst |,$(space),$(subst $(space),$(comma)$(space),$(foreach input,$($(1)_test_inputs),$(input):|0)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	} > $(BUILD)/$(1)/equivalence/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equivalence) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -20 equivalence.log; exit 1; }
	touch $$@

$$($(1)_short)-equivalence: $(BUILD)/$(1)/equivalence/pass
.PHONY: $$($(1)_short)-equivalence
endef

comma := ,
space := $(subst x,,x x)
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# EQUIVALENCE WITH THE PREVIOUS RELEASE
# The synthesized netlist against the previous release's RTL, register by register, each clock gate read
# as the enable of its flops. The flops of the listed registers take their gate's clock input in the
# copy of the netlist that is checked, so their data are compared and the cycles in which they hold are
# not. Only a release whose Makefile sets PREVIOUS_RTL_ROOT, previous_rtl and LEVEL_proof_listed has
# these rules, and LEVEL_proof_names may name registers renamed since. The arguments are level, netlist,
# list and folder.
ifdef PREVIOUS_RTL_ROOT
previous_proof = ( rm -rf $(4)/in $(4)/pass $(4)/*.txt $(4)/*.log $(4)/job.yaml $(4)/report.json && mkdir -p $(4)/in && cp -r $(BUILD)/$(1)/synth/stages $(4)/in/stages && \
    { $(SYNTHESIS) ref --top $(1) --lib $(LIB_SLOW) $(foreach lib,$(call views_lib,$(1)),--lib $(lib)) \
        $(foreach box,$($(1)_blackboxes),--blackbox $(box)) --findings $(4)/in/findings.txt \
        -o $(4)/in/reference.v $(call previous_rtl,$(1)) > $(4)/reference.log 2>&1 \
        || { tail -20 $(4)/reference.log; exit 1; }; } && \
    python3 scripts/ungate_registers.py $(3) $(4)/in/reference.v $(2) --lib $(LIB_SLOW) \
        $(foreach lib,$(call views_lib,$(1)),--lib $(lib)) $(foreach clock,$($(1)_clocks),--clock $(clock)) \
        $(if $($(1)_proof_names),--names $($(1)_proof_names)) --out $(4)/in/netlist.v --report $(4)/registers.txt && \
    { echo "input_paths:"; \
      echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
      echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIB_SLOW) $(call views_lib,$(1)),'$(abspath $(lib))'))]"; \
      echo "registers: paired"; \
      echo "clock_gates: as_enables"; \
      echo "golden_x: free"; \
      echo "coarse_cells: true"; \
      echo "clock: [$(subst $(space),$(comma)$(space),$($(1)_clocks))]"; \
      $(if $(word 2,$($(1)_clocks)),echo "control_rule: off";) \
      echo "constants: {$(subst |,$(space),$(subst $(space),$(comma)$(space),$(foreach input,$($(1)_test_inputs),$(input):|0)))}"; \
      echo "hints: ['in/stages']"; \
      echo "report_json: 'report.json'"; \
      echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
      echo "threads: $(THREADS)"; \
    } > $(4)/job.yaml && \
    cd $$(realpath $(4)) || exit 1; \
    $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; status=$$?; \
    { echo "$(1): $(2) against the RTL of $(PREVIOUS_RTL_ROOT), listed registers of $(3)"; \
      sed "/^$$/q" registers.txt | grep .; \
      case $$status in 0) echo "result: equal";; 1) echo "result: differs";; 2) echo "result: no answer";; \
          *) echo "result: not run (exit $$status)";; esac; \
      grep -h "Verdict:" equivalence.log | sed "s/.*Verdict: //"; \
      test ! -f report.json || python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
          diagnosis = report.get("diagnosis") or {}; \
          print("time: %.0f s" % report["resources"]["wall_s"]); \
          [print("differs:", re.sub(r"\$$_\w+$$", "", point["candidate"].rsplit(":", 1)[0])) for point in diagnosis.get("failing", [])]; \
          [print("suspect:", suspect["cell"]) for suspect in diagnosis.get("suspects", [])]' report.json; \
      echo; sed "1,/^$$/d" registers.txt; \
    } > report.txt; \
    sed "/^$$/q" report.txt; exit $$status )

define previous_equivalence_rules
$(BUILD)/$(1)/equivalence_previous/key: $(BUILD)/$(1)/synth/$(1).v FORCE
	@python3 scripts/stamp.py $$@ $(BUILD)/$(1)/synth/$(1).v $$(call previous_rtl,$(1)) $$($(1)_proof_listed) $$($(1)_proof_names) \
	    scripts/ungate_registers.py tools/flow.mk $(call views_lib,$(1)) --value "$(1) $(PREVIOUS_RTL_ROOT)"

$(BUILD)/$(1)/equivalence_previous/pass: $(BUILD)/$(1)/equivalence_previous/key
	$$(call previous_proof,$(1),$(BUILD)/$(1)/synth/$(1).v,$$($(1)_proof_listed),$(BUILD)/$(1)/equivalence_previous)
	touch $$@

$$($(1)_short)-equivalence-previous: $(BUILD)/$(1)/equivalence_previous/pass
.PHONY: $$($(1)_short)-equivalence-previous
endef

$(foreach level,$(LEVELS),$(eval $(call previous_equivalence_rules,$(level))))

check-equivalence-previous: $(foreach level,$(LEVELS),$($(level)_short)-equivalence-previous)
.PHONY: check-equivalence-previous
endif

# TOOL CHECK
TEAM_TOOLS := $(SYNTHESIS) $(LAYOUT_TOOL) $(EQUIVALENCE) poppy

tools-check:
	@for tool in $(TEAM_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

.PHONY: tools-check
