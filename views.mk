# Hand-off views of both levels, in the frozen build, after the late kit
# update and in the 1.1 GHz grade, and of the top of the record timestamp
# ECO, each set in build/views/CONFIGURATION

views_default_goal := $(.DEFAULT_GOAL)

VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_CONFIGS := ffx_slice ffx_top ffx_slice_eco ffx_top_eco ffx_slice_1g1 ffx_top_1g1 ffx_top_eco2
VIEW_GRADE_CONFIGS := ffx_slice_1g1 ffx_top_1g1

.PHONY: views views-1g1 views-eco2 check-views check-views-broken

# Each configuration: its design, level, build, the stage macro that runs
# its scripts (the ECO's and the grade's on the updated kit), and for a top
# the slice views, constraints and the netlist that its timing model reads
view_design_ffx_slice := $(SLICE)
view_design_ffx_slice_eco := $(SLICE)
view_design_ffx_slice_1g1 := $(SLICE)
view_design_ffx_top := $(TOP)
view_design_ffx_top_eco := $(TOP)
view_design_ffx_top_1g1 := $(TOP)
view_design_ffx_top_eco2 := $(TOP)
view_level_ffx_slice := slice
view_level_ffx_slice_eco := slice
view_level_ffx_slice_1g1 := slice
view_level_ffx_top := top
view_level_ffx_top_eco := top
view_level_ffx_top_1g1 := top
view_level_ffx_top_eco2 := top
view_build_ffx_slice := $(SLICE_BUILD)
view_build_ffx_slice_eco := $(SLICE_ECO_BUILD)
view_build_ffx_slice_1g1 := $(G1_SLICE_BUILD)
view_build_ffx_top := $(TOP_BUILD)
view_build_ffx_top_eco := $(TOP_ECO_BUILD)
view_build_ffx_top_1g1 := $(G1_TOP_BUILD)
view_build_ffx_top_eco2 := $(ECO2_BUILD)
view_stage_ffx_slice := layout_stage
view_stage_ffx_slice_eco := eco_stage
view_stage_ffx_slice_1g1 := eco_stage
view_stage_ffx_top := layout_stage
view_stage_ffx_top_eco := eco_stage
view_stage_ffx_top_1g1 := eco_stage
view_stage_ffx_top_eco2 := eco_stage
view_home_ffx_slice := $(FLOW_HOME)
view_home_ffx_slice_eco := $(KIT_HOME)
view_home_ffx_slice_1g1 := $(KIT_HOME)
view_home_ffx_top := $(FLOW_HOME)
view_home_ffx_top_eco := $(KIT_HOME)
view_home_ffx_top_1g1 := $(KIT_HOME)
view_home_ffx_top_eco2 := $(KIT_HOME)
view_slices_ffx_top := $(SLICE_VIEWS)
view_slices_ffx_top_eco := $(SLICE_ECO_VIEWS)
view_slices_ffx_top_1g1 := $(G1_SLICE_VIEWS)
view_slices_ffx_top_eco2 := $(SLICE_ECO_VIEWS)
view_sdc_ffx_top := $(TOP_SDC)
view_sdc_ffx_top_eco := $(TOP_SDC)
view_sdc_ffx_top_1g1 := $(G1_TOP_SDC)
view_sdc_ffx_top_eco2 := $(TOP_SDC)
view_constraints_ffx_top := $(TOP_CONSTRAINTS)
view_constraints_ffx_top_eco := $(TOP_CONSTRAINTS)
view_constraints_ffx_top_1g1 := $(G1_TOP_CONSTRAINTS)
view_constraints_ffx_top_eco2 := $(TOP_CONSTRAINTS)
view_netlist_ffx_top_1g1 := $(G1_TOP_BUILD)/1_synth.v

# The grade's top model reads the hand-off SPEF, which has the vias'
# resistance, as the grade's slice model reads its own extraction.
view_rc_ffx_top_1g1 := $(VIEWS)/ffx_top_1g1/$(TOP)_SS.spef

