# RELEASE 1.0 BASE
# Release 1.0's routed layouts, rebuilt from the release commit in a source tree of their own under
# $(BASE), and held to the final DEFs' hashes of the release run R15 in flow/release_1.0.sha256.
RELEASE_BASE_HASHES := flow/release_1.0.sha256
base_levels := fit_engine segment_finder
base_outputs := $(foreach level,$(base_levels),$(call base_final,$(level)).odb $(call base_final,$(level)).def) \
    $(call base_final,fit_engine).gds $(BASE)/build/fit_engine/abstract/fit_engine.lef

# The inner make must see none of this one's flags, exports or command-line variables, since the
# release's Makefile would take them (LAYOUT, BUILD, ...) over its own settings. It gets only the kit
# and the thread count of the release run.
base_unset := MAKEFLAGS MAKEOVERRIDES MFLAGS MAKELEVEL MAKE_TERMOUT MAKE_TERMERR GNUMAKEFLAGS \
    BUILD LAYOUT LAYOUT_FROM THREADS TECH_LEF CELL_LEF DONT_USE \
    $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

$(BASE)/key: FORCE
	@git merge-base --is-ancestor $(RELEASE_BASE_COMMIT) HEAD 2> /dev/null \
	    || { echo "release base: commit $(RELEASE_BASE_COMMIT) is not in this repository's history"; exit 1; }
	@python3 scripts/stamp.py $@ $(RELEASE_BASE_HASHES) --value "commit $$(git rev-parse $(RELEASE_BASE_COMMIT)^{commit})"

$(BASE)/pass: $(BASE)/key
	rm -rf $(BASE)/src $@
	mkdir -p $(BASE)/src $(BASE)/build
	git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(BASE)/src
	ln -s ../build $(BASE)/src/build
	env $(addprefix -u ,$(sort $(base_unset))) PDK_ROOT=$(PDK_ROOT) THREADS=8 \
	    make -C $(BASE)/src engine-gds engine-abstract top-gds > $(BASE)/make.log 2>&1 \
	    || { tail -20 $(BASE)/make.log; exit 1; }
	cd $(BASE)/build && sha256sum --check --strict $(abspath $(RELEASE_BASE_HASHES)) \
	    || { echo "release base: the rebuilt final DEFs differ from release 1.0's"; exit 1; }
	touch $@

$(base_outputs): $(BASE)/pass ;

base: $(BASE)/pass
.PHONY: base
