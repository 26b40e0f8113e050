# The project's own checks of the final layouts, and the broken copies that each must catch

checks_default_goal := $(.DEFAULT_GOAL)

CHECK_BUILD := build/checks
CHECK_SLICE_DEF ?= build/ffx_slice/6_final.def
CHECK_TOP_DEF ?= build/ffx_top/6_final.def
CHECK_SLICE_LEF ?= build/ffx_slice/views/ffx_slice.lef

.PHONY: check-top check-cells-slice check-cells-top check-top-broken check-cells-broken

# The checks judge the files as they stand and build nothing. A stage rule
# as prerequisite would rebuild a whole level from the RTL whenever a source
# has changed since its last run.
# $(call layout_check,SCRIPT,DEF,LOG,SLICE_LEF)
define layout_check
	@mkdir -p $(dir $(3))
	@for file in $(2) $(4); do test -f $$file || { echo "$$file is missing"; exit 1; }; done
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(2) $(if $(4),CHECK_SLICE_LEF=$(4)) \
	  openroad -threads 1 -no_init -exit scripts/$(1).tcl > $(3) 2>&1 \
	  || { grep $(1): $(3) || tail -5 $(3); exit 1; }
	@grep $(1): $(3)
endef

check-top:
	$(call layout_check,check_top,$(CHECK_TOP_DEF),$(CHECK_BUILD)/check_top.log,$(CHECK_SLICE_LEF))

check-cells-slice:
	$(call layout_check,check_cells,$(CHECK_SLICE_DEF),$(CHECK_BUILD)/check_cells_slice.log)

check-cells-top:
	$(call layout_check,check_cells,$(CHECK_TOP_DEF),$(CHECK_BUILD)/check_cells_top.log,$(CHECK_SLICE_LEF))

# Broken copies
# Each copy carries one fault, and its check must fail on it with the
# expected message. A copy is removed once it has been caught.
BROKEN := $(CHECK_BUILD)/broken

# $(call expect_fault,SCRIPT,DEF,MESSAGE)
define expect_fault
	@test -f $(CHECK_SLICE_LEF) || { echo "$(CHECK_SLICE_LEF) is missing"; exit 1; }
	if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(2) CHECK_SLICE_LEF=$(CHECK_SLICE_LEF) \
	  openroad -threads 1 -no_init -exit scripts/$(1).tcl > $(2:.def=.log) 2>&1; then \
	  echo "$(1) passed $(2)"; exit 1; fi
	@grep -m1 "$(3)" $(2:.def=.log) \
	  || { echo "$(1) failed on $(2) without the expected fault"; tail -5 $(2:.def=.log); exit 1; }
	@rm -f $(2)
endef

# An edit that no longer matches its source would leave a good copy.
define edited
	@if cmp -s $< $@; then echo "$@: the edit did not apply"; rm -f $@; exit 1; fi
endef

TOP_BREAKS := cell_in_keepout row_in_keepout wire_in_keepout rail_in_keepout keepout_unblocked \
	wide_channel export_pin_west ring_pin_outside outline
CELL_BREAKS := slice_slvt top_slvt slice_pin_layer slice_supply_layer

top_fault_cell_in_keepout := the keep-out holds
top_fault_row_in_keepout := reaching into the keep-out
top_fault_wire_in_keepout := signal wiring in the keep-out below M5
top_fault_rail_in_keepout := special wiring in the keep-out below M5
top_fault_keepout_unblocked := no routing blockage on M3
top_fault_wide_channel := column channel, north row is
top_fault_export_pin_west := of group export not on
top_fault_ring_pin_outside := of group south not on
top_fault_outline := height over width is
cell_fault_slice_slvt := SLVT is
cell_fault_top_slvt := SLVT is
cell_fault_slice_pin_layer := is on M6, not M5
cell_fault_slice_supply_layer := is on M7, not M6

check-top-broken: $(addprefix check-top-broken-,$(TOP_BREAKS))
check-cells-broken: $(addprefix check-cells-broken-,$(CELL_BREAKS))

check-top-broken-%: $(BROKEN)/top_%.def
	$(call expect_fault,check_top,$<,$(top_fault_$*))

check-cells-broken-%: $(BROKEN)/%.def
	$(call expect_fault,check_cells,$<,$(cell_fault_$*))

# Faults in the keep-out are drawn around its centre, 15 um in from the
# die's north-east corner.
centre := $$1 == "DIEAREA" { x = $$7 - 15000; y = $$8 - 15000 }

# A logic cell moved into the keep-out
$(BROKEN)/top_cell_in_keepout.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$(centre) /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )") { moved = 1 } \
	  { print }' $< > $@
	$(edited)

