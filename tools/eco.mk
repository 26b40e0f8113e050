# Late kit update: the updated kit, and the ECO of each level on its signed
# database. Only this folder names the tools.

KIT := build/kit
KIT_HOME := $(abspath $(KIT))
KIT_PLATFORM := $(KIT)/platforms/asap7
KIT_DONE := $(KIT)/kit.done
ECO_CELL_MAP := $(KIT)/eco_cell_map.txt
ECO_FLOW := flow/eco/settings.tcl flow/eco/rebuild_table.txt

.PHONY: kit-update eco-slice eco-top views-slice-eco images-eco

# Updated kit
kit-update: $(KIT_DONE) $(ECO_CELL_MAP)

$(KIT)/kit.inputs: FORCE
	$(call content_stamp,$@,scripts/kit_update.py)

$(KIT_DONE): $(KIT)/kit.inputs
	rm -rf $(KIT_PLATFORM)
	python3 scripts/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_PLATFORM) \
	  --banned $(KIT)/banned_cells.txt > $(KIT)/kit_update.log 2>&1 || { cat $(KIT)/kit_update.log; exit 1; }
	@cat $(KIT)/kit_update.log
	cp $< $@

$(KIT)/map.inputs: $(KIT_DONE) FORCE
	$(call content_stamp,$@,scripts/eco_cell_map.py flow/eco/rebuild_table.txt $(KIT_DONE))

$(ECO_CELL_MAP): $(KIT)/map.inputs
	python3 scripts/eco_cell_map.py --original $(NLDM) --updated $(KIT_PLATFORM)/lib/NLDM \
	  --table flow/eco/rebuild_table.txt --out $@

# The synthesized netlists in the update's cells, which the ECO's sign-off
# compares the final netlists with
# $(call eco_netlist,IN,OUT)
define eco_netlist
	@mkdir -p $(dir $(2))
	python3 scripts/eco_netlist.py --map $(ECO_CELL_MAP) --table flow/eco/rebuild_table.txt --out $(2) $(1)
endef

# $(call eco_stage,LEVEL,DESIGN,BUILD,SCRIPT,NETLIST,SDC,LOG,START)
define eco_stage
	@mkdir -p $(3)/logs $(3)/reports
	FLOW_HOME=$(KIT_HOME) FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(3) FLOW_NETLIST=$(5) \
	FLOW_SDC=$(6) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/layout ECO_START=$(8) ECO_CELL_MAP=$(ECO_CELL_MAP) \
	$(LAYOUT) -exit $(4) > $(7) 2>&1 || { grep -E '^(Error|check:|eco:|\[ERROR)' $(7) | tail -40; exit 1; }
	@grep -E '^eco:' $(7) || true
endef

# Slice
SLICE_ECO_BUILD := build/ffx_slice_eco
SLICE_ECO_FLOW := $(SLICE_FLOW) $(ECO_FLOW) $(ECO_CELL_MAP) $(KIT_DONE)

# $(call slice_eco_stage,STAGE,SCRIPT,PREVIOUS)
define slice_eco_stage
$(SLICE_ECO_BUILD)/$(1).inputs: $(3) $(ECO_CELL_MAP) FORCE
	$$(call content_stamp,$$@,$(2) $(SLICE_ECO_FLOW) $(SLICE_CONSTRAINTS) $(3))

$(SLICE_ECO_BUILD)/$(1).odb: $(SLICE_ECO_BUILD)/$(1).inputs
	$$(call eco_stage,slice,$(SLICE),$(SLICE_ECO_BUILD),$(2),$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_ECO_BUILD)/logs/$(1).log,$(SLICE_BUILD)/6_final.odb)
endef

$(eval $(call slice_eco_stage,eco_1_edit,flow/eco/1_edit.tcl,$(SLICE_BUILD)/6_final.odb))
$(eval $(call slice_eco_stage,eco_2_repair,flow/eco/2_repair.tcl,$(SLICE_ECO_BUILD)/eco_1_edit.odb))
$(eval $(call slice_eco_stage,eco_3_route,flow/eco/3_route.tcl,$(SLICE_ECO_BUILD)/eco_2_repair.odb))
$(eval $(call slice_eco_stage,5_route,flow/eco/4_routed_repair.tcl,$(SLICE_ECO_BUILD)/eco_3_route.odb))
$(eval $(call slice_eco_stage,6_1_fill,flow/slice/6_1_fill.tcl,$(SLICE_ECO_BUILD)/5_route.odb))
$(eval $(call slice_eco_stage,6_final,flow/slice/6_2_final.tcl,$(SLICE_ECO_BUILD)/6_1_fill.odb))

