# hallein-ffx: synthesis, layout and checks of the slice and the top

include tools/flow.mk
include tools/flat_timing.mk

.DELETE_ON_ERROR:
.PHONY: all ci signoff ci-slice synth-slice synth-top floorplan-slice place-slice images-slice \
	cts-slice route-slice final-slice views-slice \
	check-floorplan-slice check-floorplan-broken equivalence-slice early-slice clean-slice FORCE

all: views-slice images-slice

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A target that depends on $(B)/NAME.inputs is rebuilt when the content of
# its inputs changes, whatever their dates.
# $(call content_stamp,STAMP,FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Slice
# The product synthesis scripts; a report-only script beside them is left out.
SYNTH_SCRIPTS := tools/synth/common.tcl tools/synth/ffx_slice.tcl tools/synth/ffx_top.tcl

SLICE := ffx_slice
SLICE_BUILD := build/ffx_slice
SLICE_RTL := $(call design_files,designs/ffx_slice.json)
SLICE_MACROS := fakeregfile_128x64
SLICE_SDC := constraints/ffx_slice_func.sdc
SLICE_CONSTRAINTS := $(SLICE_SDC) constraints/ffx_slice_shift.sdc constraints/ffx_slice_common.tcl
SLICE_FLOW := $(wildcard flow/common/*.tcl) flow/slice/settings.tcl $(LAYOUT_HOOKS)
SLICE_NETLIST := $(SLICE_BUILD)/1_synth.v
SLICE_REFERENCE := $(SLICE_BUILD)/1_synth_reference.v

synth-slice: $(SLICE_NETLIST)

$(SLICE_BUILD)/1_synth.inputs: FORCE
	$(call content_stamp,$@,$(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SYNTH_SCRIPTS) tools/flow.mk)

$(SLICE_NETLIST): $(SLICE_BUILD)/1_synth.inputs
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	rm -rf $(SLICE_BUILD)/synth
	$(call synthesize,tools/synth/ffx_slice.tcl,$(SLICE_BUILD)/synth,ffx_slice.v,$(SLICE_MACROS),$(SLICE_SDC),$(SLICE_RTL),$(SLICE_BUILD)/logs/1_synth.log)
	cp $(SLICE_BUILD)/synth/ffx_slice.v $@
	cp $(SLICE_BUILD)/synth/cells.rpt $(SLICE_BUILD)/reports/1_synth_cells.rpt
	cp $(SLICE_BUILD)/synth/paths.rpt $(SLICE_BUILD)/reports/1_synth_paths.rpt

$(SLICE_REFERENCE): $(SLICE_BUILD)/1_synth.inputs
	@mkdir -p $(SLICE_BUILD)/logs
	$(call reference,$(SLICE),$@,$(SLICE_MACROS),$(SLICE_RTL),$(SLICE_BUILD)/logs/1_synth_reference.log)

# Layout stages: each reads the database of the one before.
# $(call slice_stage,STAGE,SCRIPT,PREVIOUS)
define slice_stage
$(SLICE_BUILD)/$(1).inputs: $(3) FORCE
	$$(call content_stamp,$$@,flow/slice/$(2).tcl $(SLICE_FLOW) $(SLICE_CONSTRAINTS) $(3))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).inputs
	$$(call layout_stage,slice,$(SLICE),$(SLICE_BUILD),flow/slice/$(2).tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_BUILD)/logs/$(1).log)
endef

$(eval $(call slice_stage,2_1_floorplan,2_1_floorplan,$(SLICE_NETLIST)))
$(eval $(call slice_stage,2_2_scan_swap,2_2_scan_swap,$(SLICE_BUILD)/2_1_floorplan.odb))
$(eval $(call slice_stage,2_floorplan,2_3_pdn,$(SLICE_BUILD)/2_2_scan_swap.odb))
$(eval $(call slice_stage,3_1_global_place,3_1_global_place,$(SLICE_BUILD)/2_floorplan.odb))
$(eval $(call slice_stage,3_2_scan_stitch,3_2_scan_stitch,$(SLICE_BUILD)/3_1_global_place.odb))
$(eval $(call slice_stage,3_place,3_3_place,$(SLICE_BUILD)/3_2_scan_stitch.odb))

$(eval $(call slice_stage,4_1_cts,4_1_cts,$(SLICE_BUILD)/3_place.odb))
$(eval $(call slice_stage,4_cts,4_2_repair,$(SLICE_BUILD)/4_1_cts.odb))
$(eval $(call slice_stage,5_1_global_route,5_1_global_route,$(SLICE_BUILD)/4_cts.odb))
$(eval $(call slice_stage,5_route,5_2_detailed_route,$(SLICE_BUILD)/5_1_global_route.odb))
$(eval $(call slice_stage,6_1_fill,6_1_fill,$(SLICE_BUILD)/5_route.odb))
$(eval $(call slice_stage,6_final,6_2_final,$(SLICE_BUILD)/6_1_fill.odb))

floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
place-slice: $(SLICE_BUILD)/3_place.odb
cts-slice: $(SLICE_BUILD)/4_cts.odb
route-slice: $(SLICE_BUILD)/5_route.odb
final-slice: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds

# GDS: the final DEF's wiring merged with the cells' layouts. The register
# file has no layout in the kit, so its cell stays empty.
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/6_final_gds.inputs: $(SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/common/gds_merge.py $(SLICE_BUILD)/6_final.def)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final_gds.inputs
	klayout -b -r flow/common/gds_merge.py -rd design=$(SLICE) -rd def_file=$(SLICE_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fake.*' -rd out_file=$@ \
	  > $(SLICE_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(SLICE_BUILD)/logs/6_final_gds.log; exit 1; }

# Views for the top: abstract, Liberty for each corner, netlist, GDS and SDC
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_CORNERS := SS TT FF
SLICE_VIEW_FILES := $(SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
	$(SLICE_VIEWS)/$(SLICE).v $(SLICE_VIEWS)/$(SLICE).gds $(SLICE_VIEWS)/$(SLICE).sdc

views-slice: $(SLICE_VIEW_FILES)

$(SLICE_VIEWS)/lef.inputs: $(SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/slice/6_3_abstract.tcl $(SLICE_FLOW) $(SLICE_BUILD)/6_final.odb)

$(SLICE_VIEWS)/$(SLICE).lef: $(SLICE_VIEWS)/lef.inputs
	$(call layout_stage,slice,$(SLICE),$(SLICE_BUILD),flow/slice/6_3_abstract.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_BUILD)/logs/6_3_abstract.log)

.PRECIOUS: $(SLICE_VIEWS)/lib_%.inputs
$(SLICE_VIEWS)/lib_%.inputs: $(SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/slice/6_4_timing_model.tcl $(SLICE_FLOW) $(SLICE_CONSTRAINTS) $(SLICE_BUILD)/6_final.odb)

$(SLICE_VIEWS)/$(SLICE)_%.lib: export FLOW_VIEW_CORNER = $*
$(SLICE_VIEWS)/$(SLICE)_%.lib: $(SLICE_VIEWS)/lib_%.inputs
	$(call layout_stage,slice,$(SLICE),$(SLICE_BUILD),flow/slice/6_4_timing_model.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_BUILD)/logs/6_4_timing_model_$*.log)

$(SLICE_VIEWS)/$(SLICE).v: $(SLICE_BUILD)/6_final.odb
	cp $(SLICE_BUILD)/6_final.v $@

$(SLICE_VIEWS)/$(SLICE).sdc: $(SLICE_BUILD)/6_final.odb
	cp $(SLICE_BUILD)/6_final.sdc $@

$(SLICE_VIEWS)/$(SLICE).gds: $(SLICE_BUILD)/6_final.gds
	cp $< $@

# Pictures, drawn by the open GUI from the stage's DEF
images-slice: $(SLICE_BUILD)/images/placed.png $(SLICE_BUILD)/images/routed.png

$(SLICE_BUILD)/images/routed.png: $(SLICE_BUILD)/6_final.odb flow/common/routed_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_MACROS="$(SLICE_MACROS)" \
	  IMAGE_DEF=$(SLICE_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -exit flow/common/routed_image.tcl > $(SLICE_BUILD)/logs/image_routed.log 2>&1
	test -s $@

$(SLICE_BUILD)/images/%.png: $(SLICE_BUILD)/3_place.odb flow/common/image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_MACROS="$(SLICE_MACROS)" \
	  IMAGE_DEF=$(SLICE_BUILD)/3_place.def IMAGE_FILE=$@ \
	  openroad -exit flow/common/image.tcl > $(SLICE_BUILD)/logs/image_$*.log 2>&1
	test -s $@

# Floorplan and scan targets on the legal placement
CHECK_STAGE ?= 3_place

check-floorplan-slice: $(SLICE_BUILD)/$(CHECK_STAGE).odb
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(SLICE_BUILD)/$(CHECK_STAGE).def CHECK_LIMITS=signoff/ffx_slice.limits.toml \
	  openroad -exit scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep check_floorplan: $(SLICE_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep check_floorplan: $(SLICE_BUILD)/logs/check_floorplan.log

# The check must catch a register file turned the wrong way.
check-floorplan-broken: $(SLICE_BUILD)/3_place.odb
	@mkdir -p $(SLICE_BUILD)/broken
	sed -E '0,/fakeregfile_128x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//fakeregfile_128x64 + FIXED ( \1 \2 ) N/' \
	  $(SLICE_BUILD)/3_place.def > $(SLICE_BUILD)/broken/turned_macro.def
	if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(SLICE_BUILD)/broken/turned_macro.def CHECK_LIMITS=signoff/ffx_slice.limits.toml \
	  openroad -exit scripts/check_floorplan.tcl > $(SLICE_BUILD)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a turned register file"; exit 1; fi
	@grep -m1 "not MY" $(SLICE_BUILD)/logs/check_floorplan_broken.log

# Equivalence of the stitched netlist with the RTL
equivalence-slice: $(SLICE_BUILD)/equivalence/report.json

$(SLICE_BUILD)/equivalence/report.json: $(SLICE_BUILD)/3_place.odb $(SLICE_REFERENCE) tools/equivalence/prove.sh tools/equivalence/drop_outputs.tcl
	rm -f $@
	$(call equivalence,$(SLICE),$(SLICE_BUILD)/equivalence,$(SLICE_REFERENCE),$(SLICE_BUILD)/3_place.v,$(SLICE_BUILD)/synth/stages,$(SLICE_MACROS),$(SLICE_BUILD)/logs/equivalence.log)

# Sign-off's early checks on the placed slice; it writes build/signoff/ffx_slice.early
early-slice: $(SLICE_BUILD)/3_place.odb
	signoff run signoff/ffx_slice.toml --early $(SLICE_BUILD)/3_place.def

# The slice through placement, with its checks and the proof
ci-slice: $(SLICE_BUILD)/3_place.odb
	$(MAKE) check-floorplan-slice check-floorplan-broken equivalence-slice images-slice

# Checks of every landing (README, "Testing")
ci:
	scripts/ci.sh

# Every level from a clean checkout to GDS, the kit update's ECO of each,
# the 1.1 GHz grade and the record timestamp ECO on the kit update's top,
# then the sign-off command on each level and the project's own checks. Its
# failures are the next work.
signoff: views-slice images-slice final-top images-top kit-update views-slice-eco eco-slice eco-top images-eco grade-1g1 \
	eco2 images-eco2 views
	scripts/signoff.sh

# The late kit update's ECO of both levels, each from its signed database
.PHONY: eco
eco: kit-update views-slice-eco eco-slice eco-top images-eco

# Top, synthesized with the slices as black boxes
TOP := ffx_top
TOP_BUILD := build/ffx_top
TOP_RTL := $(call design_files,design.json)
TOP_MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
TOP_SDC := constraints/ffx_top_func.sdc

synth-top: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.inputs: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) tools/flow.mk)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -rf $(TOP_BUILD)/synth
	$(call synthesize,tools/synth/ffx_top.tcl,$(TOP_BUILD)/synth,ffx_top.v,$(TOP_MACROS),$(TOP_SDC),$(TOP_RTL),$(TOP_BUILD)/logs/1_synth.log)
	cp $(TOP_BUILD)/synth/ffx_top.v $@
	cp $(TOP_BUILD)/synth/cells.rpt $(TOP_BUILD)/reports/1_synth_cells.rpt

clean-slice:
	rm -rf $(SLICE_BUILD)

FORCE:

include tools/eco.mk
include eco2.mk
include tools/eco2.mk
include grade.mk
include tools/sizes.mk
include views.mk
include checks.mk
include checks_1g1.mk
include checks_eco2.mk
