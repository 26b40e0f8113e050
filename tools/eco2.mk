# Record timestamp ECO (revision 2) on the signed kit-update top: synthesis of
# the patched RTL and of the change's logic on the updated kit, and the ECO's
# stages on the routed database. Only this folder names the tools.

ECO2_BUILD := build/ffx_top_eco2
ECO2_RTL = $(call design_files,designs/ffx_top_eco2.json)
ECO2_LOGIC_BLOCKS := bit_read beat_time id_read
ECO2_LOGIC_SDC := constraints/ffx_eco2_logic.sdc
ECO2_CELLS := $(ECO2_BUILD)/eco_logic
ECO2_FLOW := $(TOP_FLOW) $(TOP_HOOKS) flow/eco2/settings.tcl $(ECO_CELL_MAP) $(KIT_DONE)

.PHONY: eco2 synth-eco2 eco2-logic

# Patched RTL on the updated kit: the netlist that equivalence compares the
# ECO's final netlist with
synth-eco2: $(ECO2_BUILD)/1_synth.v

$(ECO2_BUILD)/1_synth.inputs: $(ECO2_SOURCES_DONE) $(KIT_DONE) FORCE
	$(call content_stamp,$@,$(ECO2_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS) tools/flow.mk $(KIT_DONE))

$(ECO2_BUILD)/1_synth.v: PLATFORM_DIR := $(abspath $(KIT_PLATFORM))
$(ECO2_BUILD)/1_synth.v: $(ECO2_BUILD)/1_synth.inputs
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_BUILD)/reports
	rm -rf $(ECO2_BUILD)/synth
	$(call synthesize,tools/synth/ffx_top.tcl,$(ECO2_BUILD)/synth,ffx_top.v,$(TOP_MACROS),$(TOP_SDC),$(ECO2_RTL),$(ECO2_BUILD)/logs/1_synth.log)
	cp $(ECO2_BUILD)/synth/ffx_top.v $@
	cp $(ECO2_BUILD)/synth/cells.rpt $(ECO2_BUILD)/reports/1_synth_cells.rpt

# The change's logic, one block at a time, as cell lists for the edit stage
.PRECIOUS: $(ECO2_CELLS)/%.inputs
eco2-logic: $(foreach block,$(ECO2_LOGIC_BLOCKS),$(ECO2_CELLS)/$(block).tcl)

$(ECO2_CELLS)/%.inputs: $(KIT_DONE) FORCE
	$(call content_stamp,$@,flow/eco2/logic/ffx_eco2_$*.sv $(ECO2_LOGIC_SDC) tools/synth/common.tcl tools/synth/eco2_logic.tcl scripts/eco2_cells.py $(KIT_DONE))

$(ECO2_CELLS)/%.tcl: PLATFORM_DIR := $(abspath $(KIT_PLATFORM))
$(ECO2_CELLS)/%.tcl: $(ECO2_CELLS)/%.inputs
	@mkdir -p $(ECO2_CELLS)/$*
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_OUT=$(ECO2_CELLS)/$* SYNTH_NETLIST=ffx_eco2_$*.v \
	SYNTH_MACROS= SYNTH_SDC=$(ECO2_LOGIC_SDC) SYNTH_TOP=ffx_eco2_$* SYNTH_FILES=flow/eco2/logic/ffx_eco2_$*.sv \
	$(SYNTHESIS) tools/synth/eco2_logic.tcl > $(ECO2_CELLS)/$*/synth.log 2>&1 || { tail -20 $(ECO2_CELLS)/$*/synth.log; exit 1; }
	python3 scripts/eco2_cells.py --block $* --out $@ $(ECO2_CELLS)/$*/ffx_eco2_$*.v

# Stages on the signed kit-update top's final database
# $(call eco2_layout,SCRIPT,LOG,STAGE): the kit update's stage frame, which
# names the start database, with the ECO's own summary lines
define eco2_layout
	$(call eco_stage,top,$(TOP),$(ECO2_BUILD),$(1),$(TOP_NETLIST),$(TOP_SDC),$(2),$(TOP_ECO_BUILD)/6_final.odb)
	@grep -E '^eco2:' $(2) || true
endef

# $(call eco2_stage,STAGE,SCRIPT,PREVIOUS)
define eco2_stage
$(ECO2_BUILD)/$(1).inputs: $(3) $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_LIBS) $(foreach block,$(ECO2_LOGIC_BLOCKS),$(ECO2_CELLS)/$(block).tcl) FORCE
	$$(call content_stamp,$$@,$(2) $(ECO2_FLOW) $(TOP_CONSTRAINTS) $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_LIBS) $(foreach block,$(ECO2_LOGIC_BLOCKS),$(ECO2_CELLS)/$(block).tcl) $(3))

$(ECO2_BUILD)/$(1).odb: export SLICE_LEF = $(TOP_ECO_SLICE_LEF)
$(ECO2_BUILD)/$(1).odb: export SLICE_LIB = $(TOP_ECO_SLICE_LIB)
$(ECO2_BUILD)/$(1).odb: export ECO2_CELLS = $(ECO2_CELLS)
$(ECO2_BUILD)/$(1).odb: $(ECO2_BUILD)/$(1).inputs
	$$(call eco2_layout,$(2),$(ECO2_BUILD)/logs/$(1).log)
endef

$(eval $(call eco2_stage,eco2_1_edit,flow/eco2/1_edit.tcl,$(TOP_ECO_BUILD)/6_final.odb))
$(eval $(call eco2_stage,eco2_2_repair,flow/eco2/2_repair.tcl,$(ECO2_BUILD)/eco2_1_edit.odb))
$(eval $(call eco2_stage,eco2_3_route,flow/eco2/3_route.tcl,$(ECO2_BUILD)/eco2_2_repair.odb))
$(eval $(call eco2_stage,5_route,flow/eco2/4_routed_repair.tcl,$(ECO2_BUILD)/eco2_3_route.odb))
$(eval $(call eco2_stage,6_1_fill,flow/top/6_1_fill.tcl,$(ECO2_BUILD)/5_route.odb))
$(eval $(call eco2_stage,6_final,flow/top/6_2_final.tcl,$(ECO2_BUILD)/6_1_fill.odb))

$(ECO2_BUILD)/6_final_gds.inputs: $(ECO2_BUILD)/6_final.odb $(TOP_ECO_SLICE_GDS) FORCE
	$(call content_stamp,$@,flow/top/6_3_gds.py $(ECO2_BUILD)/6_final.def $(TOP_ECO_SLICE_LEF) $(TOP_ECO_SLICE_GDS))

$(ECO2_BUILD)/6_final.gds: $(ECO2_BUILD)/6_final_gds.inputs
	klayout -b -r flow/top/6_3_gds.py -rd design=$(TOP) -rd def_file=$(ECO2_BUILD)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_ECO_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(TOP_ECO_SLICE_GDS)" -rd allow_empty='fake.*' \
	  -rd out_file=$@ > $(ECO2_BUILD)/logs/6_final_gds.log 2>&1 || { tail -5 $(ECO2_BUILD)/logs/6_final_gds.log; exit 1; }

eco2: $(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.gds $(ECO2_BUILD)/1_synth.v
