# Flat timing of the top with every slice copy from the slice's own netlist and parasitics

# Included ahead of the Makefile's own rules, so the default goal is left
# to the Makefile.
flat_default_goal := $(.DEFAULT_GOAL)

FLAT_OUT ?= build/flat_timing
FLAT_BROKEN := $(FLAT_OUT)/broken
FLAT_STEP = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) tools/layout/flat_timing.sh

.PHONY: flat-timing flat-timing-broken flat-timing-eco flat-timing-eco2 flat-timing-1g1 flat-timing-1g1-broken

# It reads the final netlists and the hand-off SPEF of both levels (make
# views), which carry the vias' resistance, as they stand, and does not
# rebuild them. FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_NETLIST and
# FLAT_SLICE_SPEF on the command line take other files.
flat-timing:
	FLAT_OUT=$(FLAT_OUT) $(FLAT_STEP)

# The check must fail on a slice copy without parasitics, on a clock period
# that the design cannot meet and on an SDC line that names no object. Each
# case runs in func mode at SS alone.
flat-timing-broken:
	@mkdir -p $(FLAT_BROKEN)
	if FLAT_OUT=$(FLAT_BROKEN)/missing_spef FLAT_MODES=func FLAT_CORNERS=SS FLAT_SPEF_COPIES="u_slice0 u_slice1 u_slice3" \
	  $(FLAT_STEP) > $(FLAT_BROKEN)/missing_spef.log 2>&1; then \
	  echo "flat_timing passed with u_slice2 left without parasitics"; exit 1; fi
	grep -E '^result .* reasons [a-z,]*parasitics' $(FLAT_BROKEN)/missing_spef/func_SS.rpt
	grep -m3 '^u_slice2/.*MISSING' $(FLAT_BROKEN)/missing_spef/func_SS.rpt
	sed 's/^set clock_period 1000$$/set clock_period 800/' constraints/ffx_top_func.sdc > $(FLAT_BROKEN)/short_period.sdc
	! cmp -s constraints/ffx_top_func.sdc $(FLAT_BROKEN)/short_period.sdc
	if FLAT_OUT=$(FLAT_BROKEN)/short_period FLAT_MODES=func FLAT_CORNERS=SS FLAT_FUNC_SDC=$(FLAT_BROKEN)/short_period.sdc \
	  $(FLAT_STEP) > $(FLAT_BROKEN)/short_period.log 2>&1; then \
	  echo "flat_timing passed with an 800 ps clock"; exit 1; fi
	grep -E '^result .* reasons [a-z,]*setup' $(FLAT_BROKEN)/short_period/func_SS.rpt
	cp constraints/ffx_top_func.sdc $(FLAT_BROKEN)/unknown_port.sdc
	echo 'set_input_delay 100 -clock clk [get_ports ch9_tvalid]' >> $(FLAT_BROKEN)/unknown_port.sdc
	if FLAT_OUT=$(FLAT_BROKEN)/unknown_port FLAT_MODES=func FLAT_CORNERS=SS FLAT_FUNC_SDC=$(FLAT_BROKEN)/unknown_port.sdc \
	  $(FLAT_STEP) > $(FLAT_BROKEN)/unknown_port.log 2>&1; then \
	  echo "flat_timing passed an SDC line that names no port"; exit 1; fi
	grep -E '^result .* reasons [a-z,]*sdc' $(FLAT_BROKEN)/unknown_port/func_SS.rpt
	@echo "flat_timing: every broken input failed"

# The same on the kit update ECO's netlists and parasitics, timed with the
# updated kit's Liberty
flat-timing-eco:
	FLOW_HOME=$(KIT_HOME) THREADS=$(THREADS) FLAT_OUT=build/flat_timing_eco \
	  FLAT_TOP_NETLIST=build/ffx_top_eco/6_final.v FLAT_TOP_SPEF=build/views/ffx_top_eco/ffx_top_SS.spef \
	  FLAT_SLICE_NETLIST=build/ffx_slice_eco/6_final.v FLAT_SLICE_SPEF=build/views/ffx_slice_eco/ffx_slice_SS.spef \
	  tools/layout/flat_timing.sh