$(SLICE_ECO_BUILD)/6_final_gds.inputs: $(SLICE_ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/common/gds_merge.py $(SLICE_ECO_BUILD)/6_final.def)

$(SLICE_ECO_BUILD)/6_final.gds: $(SLICE_ECO_BUILD)/6_final_gds.inputs
	klayout -b -r flow/common/gds_merge.py -rd design=$(SLICE) -rd def_file=$(SLICE_ECO_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty='fake.*' -rd out_file=$@ \
	  > $(SLICE_ECO_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(SLICE_ECO_BUILD)/logs/6_final_gds.log; exit 1; }

$(SLICE_ECO_BUILD)/1_synth.v: $(SLICE_NETLIST) $(ECO_CELL_MAP) scripts/eco_netlist.py
	$(call eco_netlist,$(SLICE_NETLIST),$@)

eco-slice: $(SLICE_ECO_BUILD)/6_final.odb $(SLICE_ECO_BUILD)/6_final.gds $(SLICE_ECO_BUILD)/1_synth.v

# The slice ECO's views for the top, each corner's Liberty in a session of
# its own
SLICE_ECO_VIEWS := $(SLICE_ECO_BUILD)/views
SLICE_ECO_VIEW_FILES := $(SLICE_ECO_VIEWS)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ECO_VIEWS)/$(SLICE)_$(corner).lib) \
	$(SLICE_ECO_VIEWS)/$(SLICE).v $(SLICE_ECO_VIEWS)/$(SLICE).gds $(SLICE_ECO_VIEWS)/$(SLICE).sdc

views-slice-eco: $(SLICE_ECO_VIEW_FILES)

$(SLICE_ECO_VIEWS)/lef.inputs: $(SLICE_ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/slice/6_3_abstract.tcl $(SLICE_ECO_FLOW) $(SLICE_ECO_BUILD)/6_final.odb)

$(SLICE_ECO_VIEWS)/$(SLICE).lef: $(SLICE_ECO_VIEWS)/lef.inputs
	$(call eco_stage,slice,$(SLICE),$(SLICE_ECO_BUILD),flow/slice/6_3_abstract.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_ECO_BUILD)/logs/6_3_abstract.log,)

.PRECIOUS: $(SLICE_ECO_VIEWS)/lib_%.inputs
$(SLICE_ECO_VIEWS)/lib_%.inputs: $(SLICE_ECO_BUILD)/6_final.odb FORCE
	$(call content_stamp,$@,flow/slice/6_4_timing_model.tcl $(SLICE_ECO_FLOW) $(SLICE_CONSTRAINTS) $(SLICE_ECO_BUILD)/6_final.odb)

$(SLICE_ECO_VIEWS)/$(SLICE)_%.lib: export FLOW_VIEW_CORNER = $*
$(SLICE_ECO_VIEWS)/$(SLICE)_%.lib: $(SLICE_ECO_VIEWS)/lib_%.inputs
	$(call eco_stage,slice,$(SLICE),$(SLICE_ECO_BUILD),flow/slice/6_4_timing_model.tcl,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_ECO_BUILD)/logs/6_4_timing_model_$*.log,)

$(SLICE_ECO_VIEWS)/$(SLICE).v: $(SLICE_ECO_BUILD)/6_final.odb
	cp $(SLICE_ECO_BUILD)/6_final.v $@

$(SLICE_ECO_VIEWS)/$(SLICE).sdc: $(SLICE_ECO_BUILD)/6_final.odb
	cp $(SLICE_ECO_BUILD)/6_final.sdc $@

$(SLICE_ECO_VIEWS)/$(SLICE).gds: $(SLICE_ECO_BUILD)/6_final.gds
	cp $< $@

# Top, with the slice ECO's views
TOP_ECO_BUILD := build/ffx_top_eco
TOP_ECO_SLICE_LEF := $(SLICE_ECO_VIEWS)/$(SLICE).lef
TOP_ECO_SLICE_LIB := $(SLICE_ECO_VIEWS)/$(SLICE)_SS.lib
TOP_ECO_SLICE_LIBS := $(foreach corner,SS TT FF,$(SLICE_ECO_VIEWS)/$(SLICE)_$(corner).lib)
TOP_ECO_FLOW := $(TOP_FLOW) $(TOP_HOOKS) $(ECO_FLOW) $(ECO_CELL_MAP) $(KIT_DONE)