view_files = $(foreach config,$(1),$(addprefix $(VIEWS)/$(config)/$(view_design_$(config)),.gds .lef .v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

views: $(call view_files,$(VIEW_CONFIGS))
views-1g1: $(call view_files,$(VIEW_GRADE_CONFIGS))
views-eco2: $(call view_files,ffx_top_eco2)

# $(call view_set,CONFIG): SPEF, SDC, GDS and netlist of every configuration.
# The router's extraction leaves the vias' resistance out, so the SPEF is
# extracted by the open tool from the final DEF, with the vias as the kit's
# layer RC gives them.
define view_set
$(VIEWS)/$(1)/spef.inputs: $(view_build_$(1))/6_final.odb FORCE
	$$(call content_stamp,$$@,flow/views/handoff_spef.tcl flow/$(view_level_$(1))/settings.tcl $(view_build_$(1))/6_final.def \
	  $(if $(view_slices_$(1)),$(view_slices_$(1))/$(SLICE).lef))

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(view_design_$(1))_$(corner).spef) &: $(VIEWS)/$(1)/spef.inputs
	FLOW_HOME=$(view_home_$(1)) FLOW_LEVEL=$(view_level_$(1)) FLOW_DESIGN=$(view_design_$(1)) FLOW_BUILD=$(view_build_$(1)) \
	  FLOW_THREADS=$(THREADS) openroad -no_init -exit flow/views/handoff_spef.tcl > $(view_build_$(1))/logs/handoff_spef.log 2>&1 \
	  || { tail -5 $(view_build_$(1))/logs/handoff_spef.log; exit 1; }

.PRECIOUS: $(VIEWS)/$(1)/sdc_%.inputs
$(VIEWS)/$(1)/sdc_%.inputs: $(view_build_$(1))/6_final.odb FORCE
	$$(call content_stamp,$$@,flow/views/handoff_sdc.tcl flow/common/stage.tcl $(wildcard constraints/*) $(view_build_$(1))/6_final.odb)

$(VIEWS)/$(1)/$(view_design_$(1))_%.sdc: export VIEW_MODE = $$*
$(VIEWS)/$(1)/$(view_design_$(1))_%.sdc: $(VIEWS)/$(1)/sdc_%.inputs
	$$(call $(view_stage_$(1)),$(view_level_$(1)),$(view_design_$(1)),$(view_build_$(1)),flow/views/handoff_sdc.tcl,,,$(view_build_$(1))/logs/handoff_sdc_$$*.log,)

$(VIEWS)/$(1)/$(view_design_$(1)).gds: $(view_build_$(1))/6_final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(view_design_$(1)).v: $(view_build_$(1))/6_final.odb
	@mkdir -p $$(dir $$@)
	cp $(view_build_$(1))/6_final.v $$@
endef

$(foreach config,$(VIEW_CONFIGS),$(eval $(call view_set,$(config))))
$(foreach config,$(VIEW_CONFIGS),$(eval $(VIEWS)/$(config)/%: export VIEW_OUT = $(VIEWS)/$(config)))
$(foreach config,ffx_top ffx_top_eco ffx_top_1g1 ffx_top_eco2,$(eval $(VIEWS)/$(config)/%: export SLICE_LEF = $(view_slices_$(config))/$(SLICE).lef))
$(foreach config,ffx_top ffx_top_eco ffx_top_1g1 ffx_top_eco2,$(eval $(VIEWS)/$(config)/%: export SLICE_LIB = $(view_slices_$(config))/$(SLICE)_SS.lib))

# The grade's scripts take its settings, and its hand-off SDC comes from the
# grade's own mode files.
$(VIEWS)/ffx_slice_1g1/%: export FLOW_SETTINGS = $(G1_SLICE_SETTINGS)
$(VIEWS)/ffx_top_1g1/%: export FLOW_SETTINGS = $(G1_TOP_SETTINGS)
$(foreach config,$(VIEW_GRADE_CONFIGS),$(eval $(VIEWS)/$(config)/$(view_design_$(config))_%.sdc: \
	export VIEW_SDC = constraints/$(config)_$$*.sdc))

# The slice's abstract and Liberty are those that its top is built with.
# $(call slice_views,CONFIG,SLICE_VIEWS)
define slice_views
$(VIEWS)/$(1)/$(SLICE).lef: $(2)/$(SLICE).lef
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(SLICE)_%.lib: $(2)/$(SLICE)_%.lib
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call slice_views,ffx_slice,$(SLICE_VIEWS)))
$(eval $(call slice_views,ffx_slice_eco,$(SLICE_ECO_VIEWS)))
$(eval $(call slice_views,ffx_slice_1g1,$(G1_SLICE_VIEWS)))

# The top's abstract, and its Liberty written one corner a session
# $(call top_views,CONFIG)
define top_views
$(VIEWS)/$(1)/lef.inputs: $(view_build_$(1))/6_final.odb FORCE
	$$(call content_stamp,$$@,flow/top/6_4_abstract.tcl flow/common/stage.tcl $(view_slices_$(1))/$(SLICE).lef $(view_build_$(1))/6_final.odb)

$(VIEWS)/$(1)/$(TOP).lef: $(VIEWS)/$(1)/lef.inputs
	$$(call $(view_stage_$(1)),top,$(TOP),$(view_build_$(1)),flow/top/6_4_abstract.tcl,$(view_netlist_$(1)),,$(view_build_$(1))/logs/6_4_abstract.log,)

.PRECIOUS: $(VIEWS)/$(1)/lib_%.inputs
$(VIEWS)/$(1)/lib_%.inputs: $(view_build_$(1))/6_final.odb $(view_rc_$(1)) FORCE
	$$(call content_stamp,$$@,flow/top/6_5_timing_model.tcl $(wildcard flow/common/*.tcl) $(view_constraints_$(1)) \
	  $(foreach corner,$(VIEW_CORNERS),$(view_slices_$(1))/$(SLICE)_$(corner).lib) $(view_build_$(1))/6_final.odb$(if $(view_rc_$(1)), $(view_rc_$(1))))

$(VIEWS)/$(1)/$(TOP)_%.lib: export FLOW_VIEW_CORNER = $$*
$(if $(view_rc_$(1)),$(VIEWS)/$(1)/$(TOP)_%.lib: export FLOW_RC_SPEF = $(view_rc_$(1)))
$(VIEWS)/$(1)/$(TOP)_%.lib: $(VIEWS)/$(1)/lib_%.inputs
	$$(call $(view_stage_$(1)),top,$(TOP),$(view_build_$(1)),flow/top/6_5_timing_model.tcl,$(view_netlist_$(1)),$(view_sdc_$(1)),$(view_build_$(1))/logs/6_5_timing_model_$$*.log,)
endef

$(eval $(call top_views,ffx_top))
$(eval $(call top_views,ffx_top_eco))
$(eval $(call top_views,ffx_top_1g1))
$(eval $(call top_views,ffx_top_eco2))

# Each set is read back: the GDS, the abstract and Liberty in the timer, and
# the netlist linked against them with its SPEF and each mode's SDC. The
# check reads the views as they stand and builds nothing.
CHECK_VIEWS := build/checks/views
check_views_slice_ffx_top := $(VIEWS)/ffx_slice
check_views_slice_ffx_top_eco := $(VIEWS)/ffx_slice_eco
check_views_slice_ffx_top_1g1 := $(VIEWS)/ffx_slice_1g1
check_views_slice_ffx_top_eco2 := $(VIEWS)/ffx_slice_eco

# $(call check_view_part,CONFIG,DIR,PART,MODE,LOG)
define check_view_part
	FLOW_HOME=$(view_home_$(1)) VIEW_DIR=$(2) VIEW_DESIGN=$(view_design_$(1)) VIEW_LEVEL=$(view_level_$(1)) \
	  VIEW_PART=$(3) VIEW_MODE=$(4) $(if $(check_views_slice_$(1)),VIEW_SLICE_DIR=$(check_views_slice_$(1))) \
	  openroad -threads 1 -no_init -exit scripts/check_views.tcl > $(5) 2>&1 || { grep check_views: $(5) || tail -5 $(5); exit 1; }
	@grep check_views: $(5)
endef

# $(call check_view_set,CONFIG,DIR,LOGS)
define check_view_set
	@mkdir -p $(3)
	python3 scripts/check_views_gds.py $(2)/$(view_design_$(1)).gds $(view_design_$(1)) $(2)/$(view_design_$(1)).lef
	$(call check_view_part,$(1),$(2),abstract,func,$(3)/abstract.log)
	$(call check_view_part,$(1),$(2),netlist,func,$(3)/netlist_func.log)
	$(call check_view_part,$(1),$(2),netlist,shift,$(3)/netlist_shift.log)
endef

check-views: $(addprefix check-views-,$(VIEW_CONFIGS))

# CHECK_VIEW_DIR reads another folder as the named set.
check-views-%: FORCE
	$(call check_view_set,$*,$(or $(CHECK_VIEW_DIR),$(VIEWS)/$*),$(CHECK_VIEWS)/$(if $(CHECK_VIEW_DIR),broken/logs_$(notdir $(CHECK_VIEW_DIR)),$*))

# The check must fail on a slice Liberty view cut short and on a set
# without its shift SDC.
check-views-broken:
	@rm -rf $(CHECK_VIEWS)/broken && mkdir -p $(CHECK_VIEWS)/broken
	cp -r $(VIEWS)/ffx_slice $(CHECK_VIEWS)/broken/cut_liberty
	head -c 100000 $(VIEWS)/ffx_slice/$(SLICE)_TT.lib > $(CHECK_VIEWS)/broken/cut_liberty/$(SLICE)_TT.lib
	if $(MAKE) --no-print-directory check-views-ffx_slice \
	  CHECK_VIEW_DIR=$(CHECK_VIEWS)/broken/cut_liberty > $(CHECK_VIEWS)/broken/cut_liberty.log 2>&1; then \
	  echo "check_views passed a Liberty view cut short"; exit 1; fi
	grep -m1 "FAIL .*_TT.lib does not read" $(CHECK_VIEWS)/broken/cut_liberty.log
	cp -r $(VIEWS)/ffx_slice $(CHECK_VIEWS)/broken/no_shift_sdc
	rm $(CHECK_VIEWS)/broken/no_shift_sdc/$(SLICE)_shift.sdc
	if $(MAKE) --no-print-directory check-views-ffx_slice \
	  CHECK_VIEW_DIR=$(CHECK_VIEWS)/broken/no_shift_sdc > $(CHECK_VIEWS)/broken/no_shift_sdc.log 2>&1; then \
	  echo "check_views passed a set without its shift SDC"; exit 1; fi
	grep -m1 "FAIL .*_shift.sdc is missing" $(CHECK_VIEWS)/broken/no_shift_sdc.log
	@echo "check_views: every broken set failed"

.DEFAULT_GOAL := $(views_default_goal)