# The record timestamp ECO's top on its hand-off SPEF, with the kit update's
# slices
flat-timing-eco2:
	FLOW_HOME=$(KIT_HOME) THREADS=$(THREADS) FLAT_OUT=build/flat_timing_eco2 \
	  FLAT_TOP_NETLIST=build/ffx_top_eco2/6_final.v FLAT_TOP_SPEF=build/views/ffx_top_eco2/ffx_top_SS.spef \
	  FLAT_SLICE_NETLIST=build/ffx_slice_eco/6_final.v FLAT_SLICE_SPEF=build/views/ffx_slice_eco/ffx_slice_SS.spef \
	  tools/layout/flat_timing.sh

# The 1.1 GHz grade on its hand-off views, with the grade's constraints and
# the slice's budgets, timed with the updated kit's Liberty
FLAT_1G1_OUT := build/flat_timing_1g1
FLAT_1G1_STEP = FLOW_HOME=$(KIT_HOME) THREADS=$(THREADS) \
	FLAT_TOP_NETLIST=build/views/ffx_top_1g1/ffx_top.v FLAT_TOP_SPEF=build/views/ffx_top_1g1/ffx_top_SS.spef \
	FLAT_SLICE_NETLIST=build/views/ffx_slice_1g1/ffx_slice.v FLAT_SLICE_SPEF=build/views/ffx_slice_1g1/ffx_slice_SS.spef \
	FLAT_BUDGETS=signoff/ffx_slice_1g1.toml FLAT_SHIFT_SDC=constraints/ffx_top_1g1_shift.sdc \
	tools/layout/flat_timing.sh

flat-timing-1g1:
	FLAT_OUT=$(FLAT_1G1_OUT) FLAT_FUNC_SDC=constraints/ffx_top_1g1_func.sdc $(FLAT_1G1_STEP)

# The grade's check must fail on a slice copy without parasitics and at a
# clock of 800 ps.
flat-timing-1g1-broken:
	@mkdir -p $(FLAT_1G1_OUT)/broken
	if FLAT_OUT=$(FLAT_1G1_OUT)/broken/missing_spef FLAT_MODES=func FLAT_CORNERS=SS FLAT_SPEF_COPIES="u_slice0 u_slice1 u_slice3" \
	  FLAT_FUNC_SDC=constraints/ffx_top_1g1_func.sdc $(FLAT_1G1_STEP) > $(FLAT_1G1_OUT)/broken/missing_spef.log 2>&1; then \
	  echo "flat_timing passed the grade with u_slice2 left without parasitics"; exit 1; fi
	grep -E '^result .* reasons [a-z,]*parasitics' $(FLAT_1G1_OUT)/broken/missing_spef/func_SS.rpt
	sed 's/^set clock_period 909$$/set clock_period 800/' constraints/ffx_top_1g1_func.sdc > $(FLAT_1G1_OUT)/broken/short_period.sdc
	! cmp -s constraints/ffx_top_1g1_func.sdc $(FLAT_1G1_OUT)/broken/short_period.sdc
	if FLAT_OUT=$(FLAT_1G1_OUT)/broken/short_period FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_FUNC_SDC=$(FLAT_1G1_OUT)/broken/short_period.sdc $(FLAT_1G1_STEP) > $(FLAT_1G1_OUT)/broken/short_period.log 2>&1; then \
	  echo "flat_timing passed the grade with an 800 ps clock"; exit 1; fi
	grep -E '^result .* reasons [a-z,]*setup' $(FLAT_1G1_OUT)/broken/short_period/func_SS.rpt

.DEFAULT_GOAL := $(flat_default_goal)