$(TOP_ECO_BUILD)/%.odb: export SLICE_LEF = $(TOP_ECO_SLICE_LEF)
$(TOP_ECO_BUILD)/%.odb: export SLICE_LIB = $(TOP_ECO_SLICE_LIB)

# $(call top_eco_stage,STAGE,SCRIPT,PREVIOUS)
define top_eco_stage
$(TOP_ECO_BUILD)/$(1).inputs: $(3) $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_LIBS) $(ECO_CELL_MAP) FORCE
	$$(call content_stamp,$$@,$(2) $(TOP_ECO_FLOW) $(TOP_CONSTRAINTS) $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_LIBS) $(3))

$(TOP_ECO_BUILD)/$(1).odb: $(TOP_ECO_BUILD)/$(1).inputs
	$$(call eco_stage,top,$(TOP),$(TOP_ECO_BUILD),$(2),$(TOP_NETLIST),$(TOP_SDC),$(TOP_ECO_BUILD)/logs/$(1).log,$(TOP_BUILD)/6_final.odb)
endef

$(eval $(call top_eco_stage,eco_1_edit,flow/eco/1_edit.tcl,$(TOP_BUILD)/6_final.odb))
$(eval $(call top_eco_stage,eco_2_repair,flow/eco/2_repair.tcl,$(TOP_ECO_BUILD)/eco_1_edit.odb))
$(eval $(call top_eco_stage,eco_3_route,flow/eco/3_route.tcl,$(TOP_ECO_BUILD)/eco_2_repair.odb))
$(eval $(call top_eco_stage,5_route,flow/eco/4_routed_repair.tcl,$(TOP_ECO_BUILD)/eco_3_route.odb))
$(eval $(call top_eco_stage,6_1_fill,flow/top/6_1_fill.tcl,$(TOP_ECO_BUILD)/5_route.odb))
$(eval $(call top_eco_stage,6_final,flow/top/6_2_final.tcl,$(TOP_ECO_BUILD)/6_1_fill.odb))

TOP_ECO_SLICE_GDS := $(SLICE_ECO_VIEWS)/$(SLICE).gds
TOP_ECO_LEFS := $(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_LEFS)) $(abspath $(TOP_ECO_SLICE_LEF))

$(TOP_ECO_BUILD)/6_final_gds.inputs: $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_SLICE_GDS) FORCE
	$(call content_stamp,$@,flow/top/6_3_gds.py $(TOP_ECO_BUILD)/6_final.def $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_GDS))

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_ECO_BUILD)/6_final_gds.inputs
	klayout -b -r flow/top/6_3_gds.py -rd design=$(TOP) -rd def_file=$(TOP_ECO_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_ECO_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(TOP_ECO_SLICE_GDS)" -rd allow_empty='fake.*' \
	  -rd out_file=$@ > $(TOP_ECO_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(TOP_ECO_BUILD)/logs/6_final_gds.log; exit 1; }

$(TOP_ECO_BUILD)/1_synth.v: $(TOP_NETLIST) $(ECO_CELL_MAP) scripts/eco_netlist.py
	$(call eco_netlist,$(TOP_NETLIST),$@)

eco-top: $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/1_synth.v

# Pictures of the routed ECO layouts
images-eco: $(SLICE_ECO_BUILD)/images/routed.png $(TOP_ECO_BUILD)/images/routed.png

$(SLICE_ECO_BUILD)/images/routed.png: $(SLICE_ECO_BUILD)/6_final.odb flow/common/routed_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_MACROS="$(SLICE_MACROS)" \
	  IMAGE_DEF=$(SLICE_ECO_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -exit flow/common/routed_image.tcl > $(SLICE_ECO_BUILD)/logs/image_routed.log 2>&1
	test -s $@

$(TOP_ECO_BUILD)/images/routed.png: $(TOP_ECO_BUILD)/6_final.odb flow/top/image.tcl
	@mkdir -p $(dir $@) $(TOP_ECO_BUILD)/logs
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) SLICE_LEF=$(TOP_ECO_SLICE_LEF) \
	  IMAGE_DEF=$(TOP_ECO_BUILD)/6_final.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/top/image.tcl > $(TOP_ECO_BUILD)/logs/image_routed.log 2>&1
	test -s $@
