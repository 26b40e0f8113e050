# Own checks of the 1.1 GHz grade, and the broken inputs that each must catch

checks_1g1_default_goal := $(.DEFAULT_GOAL)

# They judge the grade's files as they stand and build nothing, as the
# released checks do.
G1_CHECKS := build/checks_1g1
G1_BROKEN := $(G1_CHECKS)/broken
G1_SLICE_DEF := $(G1_SLICE_BUILD)/6_final.def
G1_TOP_DEF := $(G1_TOP_BUILD)/6_final.def
G1_SLICE_LEF := $(G1_SLICE_VIEWS)/$(SLICE).lef

.PHONY: check-floorplan-slice-1g1 check-floorplan-1g1-broken check-top-1g1 check-cells-1g1 check-layout-1g1-broken \
	check-scan-slice-1g1 check-scan-1g1 check-scan-1g1-broken check-xcheck-slice-1g1 check-xcheck-top-1g1 \
	check-xcheck-1g1-broken check-banned-1g1 check-banned-1g1-broken check-views-1g1-broken signoff-1g1

# Floorplan and scan targets of the final slice
G1_FLOORPLAN_CHECK := FLOW_HOME=$(KIT_HOME) CHECK_LIMITS=signoff/ffx_slice_1g1.limits.toml CHECK_SETTINGS=$(G1_SLICE_SETTINGS) openroad -exit scripts/check_floorplan.tcl

check-floorplan-slice-1g1:
	@mkdir -p $(G1_CHECKS)
	@test -f $(G1_SLICE_DEF) || { echo "$(G1_SLICE_DEF) is missing"; exit 1; }
	CHECK_DEF=$(G1_SLICE_DEF) $(G1_FLOORPLAN_CHECK) > $(G1_CHECKS)/check_floorplan.log 2>&1 \
	  || { grep check_floorplan: $(G1_CHECKS)/check_floorplan.log; exit 1; }
	@grep check_floorplan: $(G1_CHECKS)/check_floorplan.log

# A register file turned the wrong way
check-floorplan-1g1-broken:
	@mkdir -p $(G1_BROKEN)
	sed -E '0,/fakeregfile_128x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN/s//fakeregfile_128x64 + FIXED ( \1 \2 ) N/' \
	  $(G1_SLICE_DEF) > $(G1_BROKEN)/turned_macro.def
	! cmp -s $(G1_SLICE_DEF) $(G1_BROKEN)/turned_macro.def
	if CHECK_DEF=$(G1_BROKEN)/turned_macro.def $(G1_FLOORPLAN_CHECK) > $(G1_BROKEN)/turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a turned register file"; exit 1; fi
	@grep -m1 "not MY" $(G1_BROKEN)/turned_macro.log
	@rm -f $(G1_BROKEN)/turned_macro.def

# The top's outline, channels, keep-out and pin sides and the SLVT share of
# both levels: the released checks and their broken copies, pointed at the
# grade's layouts
G1_LAYOUT_FILES := CHECK_SLICE_DEF=$(G1_SLICE_DEF) CHECK_TOP_DEF=$(G1_TOP_DEF) CHECK_SLICE_LEF=$(G1_SLICE_LEF) \
	CHECK_BUILD=$(G1_CHECKS) FLOW_HOME=$(KIT_HOME)

check-top-1g1:
	$(MAKE) --no-print-directory check-top $(G1_LAYOUT_FILES)

check-cells-1g1:
	$(MAKE) --no-print-directory check-cells-slice check-cells-top $(G1_LAYOUT_FILES)

check-layout-1g1-broken:
	$(MAKE) --no-print-directory check-top-broken check-cells-broken $(G1_LAYOUT_FILES)

# Scan shift through every chain of the final netlists. At the top, each
# slice chain must also be the slice's own chain and the pipeline flops that
# the grade adds between the slice's pins and the ports.
G1_SCAN := build/scan
G1_SCAN_SLICE := $(G1_SLICE_BUILD)/6_final.v
G1_SCAN_TOP := $(G1_TOP_BUILD)/6_final.v

check-scan-slice-1g1:
	FLOW_HOME=$(KIT_HOME) SLICE_NETLIST=$(G1_SCAN_SLICE) BUILD_DIR=$(G1_SCAN)/ffx_slice_1g1 tests/scan/run.sh slice

