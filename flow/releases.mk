# RELEASES
# The tree is release 1.0, the frozen design. Each later release stands in eco/RELEASE/: the patch of
# every file of the tree that it changes, its new files, its own sign-off configurations and the
# hashes of its final DEFs. Its copy, build/release_RELEASE, is the tree with the patches of every
# release up to it applied in order, and builds its layouts in build/release_RELEASE/build from those
# of the release before. Only the tree runs the chain.
ifeq ($(RELEASE),1.0)

RELEASES := 1.1 1.2
LATEST := $(lastword $(RELEASES))

release_copy = $(BUILD)/release_$(1)
release_build = $(if $(filter 1.0,$(1)),$(BUILD),$(call release_copy,$(1))/build)
release_hashes = $(if $(filter 1.0,$(1)),flow/release.sha256,eco/$(1)/release.sha256)
releases_up_to = $(firstword $(2))$(if $(filter $(1),$(firstword $(2))),, $(call releases_up_to,$(1),$(wordlist 2,99,$(2))))
previous_release = $(lastword 1.0 $(filter-out $(1),$(call releases_up_to,$(1),$(RELEASES))))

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
	python3 scripts/release_copy.py apply --out $(call release_copy,$(1)) $(call releases_up_to,$(1),$(RELEASES))

release-$(1): release-$(call previous_release,$(1)) release-$(1)-source
	$(call release_make,$(call release_copy,$(1))) release-layout
	$(call check_release_hashes,$(call release_build,$(1)),$(call release_hashes,$(1)),$(1))

.PHONY: release-$(1)-source release-$(1)
endef

$(foreach release,$(RELEASES),$(eval $(call release_rules,$(release))))

# SIGN-OFF OF THE LATEST RELEASE
# A copy lies under build/, out of reach of the locked files, so the lock check of every release's own
# configurations runs here, where the limits files are the same files. The design check goes with it,
# since a run that judges nothing fails where no lock is in reach.
release_configs := $(sort $(wildcard eco/*/*.toml))
lock_name = $(subst /,_,$(basename $(1)))

check-release-locks:
	$(foreach config,$(release_configs),$(SIGNOFF) run $(config) --only lock,design --out $(BUILD)/signoff/$(call lock_name,$(config)) &&) true

signoff: release-$(LATEST)
	$(call release_make,$(call release_copy,$(LATEST))) release-signoff
	$(MAKE) check-release-locks

signoff-1.0: release-1.0
	$(call release_make,.) release-signoff

# The hand-off views of the latest release, in its copy's build folder
handoff: release-$(LATEST)
	$(call release_make,$(call release_copy,$(LATEST))) handoff-views check-handoff-timing
	@echo "hand-off set of release $(LATEST): $(call release_build,$(LATEST))/handoff"

# Each later release's bench runs and bad cases in its copy, which needs no layout
ci-releases: check-release-locks
	$(foreach release,$(RELEASES),$(MAKE) release-$(release)-source && \
	    $(call release_make,$(call release_copy,$(release))) release-ci &&) true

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

# The test command: this tree's steps, the release hash check's bad case, and each later release's
# bench runs and bad cases in its copy.
ci: tools-check
	$(MAKE) release-ci
	$(MAKE) ci-release-hashes-bad ci-releases
	@echo "CI PASS"

.PHONY: release-1.0 check-release-locks signoff signoff-1.0 handoff ci-releases ci-release-hashes-bad ci

endif