# A row laid through the keep-out
$(BROKEN)/top_row_in_keepout.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$(centre) { print } $$1 == "DIEAREA" { print "ROW ROW_keepout asap7sc7p5t " x - 14040 " " y " N DO 100 BY 1 STEP 54 0 ;" }' $< > $@
	$(edited)

# An M3 wire across the keep-out, added to the first routed net
$(BROKEN)/top_wire_in_keepout.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$(centre) { print } /^NETS/ { inside = 1 } \
	  inside && !added && /^ +NEW M[0-9]/ && !/;[ ]*$$/ { print "      NEW M3 ( " x " " y - 14000 " ) ( * " y + 14000 " )"; added = 1 }' $< > $@
	$(edited)

# An M2 rail run through the keep-out to the east edge
$(BROKEN)/top_rail_in_keepout.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$(centre) { print } /^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 } \
	  inside && !added && /^ +NEW M[0-9]/ && !/;[ ]*$$/ { print "      NEW M2 18 + SHAPE FOLLOWPIN ( " x - 15000 " " y " ) ( " x + 15000 " " y " )"; added = 1 }' $< > $@
	$(edited)

# The M3 routing blockage moved 10 um east, off the keep-out's west part
$(BROKEN)/top_keepout_unblocked.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$$1 == "-" && $$2 == "LAYER" && $$3 == "M3" && $$4 == "RECT" { $$6 += 10000 } { print }' $< > $@
	$(edited)

# u_slice1 shifted 1 um east, which widens the north row's column channel
$(BROKEN)/top_wide_channel.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$$2 == "u_slice1" && $$3 == "ffx_slice" { $$7 += 1000 } { print }' $< > $@
	$(edited)

# ex_tvalid moved to the west edge
$(BROKEN)/top_export_pin_west.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '/^ +- ex_tvalid / { pin = 1 } pin && sub(/PLACED \( [0-9]+ /, "PLACED ( 42 ") { pin = 0 } { print }' $< > $@
	$(edited)

# ring_clk moved along the south edge to below u_slice2
$(BROKEN)/top_ring_pin_outside.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '/^ +- ring_clk / { pin = 1 } pin && sub(/PLACED \( [0-9]+ /, "PLACED ( 100000 ") { pin = 0 } { print }' $< > $@
	$(edited)

# The die made 5% taller
$(BROKEN)/top_outline.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '$$1 == "DIEAREA" { $$8 = int($$8 * 1.05) } { print }' $< > $@
	$(edited)

# Every RVT cell renamed to its SLVT twin
$(BROKEN)/slice_slvt.def: $(CHECK_SLICE_DEF)
	@mkdir -p $(dir $@)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside { sub(/_ASAP7_75t_R \+/, "_ASAP7_75t_SL +") } { print }' $< > $@
	$(edited)

$(BROKEN)/top_slvt.def: $(CHECK_TOP_DEF)
	@mkdir -p $(dir $@)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside { sub(/_ASAP7_75t_R \+/, "_ASAP7_75t_SL +") } { print }' $< > $@
	$(edited)

# The first M5 signal pin of the slice moved to M6
$(BROKEN)/slice_pin_layer.def: $(CHECK_SLICE_DEF)
	@mkdir -p $(dir $@)
	awk '/^PINS/ { inside = 1 } inside && !moved && sub(/\+ LAYER M5 /, "+ LAYER M6 ") { moved = 1 } { print }' $< > $@
	$(edited)

# One M6 supply pin shape of the slice moved to M7
$(BROKEN)/slice_supply_layer.def: $(CHECK_SLICE_DEF)
	@mkdir -p $(dir $@)
	awk '/^PINS/ { inside = 1 } inside && !moved && sub(/\+ LAYER M6 /, "+ LAYER M7 ") { moved = 1 } { print }' $< > $@
	$(edited)

# Round stamps of the flow table across the wrap of the round counter, in the
# top's testbench with the counter preloaded
WRAP_BUILD := build/wrap

.PHONY: check-wrap check-wrap-broken

check-wrap:
	BUILD_DIR=$(WRAP_BUILD)/real tests/wrap/run.sh

check-wrap-broken:
	BUILD_DIR=$(WRAP_BUILD) tests/wrap/run_broken.sh

# The slice's stored sums after quiet gaps, closed idle, on the grade and the
# released build, and the broken reductions it must catch
STORED_BUILD := build/stored_sums

.PHONY: check-stored check-stored-broken

check-stored:
	SEED=1 BUILD_DIR=$(STORED_BUILD)/grade tests/stored_sums/run.sh
	SEED=1 STORED_DESIGN=designs/ffx_slice.json BUILD_DIR=$(STORED_BUILD)/released tests/stored_sums/run.sh

check-stored-broken:
	BUILD_DIR=$(STORED_BUILD)/broken tests/stored_sums/run_broken.sh

# The top's full-range timestamp bench on the release, the grade and
# revision 2, and the broken inter-arrival times it must catch
TIMES_BUILD := build/timestamps