check-scan-1g1: check-scan-slice-1g1
	FLOW_HOME=$(KIT_HOME) SLICE_NETLIST=$(G1_SCAN_SLICE) TOP_NETLIST=$(G1_SCAN_TOP) BUILD_DIR=$(G1_SCAN)/ffx_top_1g1 \
	  tests/scan/run.sh top
	python3 tests/scan/check_pipeline.py $(G1_SCAN)/ffx_slice_1g1 $(G1_SCAN)/ffx_top_1g1

# Broken slice netlists, a top with two pipeline flops' scan inputs
# crossed, and the released top, whose slice chains have no pipeline flop
check-scan-1g1-broken:
	FLOW_HOME=$(KIT_HOME) SLICE_NETLIST=$(G1_SCAN_SLICE) BUILD_DIR=$(G1_SCAN)/broken_1g1 tests/scan/run_broken.sh
	FLOW_HOME=$(KIT_HOME) SLICE_NETLIST=$(G1_SCAN_SLICE) TOP_NETLIST=$(G1_SCAN_TOP) PLAIN_TOP_NETLIST=$(TOP_BUILD)/6_final.v \
	  BUILD_DIR=$(G1_SCAN)/broken_pipeline_1g1 tests/scan/run_broken_pipeline.sh

# Four-state runs of the grade's RTL, with its define
G1_XCHECK := build/xcheck_1g1

check-xcheck-slice-1g1:
	XCHECK_DESIGN=$(G1_SLICE_DESIGN) BUILD_DIR=$(G1_XCHECK) tests/xcheck/run_slice.sh

check-xcheck-top-1g1:
	XCHECK_DESIGN=$(G1_TOP_DESIGN) BUILD_DIR=$(G1_XCHECK) tests/xcheck/run_top.sh

# A slice whose cmd_ready and a top whose channel ready stay out of reset,
# each a copy of one RTL file in a copy of the grade's design file
check-xcheck-1g1-broken:
	@rm -rf $(G1_XCHECK)/broken && mkdir -p $(G1_XCHECK)/broken
	sed "s/^      cmd_ready_q <= 1'b0;$$/      cmd_ready_q <= cmd_ready_q;/" rtl/ffx_sctl.sv > $(G1_XCHECK)/broken/ffx_sctl.sv
	! cmp -s rtl/ffx_sctl.sv $(G1_XCHECK)/broken/ffx_sctl.sv
	sed 's|"rtl/ffx_sctl.sv"|"$(G1_XCHECK)/broken/ffx_sctl.sv"|' $(G1_SLICE_DESIGN) > $(G1_XCHECK)/broken/slice.json
	if XCHECK_DESIGN=$(G1_XCHECK)/broken/slice.json BUILD_DIR=$(G1_XCHECK)/broken/slice tests/xcheck/run_slice.sh \
	  > $(G1_XCHECK)/broken/slice.log 2>&1; then echo "the slice's four-state run passed a cmd_ready out of reset"; exit 1; fi
	grep -m1 'control output unknown' $(G1_XCHECK)/broken/slice.log
	sed "s/^      ch_tready_q <= 1'b0;$$/      ch_tready_q <= ch_tready_q;/" rtl/ffx_ingress.sv > $(G1_XCHECK)/broken/ffx_ingress.sv
	! cmp -s rtl/ffx_ingress.sv $(G1_XCHECK)/broken/ffx_ingress.sv
	sed 's|"rtl/ffx_ingress.sv"|"$(G1_XCHECK)/broken/ffx_ingress.sv"|' $(G1_TOP_DESIGN) > $(G1_XCHECK)/broken/top.json
	if XCHECK_DESIGN=$(G1_XCHECK)/broken/top.json BUILD_DIR=$(G1_XCHECK)/broken/top tests/xcheck/run_top.sh \
	  > $(G1_XCHECK)/broken/top.log 2>&1; then echo "the top's four-state run passed a channel ready out of reset"; exit 1; fi
	grep -m1 'tready is unknown' $(G1_XCHECK)/broken/top/ffx_top_xcheck.log

# No banned cell in the final netlists, the slices' netlist inside the top too
G1_NETLISTS := --netlist slice_1g1=$(G1_SLICE_BUILD)/6_final.v --netlist top_1g1=$(G1_TOP_BUILD)/6_final.v \
	--netlist top_1g1_slices=$(G1_SLICE_VIEWS)/$(SLICE).v

# The grade keeps the released floorplans, so every macro and slice stands
# where the released layouts have it.
G1_LAYOUTS := --layout slice=$(SLICE_BUILD)/6_final.def,$(G1_SLICE_DEF) --layout top=$(TOP_BUILD)/6_final.def,$(G1_TOP_DEF)

