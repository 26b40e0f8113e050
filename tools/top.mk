# Top layout: floorplan through GDS, partition budgets and the pictures.
# The slice's views come from its own flow.

# Included ahead of the Makefile's own rules, so the default goal is left
# to the Makefile.
top_default_goal := $(.DEFAULT_GOAL)

TOP_BUILD ?= build/ffx_top
TOP_SDC ?= constraints/ffx_top_func.sdc
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_SLICE_VIEWS ?= build/ffx_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/ffx_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/ffx_slice_SS.lib
TOP_CONSTRAINTS := constraints/ffx_top_func.sdc constraints/ffx_top_shift.sdc constraints/ffx_top_common.tcl
TOP_FLOW := $(wildcard flow/common/*.tcl) flow/top/settings.tcl flow/top/views.tcl flow/top/scan_chains.tcl flow/top/repeaters.tcl

.PHONY: floorplan-top place-top cts-top route-top final-top images-top budgets-top congestion-top early-top

$(TOP_BUILD)/%.odb $(TOP_BUILD)/reports/%.rpt: export SLICE_LEF = $(TOP_SLICE_LEF)
$(TOP_BUILD)/%.odb $(TOP_BUILD)/reports/%.rpt: export SLICE_LIB = $(TOP_SLICE_LIB)

# Each stage reads the database of the one before, and is redone when the
# content of its script, settings, constraints, views or input changes.
# $(call top_stage,STAGE,SCRIPT,INPUT)
define top_stage
$(TOP_BUILD)/$(1).inputs: $(3) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) FORCE
	$$(call content_stamp,$$@,flow/top/$(2).tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(3))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	$$(call layout_stage,top,ffx_top,$(TOP_BUILD),flow/top/$(2).tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_stage,2_1_floorplan,2_1_floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_2_scan_swap,2_2_scan_swap,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call top_stage,2_floorplan,2_3_pdn,$(TOP_BUILD)/2_2_scan_swap.odb))
$(eval $(call top_stage,3_1_global_place,3_1_global_place,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,3_2_scan_stitch,3_2_scan_stitch,$(TOP_BUILD)/3_1_global_place.odb))
$(eval $(call top_stage,3_place,3_3_place,$(TOP_BUILD)/3_2_scan_stitch.odb))

floorplan-top: $(TOP_BUILD)/2_floorplan.odb
place-top: $(TOP_BUILD)/3_place.odb

# From the clock tree on, the stages time at the fast corner too, and the
# final reports at typical, so they read the slice's view at every corner.
TOP_SLICE_LIBS := $(foreach corner,SS TT FF,$(subst _SS.lib,_$(corner).lib,$(TOP_SLICE_LIB)))
TOP_HOOKS := $(LAYOUT_HOOKS) $(wildcard tools/layout/top/*.tcl)

# $(call top_corner_stage,STAGE,SCRIPT,INPUT)
define top_corner_stage
$(TOP_BUILD)/$(1).inputs: $(3) $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) FORCE
	$$(call content_stamp,$$@,flow/top/$(2).tcl $(TOP_FLOW) $(TOP_HOOKS) $(TOP_CONSTRAINTS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(3))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).inputs
	$$(call layout_stage,top,ffx_top,$(TOP_BUILD),flow/top/$(2).tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_corner_stage,4_1_cts,4_1_cts,$(TOP_BUILD)/3_place.odb))
$(eval $(call top_corner_stage,4_cts,4_2_repair,$(TOP_BUILD)/4_1_cts.odb))
$(eval $(call top_corner_stage,5_1_global_route,5_1_global_route,$(TOP_BUILD)/4_cts.odb))
$(eval $(call top_corner_stage,5_route,5_2_detailed_route,$(TOP_BUILD)/5_1_global_route.odb))
$(eval $(call top_corner_stage,6_1_fill,6_1_fill,$(TOP_BUILD)/5_route.odb))
$(eval $(call top_corner_stage,6_final,6_2_final,$(TOP_BUILD)/6_1_fill.odb))

cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
final-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds

# GDS: the final DEF's wiring with the kit's cells and the slices' own GDS.
# The memories have no layout in the kit, so their cells stay empty. The
# DEF reader takes LEF paths from the DEF's folder, so they are absolute.
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/ffx_slice.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(abspath $(TOP_SLICE_LEF))
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/6_final_gds.inputs: $(TOP_BUILD)/6_final.odb $(TOP_SLICE_GDS) FORCE
	$(call content_stamp,$@,flow/top/6_3_gds.py $(TOP_BUILD)/6_final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final_gds.inputs
	klayout -b -r flow/top/6_3_gds.py -rd design=ffx_top -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(TOP_SLICE_GDS)" -rd allow_empty='fake.*' \
	  -rd out_file=$@ > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/6_final_gds.log; exit 1; }

# Time used outside each slice pin, for the slice's port budgets
budgets-top: $(TOP_BUILD)/reports/3_place_budgets.rpt

$(TOP_BUILD)/budgets.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,flow/top/budgets.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_BUILD)/3_place.odb)

$(TOP_BUILD)/reports/3_place_budgets.rpt: $(TOP_BUILD)/budgets.inputs
	$(call layout_stage,top,ffx_top,$(TOP_BUILD),flow/top/budgets.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BUILD)/logs/budgets.log)

# Trial global route of the placed top, for its congestion
congestion-top: $(TOP_BUILD)/reports/3_place_congestion.rpt

$(TOP_BUILD)/congestion.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,flow/top/congestion.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_BUILD)/3_place.odb)

$(TOP_BUILD)/reports/3_place_congestion.rpt: $(TOP_BUILD)/congestion.inputs
	$(call layout_stage,top,ffx_top,$(TOP_BUILD),flow/top/congestion.tcl,$(TOP_NETLIST),$(TOP_SDC),$(TOP_BUILD)/logs/congestion.log)

# Pictures of the placed and the routed top, drawn by the open GUI from the
# DEF
images-top: $(TOP_BUILD)/images/placed.png $(TOP_BUILD)/images/routed.png

$(TOP_BUILD)/images/placed.inputs: $(TOP_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,flow/top/image.tcl $(TOP_SLICE_LEF) $(TOP_BUILD)/3_place.def)

$(TOP_BUILD)/images/placed.png: $(TOP_BUILD)/images/placed.inputs
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(TOP_SLICE_LEF) \
	  IMAGE_DEF=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image_placed.log 2>&1

$(TOP_BUILD)/images/routed.inputs: $(TOP_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/top/image.tcl $(TOP_SLICE_LEF) $(TOP_BUILD)/6_final.def)

$(TOP_BUILD)/images/routed.png: $(TOP_BUILD)/images/routed.inputs
	@mkdir -p $(dir $@) $(TOP_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(TOP_SLICE_LEF) \
	  IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_BUILD)/logs/image_routed.log 2>&1

# Sign-off's early checks on the placed top; it writes build/signoff/ffx_top.early
early-top: $(TOP_BUILD)/3_place.odb
	signoff run signoff/ffx_top.toml --early $(TOP_BUILD)/3_place.def

.DEFAULT_GOAL := $(top_default_goal)