.PHONY: check-times check-times-broken

check-times: $(ECO2_SOURCES_DONE)
	SEED=1 BUILD_DIR=$(TIMES_BUILD)/released tests/timestamps/run.sh
	SEED=1 TIMES_DESIGN=designs/ffx_top_1g1.json BUILD_DIR=$(TIMES_BUILD)/grade tests/timestamps/run.sh
	SEED=1 TIMES_DESIGN=designs/ffx_top_eco2.json TIMES_REVISION=2 BUILD_DIR=$(TIMES_BUILD)/eco2 tests/timestamps/run.sh

check-times-broken:
	BUILD_DIR=$(TIMES_BUILD)/broken tests/timestamps/run_broken.sh

# The stress benches on the release, the grade and revision 2: the handshake
# outputs at each reset's assertion, the abort beat where the core reset
# lands, and the command deadline under runs of idle closes; then each on a
# copy of the RTL with its repair taken out
STRESS_BUILD := build/stress
STRESS_TOP_RUNS := abort:abort_edge stress:reset_edge stress:close_burst stress:timeout_burst

.PHONY: check-stress check-stress-broken

check-stress: $(ECO2_SOURCES_DONE)
	BUILD_DIR=$(STRESS_BUILD)/slice tests/stress/run.sh slice
	EXTRA_DESIGN=designs/ffx_slice_1g1.json BUILD_DIR=$(STRESS_BUILD)/slice_1g1 tests/stress/run.sh slice
	set -e; for design in design.json designs/ffx_top_1g1.json designs/ffx_top_eco2.json; do \
	  revision=1; case $$design in *eco2*) revision=2 ;; esac; \
	  for run in $(STRESS_TOP_RUNS); do \
	    bench=$${run%%:*}; test=$${run#*:}; \
	    EXTRA_DESIGN=$$design EXTRA_REVISION=$$revision STRESS_TEST=$$test \
	      BUILD_DIR=$(STRESS_BUILD)/$$bench$$(basename $$design .json) tests/stress/run.sh $$bench; \
	  done; \
	done

check-stress-broken:
	BUILD_DIR=$(STRESS_BUILD)/broken tests/stress/run_broken.sh

# Kit update ECO targets: no banned cell in any final netlist (the slices'
# netlist inside the top too), and every macro and slice where the signed
# layout has it. They judge the files as they stand.
ECO_CHECK := python3 scripts/check_eco.py --banned build/kit/banned_cells.txt
ECO_NETLISTS := --netlist slice=build/ffx_slice_eco/6_final.v --netlist top=build/ffx_top_eco/6_final.v \
	--netlist top_slices=build/ffx_slice_eco/views/ffx_slice.v
ECO_LAYOUTS := --layout slice=build/ffx_slice/6_final.def,build/ffx_slice_eco/6_final.def \
	--layout top=build/ffx_top/6_final.def,build/ffx_top_eco/6_final.def
ECO_BROKEN := $(CHECK_BUILD)/broken_eco

.PHONY: check-eco check-eco-broken check-kit-broken

check-eco:
	$(ECO_CHECK) $(ECO_NETLISTS) $(ECO_LAYOUTS)

# The signed netlists hold banned cells, and a copy of the top with one
# memory moved by a site must fail the place check.
check-eco-broken:
	@mkdir -p $(ECO_BROKEN)
	if $(ECO_CHECK) --netlist signed_slice=build/ffx_slice/6_final.v --netlist signed_top=build/ffx_top/6_final.v \
	  $(ECO_LAYOUTS) > $(ECO_BROKEN)/signed_netlists.log 2>&1; then \
	  echo "check_eco passed the signed netlists"; exit 1; fi
	grep -E '^check_eco: FAIL signed_slice: [0-9]+ of' $(ECO_BROKEN)/signed_netlists.log
	grep -E '^check_eco: FAIL signed_top: [0-9]+ of' $(ECO_BROKEN)/signed_netlists.log
	perl -pe 's/(fakeram_256x64 \+ FIXED \( )(\d+)/$$1.($$2 + 54)/e if !$$moved && /fakeram_256x64 \+ FIXED/ && ++$$moved' \
	  build/ffx_top_eco/6_final.def > $(ECO_BROKEN)/moved_memory.def
	! cmp -s build/ffx_top_eco/6_final.def $(ECO_BROKEN)/moved_memory.def
	if $(ECO_CHECK) $(ECO_NETLISTS) --layout top=build/ffx_top/6_final.def,$(ECO_BROKEN)/moved_memory.def \
	  > $(ECO_BROKEN)/moved_memory.log 2>&1; then \
	  echo "check_eco passed a moved memory"; exit 1; fi
	grep -E '^check_eco: FAIL top: 1 of [0-9]+ blocks differ' $(ECO_BROKEN)/moved_memory.log
	rm -f $(ECO_BROKEN)/moved_memory.def

# The kit update must stop on a Liberty folder without a flavour and on a
# layer RC file without M5, and the cell map on a rebuild that differs from
# its cell.
KIT_BROKEN := $(ECO_BROKEN)/kit

check-kit-broken: $(ECO_CELL_MAP)
	rm -rf $(KIT_BROKEN) && mkdir -p $(KIT_BROKEN)/no_slvt $(KIT_BROKEN)/no_m5
	for file in $(PLATFORM_DIR)/*; do case $${file##*/} in lib) ;; *) ln -s $$file $(KIT_BROKEN)/no_slvt/ ;; esac; done
	mkdir -p $(KIT_BROKEN)/no_slvt/lib/NLDM
	for file in $(NLDM)/*; do case $$file in *_SLVT_*) ;; *) ln -s $$file $(KIT_BROKEN)/no_slvt/lib/NLDM/ ;; esac; done
	if python3 scripts/kit_update.py --platform $(KIT_BROKEN)/no_slvt --out $(KIT_BROKEN)/no_slvt_out \
	  --banned $(KIT_BROKEN)/no_slvt.txt > $(KIT_BROKEN)/no_slvt.log 2>&1; then \
	  echo "kit_update passed a kit without SLVT"; exit 1; fi
	grep 'error: no Liberty for AO SLVT' $(KIT_BROKEN)/no_slvt.log
	for file in $(PLATFORM_DIR)/*; do case $${file##*/} in setRC.tcl) ;; *) ln -s $$file $(KIT_BROKEN)/no_m5/ ;; esac; done
	grep -v -- '-layer M5 ' $(PLATFORM_DIR)/setRC.tcl > $(KIT_BROKEN)/no_m5/setRC.tcl
	if python3 scripts/kit_update.py --platform $(KIT_BROKEN)/no_m5 --out $(KIT_BROKEN)/no_m5_out \
	  --banned $(KIT_BROKEN)/no_m5.txt > $(KIT_BROKEN)/no_m5.log 2>&1; then \
	  echo "kit_update passed a layer RC file without M5"; exit 1; fi
	grep 'error: setRC.tcl: no capacitance found for M5' $(KIT_BROKEN)/no_m5.log
	sed 's/Y=AOI21x1(A1=C1,A2=C2,B=n1)/Y=AOI21x1(A1=C1,A2=C1,B=n1)/' flow/eco/rebuild_table.txt > $(KIT_BROKEN)/rebuild_table.txt
	! cmp -s flow/eco/rebuild_table.txt $(KIT_BROKEN)/rebuild_table.txt
	if python3 scripts/eco_cell_map.py --original $(NLDM) --updated $(KIT_PLATFORM)/lib/NLDM \
	  --table $(KIT_BROKEN)/rebuild_table.txt --out $(KIT_BROKEN)/map.txt > $(KIT_BROKEN)/map.log 2>&1; then \
	  echo "eco_cell_map passed a wrong rebuild"; exit 1; fi
	grep 'the rebuild differs at Y' $(KIT_BROKEN)/map.log
	rm -rf $(KIT_BROKEN)/no_slvt_out $(KIT_BROKEN)/no_m5_out
	@echo "kit update: every broken input failed"

