# Own checks of the record timestamp ECO's top (revision 2), on the files as
# they stand, as the released checks do

checks_eco2_default_goal := $(.DEFAULT_GOAL)

ECO2_CHECKS := build/checks_eco2
ECO2_DEF := $(ECO2_BUILD)/6_final.def
ECO2_LAYOUT_FILES := CHECK_TOP_DEF=$(ECO2_DEF) CHECK_SLICE_LEF=$(SLICE_ECO_VIEWS)/$(SLICE).lef \
	CHECK_BUILD=$(ECO2_CHECKS) FLOW_HOME=$(KIT_HOME)

.PHONY: check-top-eco2 check-cells-eco2 check-scan-eco2 check-xcheck-top-eco2 images-eco2

# Outline, channels, keep-out and pin sides, and the SLVT share
check-top-eco2:
	$(MAKE) --no-print-directory check-top $(ECO2_LAYOUT_FILES)

check-cells-eco2:
	$(MAKE) --no-print-directory check-cells-top $(ECO2_LAYOUT_FILES)

# Scan shift through every chain of the final netlist, with the chains'
# new lengths, inside the kit update's slices
check-scan-eco2:
	FLOW_HOME=$(KIT_HOME) SLICE_NETLIST=$(SLICE_ECO_BUILD)/6_final.v TOP_NETLIST=$(ECO2_BUILD)/6_final.v \
	  BUILD_DIR=build/scan/ffx_top_eco2 tests/scan/run.sh top

# Four-state run of the patched RTL
check-xcheck-top-eco2: $(ECO2_SOURCES_DONE)
	XCHECK_DESIGN=designs/ffx_top_eco2.json BUILD_DIR=build/xcheck_eco2 tests/xcheck/run_top.sh

# Pictures: the routed top, and the strip with the change's cells marked
images-eco2: $(ECO2_BUILD)/images/routed.png $(ECO2_BUILD)/images/eco2_strip.png

$(ECO2_BUILD)/images/routed.png: $(ECO2_BUILD)/6_final.odb flow/top/image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(TOP_ECO_SLICE_LEF) \
	  IMAGE_DEF=$(ECO2_DEF) IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/top/image.tcl > $(ECO2_BUILD)/logs/image_routed.log 2>&1
	test -s $@

ECO2_IMAGE_LEFS := $(foreach macro,$(TOP_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --lef $(TOP_ECO_SLICE_LEF)

$(ECO2_BUILD)/images/eco2_strip.png: $(ECO2_BUILD)/6_final.odb scripts/eco2_image.py
	@mkdir -p $(dir $@)
	python3 scripts/eco2_image.py --def $(ECO2_DEF) $(ECO2_IMAGE_LEFS) \
	  --cells $(ECO2_BUILD)/reports/eco2_1_edit_cells.txt \
	  --repairs $(ECO2_BUILD)/reports/eco2_2_repair_cells.txt --repairs $(ECO2_BUILD)/reports/5_route_cells.txt \
	  --window 0,320,268.164,429.03 --out $@

.DEFAULT_GOAL := $(checks_eco2_default_goal)
