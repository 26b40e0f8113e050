# The 1.1 GHz grade of both levels: synthesis, layout and views on the
# updated kit, from the same RTL with the grade's define, at 909 ps. The
# 1.0 GHz build's rules and files stay as they are; the grade shares their
# stage scripts and adds its own settings and constraints.

grade_default_goal := $(.DEFAULT_GOAL)

.PHONY: grade-1g1 synth-slice-1g1 place-slice-1g1 final-slice-1g1 views-slice-1g1 \
	synth-top-1g1 place-top-1g1 final-top-1g1 images-1g1

G1 := 1g1
G1_SLICE_BUILD := build/ffx_slice_$(G1)
G1_TOP_BUILD := build/ffx_top_$(G1)
G1_SLICE_DESIGN := designs/ffx_slice_$(G1).json
G1_TOP_DESIGN := designs/ffx_top_$(G1).json
G1_SLICE_RTL := $(call design_files,$(G1_SLICE_DESIGN))
G1_TOP_RTL := $(call design_files,$(G1_TOP_DESIGN))
G1_SLICE_SDC := constraints/ffx_slice_$(G1)_func.sdc
G1_SLICE_CONSTRAINTS := $(G1_SLICE_SDC) constraints/ffx_slice_$(G1)_shift.sdc \
	constraints/ffx_slice_$(G1)_budgets.tcl constraints/ffx_slice_common.tcl
G1_TOP_SDC := constraints/ffx_top_$(G1)_func.sdc
G1_TOP_CONSTRAINTS := $(G1_TOP_SDC) constraints/ffx_top_$(G1)_shift.sdc constraints/ffx_top_common.tcl
G1_SLICE_SETTINGS := flow/slice/settings_$(G1).tcl
G1_TOP_SETTINGS := flow/top/settings_$(G1).tcl

# Everything of the grade runs on the updated kit.
G1_KIT := $(KIT_DONE)

grade-1g1: final-slice-$(G1) views-slice-$(G1) final-top-$(G1) images-$(G1)

# Slice synthesis, with the grade's define, on the updated kit's Liberty
synth-slice-$(G1): $(G1_SLICE_BUILD)/1_synth.v

$(G1_SLICE_BUILD)/1_synth.inputs: $(G1_KIT) FORCE
	$(call content_stamp,$@,$(G1_SLICE_RTL) $(G1_SLICE_CONSTRAINTS) tools/synth/common.tcl tools/synth/ffx_slice_$(G1).tcl \
	  tools/flow.mk $(G1_KIT))

$(G1_SLICE_BUILD)/1_synth.v: PLATFORM_DIR := $(abspath $(KIT_PLATFORM))
$(G1_SLICE_BUILD)/1_synth.v: $(G1_SLICE_BUILD)/1_synth.inputs
	@mkdir -p $(G1_SLICE_BUILD)/logs $(G1_SLICE_BUILD)/reports
	rm -rf $(G1_SLICE_BUILD)/synth
	$(call synthesize,tools/synth/ffx_slice_$(G1).tcl,$(G1_SLICE_BUILD)/synth,ffx_slice.v,$(SLICE_MACROS),$(G1_SLICE_SDC),$(G1_SLICE_RTL),$(G1_SLICE_BUILD)/logs/1_synth.log)
	cp $(G1_SLICE_BUILD)/synth/ffx_slice.v $@
	cp $(G1_SLICE_BUILD)/synth/cells.rpt $(G1_SLICE_BUILD)/reports/1_synth_cells.rpt
	cp $(G1_SLICE_BUILD)/synth/paths.rpt $(G1_SLICE_BUILD)/reports/1_synth_paths.rpt

# Slice layout: the 1.0 GHz build's stage scripts with the grade's settings
G1_SLICE_FLOW := $(SLICE_FLOW) $(G1_SLICE_SETTINGS) $(G1_KIT)

$(G1_SLICE_BUILD)/%: export FLOW_SETTINGS = $(G1_SLICE_SETTINGS)