# The ECOs' sign-off configurations follow the signed ones.
.PHONY: eco-configs check-eco-configs
eco-configs:
	python3 scripts/eco_config.py ffx_slice --signed signoff/ffx_slice.toml --out signoff/ffx_slice_eco.toml
	python3 scripts/eco_config.py ffx_top --signed signoff/ffx_top.toml --out signoff/ffx_top_eco.toml
	python3 scripts/eco_config.py ffx_top_eco2 --signed signoff/ffx_top.toml --out signoff/ffx_top_eco2.toml

check-eco-configs:
	@mkdir -p $(ECO_BROKEN)
	python3 scripts/eco_config.py ffx_slice --signed signoff/ffx_slice.toml --out $(ECO_BROKEN)/ffx_slice_eco.toml
	python3 scripts/eco_config.py ffx_top --signed signoff/ffx_top.toml --out $(ECO_BROKEN)/ffx_top_eco.toml
	cmp $(ECO_BROKEN)/ffx_slice_eco.toml signoff/ffx_slice_eco.toml
	cmp $(ECO_BROKEN)/ffx_top_eco.toml signoff/ffx_top_eco.toml
	python3 scripts/eco_config.py ffx_top_eco2 --signed signoff/ffx_top.toml --out $(ECO_BROKEN)/ffx_top_eco2.toml
	cmp $(ECO_BROKEN)/ffx_top_eco2.toml signoff/ffx_top_eco2.toml

.DEFAULT_GOAL := $(checks_default_goal)
