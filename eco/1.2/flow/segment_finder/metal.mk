# METAL-ONLY ECO
# Release 1.2's top is release 1.1's routed top changed in metal alone, and this stage stands in
# place of the top's final stage. One session rewires the patch on the start layout and writes it as
# DEF, a second routes only the touched nets with every other net held, the routed nets go back into
# the patched DEF, and a third session writes the layout, parasitics and reports from it.
metal_start := $(call base_final,segment_finder)
metal_dir := $(BUILD)/segment_finder/final
metal_top := $(metal_dir)/segment_finder
metal_scripts := flow/segment_finder/metal.tcl flow/segment_finder/metal_route.tcl flow/segment_finder/metal_final.tcl \
    scripts/splice_nets.py

# The touched nets route on met1 to met3, below the held masks.
METAL_ROUTE_LAYERS := met1-met3

$(metal_dir)/key: $(metal_start).odb $(call views_lib,segment_finder) $(call views_lef,segment_finder) FORCE
	@python3 scripts/stamp.py $@ $(metal_start).odb $(metal_start).def $(metal_scripts) $(segment_finder_sdc) \
	    $(call views_lib,segment_finder) $(call views_lef,segment_finder) $(call block_libs,segment_finder) \
	    --value "$(call stage_values,segment_finder,final) layers=$(METAL_ROUTE_LAYERS)"

$(metal_top).odb: $(metal_dir)/key
	rm -f $(metal_dir)/*.def $(metal_dir)/*.spef
	$(call lay_out,segment_finder,final,INPUT_DB=$(metal_start).odb $(call stage_environment,segment_finder,final), \
	    flow/segment_finder/metal.tcl,metal)
	$(call lay_out,segment_finder,final,PATCHED_DEF=$(metal_dir)/patched.def TOUCHED_NETS=$(metal_dir)/touched.txt \
	    STAGE_DIR=$(metal_dir) ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) MACRO_LEFS="$(call views_lef,segment_finder)", \
	    flow/segment_finder/metal_route.tcl,route)
	python3 scripts/splice_nets.py $(metal_dir)/patched.def $(metal_dir)/routed.def $(metal_dir)/touched.txt \
	    -o $(metal_dir)/spliced.def > $(metal_dir)/splice.log || { cat $(metal_dir)/splice.log; exit 1; }
	$(call lay_out,segment_finder,final,SPLICED_DEF=$(metal_dir)/spliced.def TOUCHED_NETS=$(metal_dir)/touched.txt \
	    $(call stage_environment,segment_finder,final),flow/segment_finder/metal_final.tcl,final)

top-final: $(metal_top).odb
.PHONY: top-final

# MASKS
# The layers that differ between release 1.1's GDS and this one's. The check fails where a held
# layer changed.
HELD_MASKS := met4 via3 via4 met5
mask_diff = klayout -zz -r scripts/mask_diff.py -rd old=$(1) -rd new=$(2) \
    -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -rd held="$(HELD_MASKS)" -rd threads=$(THREADS)

check-masks: $(metal_top).gds
	$(call mask_diff,$(metal_start).gds,$(metal_top).gds) > $(metal_dir)/masks.txt 2>&1; \
	    status=$$?; cat $(metal_dir)/masks.txt; exit $$status

# A copy of the final GDS with one met4 shape moved by 1 um. The check must fail on it and name met4.
masks_bad := $(BUILD)/masks_bad

check-masks-bad: $(metal_top).gds
	mkdir -p $(masks_bad)
	klayout -zz -r tests/cases/masks_bad/move_shape.py -rd gds=$(metal_top).gds -rd layer=71/20 \
	    -rd out=$(masks_bad)/segment_finder.gds
	$(call mask_diff,$(metal_start).gds,$(masks_bad)/segment_finder.gds) > $(masks_bad)/check.txt 2>&1; test $$? -eq 1
	grep -q "^held layer changed: met4" $(masks_bad)/check.txt || { cat $(masks_bad)/check.txt; exit 1; }
	@echo "the mask check fails on the GDS with a moved met4 shape as it must"

.PHONY: check-masks check-masks-bad

# PICTURE
# The region of the change, from the tie of spare cluster 5 to the AHB slave's read data gates, with
# the cells whose pins changed picked out.
metal_picture_area := 395 925 545 998
metal_picture_cells := spare_5_conb_0 load_slew6377 eco_110 _05813_ _05814_ output4028 output4037
metal_picture_nets := spare_5_tie_0 u_ahb_slave.read_value?0? u_ahb_slave.read_value?1? net4028 net4037

picture-metal: $(metal_top).odb scripts/layout_picture.tcl
	mkdir -p $(BUILD)/pictures
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(call views_lef,segment_finder)" \
	    PICTURE_DEF=$(metal_top).def PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_AREA="$(metal_picture_area)" \
	    PICTURE_HIGHLIGHT="$(metal_picture_cells)" PICTURE_NETS="$(metal_picture_nets)" PICTURE_PNG=$(BUILD)/pictures/metal_change.png \
	    openroad -exit -no_splash -gui scripts/layout_picture.tcl > $(BUILD)/pictures/metal_change.log 2>&1 \
	    || { tail -5 $(BUILD)/pictures/metal_change.log; exit 1; }

.PHONY: picture-metal

# The same check on two small layouts, one met1 and one met4 shape moved, for CI: it must list met1
# as changed and fail on met4.
ci-masks-bad:
	mkdir -p $(BUILD)/masks_case
	klayout -zz -r tests/cases/masks_bad/pair.py -rd out=$(BUILD)/masks_case
	$(call mask_diff,$(BUILD)/masks_case/old.gds,$(BUILD)/masks_case/new.gds) > $(BUILD)/masks_case/check.txt 2>&1; \
	    test $$? -eq 1
	grep -q "^changed: met1 " $(BUILD)/masks_case/check.txt || { cat $(BUILD)/masks_case/check.txt; exit 1; }
	grep -q "^held layer changed: met4" $(BUILD)/masks_case/check.txt || { cat $(BUILD)/masks_case/check.txt; exit 1; }
	@echo "the mask check fails on the moved met4 shape as it must"

.PHONY: ci-masks-bad