# $(call g1_slice_stage,STAGE,SCRIPT,PREVIOUS)
define g1_slice_stage
$(G1_SLICE_BUILD)/$(1).inputs: $(3) FORCE
	$$(call content_stamp,$$@,flow/slice/$(2).tcl $(G1_SLICE_FLOW) $(G1_SLICE_CONSTRAINTS) $(3))

$(G1_SLICE_BUILD)/$(1).odb: $(G1_SLICE_BUILD)/$(1).inputs
	$$(call eco_stage,slice,$(SLICE),$(G1_SLICE_BUILD),flow/slice/$(2).tcl,$(G1_SLICE_BUILD)/1_synth.v,$(G1_SLICE_SDC),$(G1_SLICE_BUILD)/logs/$(1).log,)
endef

$(eval $(call g1_slice_stage,2_1_floorplan,2_1_floorplan,$(G1_SLICE_BUILD)/1_synth.v))
$(eval $(call g1_slice_stage,2_2_scan_swap,2_2_scan_swap,$(G1_SLICE_BUILD)/2_1_floorplan.odb))
$(eval $(call g1_slice_stage,2_floorplan,2_3_pdn,$(G1_SLICE_BUILD)/2_2_scan_swap.odb))
$(eval $(call g1_slice_stage,3_1_global_place,3_1_global_place,$(G1_SLICE_BUILD)/2_floorplan.odb))
$(eval $(call g1_slice_stage,3_2_scan_stitch,3_2_scan_stitch,$(G1_SLICE_BUILD)/3_1_global_place.odb))
$(eval $(call g1_slice_stage,3_place,3_3_place,$(G1_SLICE_BUILD)/3_2_scan_stitch.odb))
$(eval $(call g1_slice_stage,4_1_cts,4_1_cts,$(G1_SLICE_BUILD)/3_place.odb))
$(eval $(call g1_slice_stage,4_cts,4_2_repair,$(G1_SLICE_BUILD)/4_1_cts.odb))
$(eval $(call g1_slice_stage,5_1_global_route,5_1_global_route,$(G1_SLICE_BUILD)/4_cts.odb))
$(eval $(call g1_slice_stage,5_route,5_2_detailed_route,$(G1_SLICE_BUILD)/5_1_global_route.odb))
$(eval $(call g1_slice_stage,6_1_fill,6_1_fill,$(G1_SLICE_BUILD)/5_route.odb))
$(eval $(call g1_slice_stage,6_final,6_2_final,$(G1_SLICE_BUILD)/6_1_fill.odb))

place-slice-$(G1): $(G1_SLICE_BUILD)/3_place.odb
final-slice-$(G1): $(G1_SLICE_BUILD)/6_final.odb $(G1_SLICE_BUILD)/6_final.gds

$(G1_SLICE_BUILD)/6_final_gds.inputs: $(G1_SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/common/gds_merge.py $(G1_SLICE_BUILD)/6_final.def)

