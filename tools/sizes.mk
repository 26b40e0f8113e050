# Cells by module at both levels, from a report-only synthesis that keeps
# the hierarchy. The flow never reads its netlists.

SIZES_BUILD ?= build/sizes
SIZES_SCRIPTS := tools/synth/sizes.tcl tools/synth/common.tcl tools/sizes.mk

.PHONY: sizes

sizes: $(SIZES_BUILD)/ffx_slice_modules.rpt $(SIZES_BUILD)/ffx_top_modules.rpt

# $(call sizes,LEVEL,MACROS,SDC,FILES,BLACK_BOXES)
define sizes
	@mkdir -p $(SIZES_BUILD)/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_OUT=$(SIZES_BUILD)/$(1) SIZES_REPORT=$@ \
	SYNTH_MACROS="$(2)" SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	$(SYNTHESIS) tools/synth/sizes.tcl $(1) $(5) > $(SIZES_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(SIZES_BUILD)/$(1).log; exit 1; }
	@grep '^sizes:' $(SIZES_BUILD)/$(1).log
endef

$(SIZES_BUILD)/ffx_slice_modules.rpt: $(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SIZES_SCRIPTS)
	$(call sizes,ffx_slice,$(SLICE_MACROS),$(SLICE_SDC),$(SLICE_RTL))

$(SIZES_BUILD)/ffx_top_modules.rpt: $(TOP_RTL) $(TOP_CONSTRAINTS) $(SIZES_SCRIPTS)
	$(call sizes,ffx_top,$(TOP_MACROS),$(TOP_SDC),$(TOP_RTL),ffx_slice)