check-banned-1g1:
	$(ECO_CHECK) $(G1_NETLISTS) $(G1_LAYOUTS)

# The signed 1.0 netlists hold banned cells, and so does a copy of the
# grade's top with one inverter swapped for a banned one. A copy of the
# grade's top with one memory moved by a site must fail the place check.
check-banned-1g1-broken:
	@mkdir -p $(G1_BROKEN)
	if $(ECO_CHECK) --netlist signed_slice=$(SLICE_BUILD)/6_final.v --netlist signed_top=$(TOP_BUILD)/6_final.v \
	  > $(G1_BROKEN)/signed_netlists.log 2>&1; then echo "check_eco passed the signed netlists"; exit 1; fi
	grep -E '^check_eco: FAIL signed_slice: [0-9]+ of' $(G1_BROKEN)/signed_netlists.log
	grep -E '^check_eco: FAIL signed_top: [0-9]+ of' $(G1_BROKEN)/signed_netlists.log
	sed '0,/ INVx1_ASAP7_75t_L /s// INVxp67_ASAP7_75t_L /' $(G1_TOP_BUILD)/6_final.v > $(G1_BROKEN)/one_banned.v
	! cmp -s $(G1_TOP_BUILD)/6_final.v $(G1_BROKEN)/one_banned.v
	if $(ECO_CHECK) --netlist one_banned=$(G1_BROKEN)/one_banned.v > $(G1_BROKEN)/one_banned.log 2>&1; then \
	  echo "check_eco passed a top with a banned inverter"; exit 1; fi
	grep -E '^check_eco: FAIL one_banned: 1 of [0-9]+ instances are banned cells \(INVxp67_ASAP7_75t_L 1\)' \
	  $(G1_BROKEN)/one_banned.log
	rm -f $(G1_BROKEN)/one_banned.v
	perl -pe 's/(fakeram_256x64 \+ FIXED \( )(\d+)/$$1.($$2 + 54)/e if !$$moved && /fakeram_256x64 \+ FIXED/ && ++$$moved' \
	  $(G1_TOP_DEF) > $(G1_BROKEN)/moved_memory.def
	! cmp -s $(G1_TOP_DEF) $(G1_BROKEN)/moved_memory.def
	if $(ECO_CHECK) --layout top=$(TOP_BUILD)/6_final.def,$(G1_BROKEN)/moved_memory.def \
	  > $(G1_BROKEN)/moved_memory.log 2>&1; then echo "check_eco passed a moved memory in the grade"; exit 1; fi
	grep -E '^check_eco: FAIL top: 1 of [0-9]+ blocks differ' $(G1_BROKEN)/moved_memory.log
	rm -f $(G1_BROKEN)/moved_memory.def

# The views check must fail on the grade top's Liberty view cut short. The
# copy links the other views, since the top's SPEF is large.
check-views-1g1-broken:
	@rm -rf $(CHECK_VIEWS)/broken_1g1 && mkdir -p $(CHECK_VIEWS)/broken_1g1/cut_top_liberty
	ln -s $(abspath $(wildcard $(VIEWS)/ffx_top_1g1/$(TOP)*)) $(CHECK_VIEWS)/broken_1g1/cut_top_liberty/
	rm $(CHECK_VIEWS)/broken_1g1/cut_top_liberty/$(TOP)_TT.lib
	head -c 100000 $(VIEWS)/ffx_top_1g1/$(TOP)_TT.lib > $(CHECK_VIEWS)/broken_1g1/cut_top_liberty/$(TOP)_TT.lib
	if $(MAKE) --no-print-directory check-views-ffx_top_1g1 CHECK_VIEW_DIR=$(CHECK_VIEWS)/broken_1g1/cut_top_liberty \
	  > $(CHECK_VIEWS)/broken_1g1/cut_top_liberty.log 2>&1; then \
	  echo "check_views passed the grade top's Liberty view cut short"; exit 1; fi
	grep -m1 "FAIL .*_TT.lib does not read" $(CHECK_VIEWS)/broken_1g1/cut_top_liberty.log

# Sign-off of the grade alone: its layouts and views, the command on both
# levels and the grade's own checks
signoff-1g1: grade-1g1 views-1g1
	scripts/signoff.sh 1g1

.DEFAULT_GOAL := $(checks_1g1_default_goal)