$(G1_SLICE_BUILD)/6_final.gds: $(G1_SLICE_BUILD)/6_final_gds.inputs
	klayout -b -r flow/common/gds_merge.py -rd design=$(SLICE) -rd def_file=$(G1_SLICE_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fake.*' -rd out_file=$@ \
	  > $(G1_SLICE_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(G1_SLICE_BUILD)/logs/6_final_gds.log; exit 1; }

# The layout's own parasitics of the final slice, with the vias' resistance:
# the open tool's extraction of the final DEF, as the hand-off SPEF is made.
# The slice's Liberty views are timed on it.
G1_SLICE_RC := $(G1_SLICE_BUILD)/rc/$(SLICE)_SS.spef

$(G1_SLICE_BUILD)/rc.inputs: $(G1_SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/views/handoff_spef.tcl $(G1_SLICE_SETTINGS) $(G1_KIT) $(G1_SLICE_BUILD)/6_final.def)

$(G1_SLICE_RC): $(G1_SLICE_BUILD)/rc.inputs
	FLOW_HOME=$(KIT_HOME) FLOW_LEVEL=slice FLOW_DESIGN=$(SLICE) FLOW_BUILD=$(G1_SLICE_BUILD) VIEW_OUT=$(G1_SLICE_BUILD)/rc \
	  FLOW_THREADS=$(THREADS) openroad -no_init -exit flow/views/handoff_spef.tcl > $(G1_SLICE_BUILD)/logs/rc.log 2>&1 \
	  || { tail -5 $(G1_SLICE_BUILD)/logs/rc.log; exit 1; }

# Views for the grade's top, each corner's Liberty in a session of its own
G1_SLICE_VIEWS := $(G1_SLICE_BUILD)/views
G1_SLICE_VIEW_FILES := $(G1_SLICE_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(G1_SLICE_VIEWS)/$(SLICE)_$(corner).lib) \
	$(G1_SLICE_VIEWS)/$(SLICE).v $(G1_SLICE_VIEWS)/$(SLICE).gds $(G1_SLICE_VIEWS)/$(SLICE).sdc

views-slice-$(G1): $(G1_SLICE_VIEW_FILES)

$(G1_SLICE_VIEWS)/lef.inputs: $(G1_SLICE_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/slice/6_3_abstract.tcl $(G1_SLICE_FLOW) $(G1_SLICE_BUILD)/6_final.odb)

$(G1_SLICE_VIEWS)/$(SLICE).lef: $(G1_SLICE_VIEWS)/lef.inputs
	$(call eco_stage,slice,$(SLICE),$(G1_SLICE_BUILD),flow/slice/6_3_abstract.tcl,$(G1_SLICE_BUILD)/1_synth.v,$(G1_SLICE_SDC),$(G1_SLICE_BUILD)/logs/6_3_abstract.log,)

.PRECIOUS: $(G1_SLICE_VIEWS)/lib_%.inputs
$(G1_SLICE_VIEWS)/lib_%.inputs: $(G1_SLICE_BUILD)/6_final.odb $(G1_SLICE_RC) FORCE
	$(call content_stamp,$@,flow/slice/6_4_timing_model.tcl $(G1_SLICE_FLOW) $(G1_SLICE_CONSTRAINTS) $(G1_SLICE_BUILD)/6_final.odb $(G1_SLICE_RC))

$(G1_SLICE_VIEWS)/$(SLICE)_%.lib: export FLOW_VIEW_CORNER = $*
$(G1_SLICE_VIEWS)/$(SLICE)_%.lib: export FLOW_RC_SPEF = $(G1_SLICE_RC)
$(G1_SLICE_VIEWS)/$(SLICE)_%.lib: $(G1_SLICE_VIEWS)/lib_%.inputs
	$(call eco_stage,slice,$(SLICE),$(G1_SLICE_BUILD),flow/slice/6_4_timing_model.tcl,$(G1_SLICE_BUILD)/1_synth.v,$(G1_SLICE_SDC),$(G1_SLICE_BUILD)/logs/6_4_timing_model_$*.log,)

$(G1_SLICE_VIEWS)/$(SLICE).v: $(G1_SLICE_BUILD)/6_final.odb
	cp $(G1_SLICE_BUILD)/6_final.v $@

$(G1_SLICE_VIEWS)/$(SLICE).sdc: $(G1_SLICE_BUILD)/6_final.odb
	cp $(G1_SLICE_BUILD)/6_final.sdc $@

$(G1_SLICE_VIEWS)/$(SLICE).gds: $(G1_SLICE_BUILD)/6_final.gds
	cp $< $@

# Top synthesis, slices as black boxes, on the updated kit's Liberty
synth-top-$(G1): $(G1_TOP_BUILD)/1_synth.v

$(G1_TOP_BUILD)/1_synth.inputs: $(G1_KIT) FORCE
	$(call content_stamp,$@,$(G1_TOP_RTL) $(G1_TOP_CONSTRAINTS) tools/synth/common.tcl tools/synth/ffx_top_1g1.tcl tools/flow.mk $(G1_KIT))

$(G1_TOP_BUILD)/1_synth.v: PLATFORM_DIR := $(abspath $(KIT_PLATFORM))
$(G1_TOP_BUILD)/1_synth.v: $(G1_TOP_BUILD)/1_synth.inputs
	@mkdir -p $(G1_TOP_BUILD)/logs $(G1_TOP_BUILD)/reports
	rm -rf $(G1_TOP_BUILD)/synth
	$(call synthesize,tools/synth/ffx_top_1g1.tcl,$(G1_TOP_BUILD)/synth,ffx_top.v,$(TOP_MACROS),$(G1_TOP_SDC),$(G1_TOP_RTL),$(G1_TOP_BUILD)/logs/1_synth.log)
	cp $(G1_TOP_BUILD)/synth/ffx_top.v $@
	cp $(G1_TOP_BUILD)/synth/cells.rpt $(G1_TOP_BUILD)/reports/1_synth_cells.rpt
	cp $(G1_TOP_BUILD)/synth/paths.rpt $(G1_TOP_BUILD)/reports/1_synth_paths.rpt

# Top layout on the grade slice's views
G1_TOP_SLICE_LEF := $(G1_SLICE_VIEWS)/$(SLICE).lef
G1_TOP_SLICE_LIBS := $(foreach corner,SS TT FF,$(G1_SLICE_VIEWS)/$(SLICE)_$(corner).lib)
G1_TOP_FLOW := $(TOP_FLOW) $(TOP_HOOKS) $(G1_TOP_SETTINGS) $(G1_KIT)

$(G1_TOP_BUILD)/%: export FLOW_SETTINGS = $(G1_TOP_SETTINGS)
$(G1_TOP_BUILD)/%: export SLICE_LEF = $(G1_TOP_SLICE_LEF)
$(G1_TOP_BUILD)/%: export SLICE_LIB = $(G1_SLICE_VIEWS)/$(SLICE)_SS.lib

# $(call g1_top_stage,STAGE,SCRIPT,PREVIOUS)
define g1_top_stage
$(G1_TOP_BUILD)/$(1).inputs: $(3) $(G1_TOP_SLICE_LEF) $(G1_TOP_SLICE_LIBS) FORCE
	$$(call content_stamp,$$@,flow/top/$(2).tcl $(G1_TOP_FLOW) $(G1_TOP_CONSTRAINTS) $(G1_TOP_SLICE_LEF) $(G1_TOP_SLICE_LIBS) $(3))

$(G1_TOP_BUILD)/$(1).odb: $(G1_TOP_BUILD)/$(1).inputs
	$$(call eco_stage,top,$(TOP),$(G1_TOP_BUILD),flow/top/$(2).tcl,$(G1_TOP_BUILD)/1_synth.v,$(G1_TOP_SDC),$(G1_TOP_BUILD)/logs/$(1).log,)
endef

$(eval $(call g1_top_stage,2_1_floorplan,2_1_floorplan,$(G1_TOP_BUILD)/1_synth.v))
$(eval $(call g1_top_stage,2_2_scan_swap,2_2_scan_swap,$(G1_TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call g1_top_stage,2_floorplan,2_3_pdn,$(G1_TOP_BUILD)/2_2_scan_swap.odb))
$(eval $(call g1_top_stage,3_1_global_place,3_1_global_place,$(G1_TOP_BUILD)/2_floorplan.odb))
$(eval $(call g1_top_stage,3_2_scan_stitch,3_2_scan_stitch,$(G1_TOP_BUILD)/3_1_global_place.odb))
$(eval $(call g1_top_stage,3_place,3_3_place,$(G1_TOP_BUILD)/3_2_scan_stitch.odb))
$(eval $(call g1_top_stage,4_1_cts,4_1_cts,$(G1_TOP_BUILD)/3_place.odb))
$(eval $(call g1_top_stage,4_cts,4_2_repair,$(G1_TOP_BUILD)/4_1_cts.odb))
$(eval $(call g1_top_stage,5_1_global_route,5_1_global_route,$(G1_TOP_BUILD)/4_cts.odb))
$(eval $(call g1_top_stage,5_route,5_2_detailed_route,$(G1_TOP_BUILD)/5_1_global_route.odb))
$(eval $(call g1_top_stage,5_3_routed_repair,5_3_routed_repair,$(G1_TOP_BUILD)/5_route.odb))
$(eval $(call g1_top_stage,6_1_fill,6_1_fill,$(G1_TOP_BUILD)/5_3_routed_repair.odb))
$(eval $(call g1_top_stage,6_final,6_2_final,$(G1_TOP_BUILD)/6_1_fill.odb))

place-top-$(G1): $(G1_TOP_BUILD)/3_place.odb
final-top-$(G1): $(G1_TOP_BUILD)/6_final.odb $(G1_TOP_BUILD)/6_final.gds

# Time used outside each slice pin at the grade's first top placement, for
# the slice's budgets
$(G1_TOP_BUILD)/budgets.inputs: $(G1_TOP_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,flow/top/budgets.tcl $(G1_TOP_FLOW) $(G1_TOP_CONSTRAINTS) $(G1_TOP_SLICE_LEF) $(G1_TOP_SLICE_LIBS) $(G1_TOP_BUILD)/3_place.odb)

$(G1_TOP_BUILD)/reports/3_place_budgets.rpt: $(G1_TOP_BUILD)/budgets.inputs
	$(call eco_stage,top,$(TOP),$(G1_TOP_BUILD),flow/top/budgets.tcl,$(G1_TOP_BUILD)/1_synth.v,$(G1_TOP_SDC),$(G1_TOP_BUILD)/logs/budgets.log,)

# GDS with the grade slice's GDS as cells
G1_TOP_LEFS := $(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_LEFS)) $(abspath $(G1_TOP_SLICE_LEF))

$(G1_TOP_BUILD)/6_final_gds.inputs: $(G1_TOP_BUILD)/6_final.odb $(G1_SLICE_VIEWS)/$(SLICE).gds FORCE
	$(call content_stamp,$@,flow/top/6_3_gds.py $(G1_TOP_BUILD)/6_final.def $(G1_TOP_SLICE_LEF) $(G1_SLICE_VIEWS)/$(SLICE).gds)

$(G1_TOP_BUILD)/6_final.gds: $(G1_TOP_BUILD)/6_final_gds.inputs
	klayout -b -r flow/top/6_3_gds.py -rd design=$(TOP) -rd def_file=$(G1_TOP_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(G1_TOP_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(G1_SLICE_VIEWS)/$(SLICE).gds" -rd allow_empty='fake.*' \
	  -rd out_file=$@ > $(G1_TOP_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(G1_TOP_BUILD)/logs/6_final_gds.log; exit 1; }

# Pictures of the grade's routed layouts
images-$(G1): $(G1_SLICE_BUILD)/images/routed.png $(G1_TOP_BUILD)/images/routed.png

$(G1_SLICE_BUILD)/images/routed.png: $(G1_SLICE_BUILD)/6_final.odb flow/common/routed_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_MACROS="$(SLICE_MACROS)" \
	  IMAGE_DEF=$(G1_SLICE_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -exit flow/common/routed_image.tcl > $(G1_SLICE_BUILD)/logs/image_routed.log 2>&1
	test -s $@

$(G1_TOP_BUILD)/images/routed.png: $(G1_TOP_BUILD)/6_final.odb flow/top/image.tcl
	@mkdir -p $(dir $@) $(G1_TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(G1_TOP_SLICE_LEF) \
	  IMAGE_DEF=$(G1_TOP_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/top/image.tcl > $(G1_TOP_BUILD)/logs/image_routed.log 2>&1
	test -s $@

.DEFAULT_GOAL := $(grade_default_goal)
