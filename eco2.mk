# Record timestamp ECO (revision 2): the patched copy of the RTL, the
# testbench and the model, which the ECO's synthesis and sign-off read. The
# released files stay as they are.

ECO2_SRC := build/eco2/src
ECO2_PATCHES := eco/tb.patch eco/model.patch eco/rtl.patch
ECO2_SOURCES_DONE := $(ECO2_SRC)/sources.done
ECO2_RELEASED := $(wildcard rtl/*.sv rtl/lib/*.sv) tb/ffx_top_tb.sv $(wildcard model/*.sv)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SOURCES_DONE)

$(ECO2_SRC)/sources.inputs: FORCE
	$(call content_stamp,$@,$(ECO2_PATCHES) $(ECO2_RELEASED))

$(ECO2_SOURCES_DONE): $(ECO2_SRC)/sources.inputs
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cp $< $@

# The ECO's own targets: outline, pins, macros and slices as signed, no
# banned cell, and every changed cell in a stage's class list. They judge
# the files as they stand.
ECO2_START_DEF ?= build/ffx_top_eco/6_final.def
ECO2_FINAL_DEF ?= build/ffx_top_eco2/6_final.def
ECO2_FINAL_NETLIST ?= $(ECO2_FINAL_DEF:.def=.v)
ECO2_EDIT_CELLS ?= build/ffx_top_eco2/reports/eco2_1_edit_cells.txt
ECO2_REPAIR_CELLS ?= build/ffx_top_eco2/reports/eco2_2_repair_cells.txt build/ffx_top_eco2/reports/5_route_cells.txt
# The ECO's size, against the plan's budget: the change's 2,300 cells and
# their repair, and a tenth of the top's nets routed again
ECO2_LIMITS ?= cells_added=3000 cells_removed=100 cells_resized=500 cells_moved=500 nets_rerouted=6000
ECO2_CHECK := python3 scripts/check_eco2.py --banned build/kit/banned_cells.txt --signed $(ECO2_START_DEF) \
	$(addprefix --edit-cells ,$(ECO2_EDIT_CELLS)) $(addprefix --repair-cells ,$(ECO2_REPAIR_CELLS)) \
	$(addprefix --max ,$(ECO2_LIMITS))
ECO2_BROKEN := build/checks/broken_eco2

.PHONY: check-eco2 check-eco2-broken

check-eco2:
	@mkdir -p build/checks
	$(ECO2_CHECK) --eco $(ECO2_FINAL_DEF) --netlist $(ECO2_FINAL_NETLIST) --report build/checks/check_eco2.txt

# The check must exit 1 on a copy, with the fault's message in its log.
# $(call eco2_fault,COPY,ARGUMENTS,MESSAGE)
define eco2_fault
	$(ECO2_CHECK) $(2) > $(ECO2_BROKEN)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_eco2 exited $$status on $(1), not 1"; tail -3 $(ECO2_BROKEN)/$(1).log; exit 1; fi
	@grep -E '$(3)' $(ECO2_BROKEN)/$(1).log || { echo "check_eco2 failed on $(1) without the expected fault"; exit 1; }
endef

ECO2_ON_DEF = --eco $(ECO2_BROKEN)/$(1).def --netlist $(ECO2_FINAL_NETLIST)

check-eco2-broken:
	@mkdir -p $(ECO2_BROKEN)
	@for file in $(ECO2_START_DEF) $(ECO2_FINAL_DEF) $(ECO2_FINAL_NETLIST); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# ex_tdata[3] one M4 track (48 nm) north
	awk '/^PINS/ { inside = 1 } /^END PINS/ { inside = 0 } inside && /^ +- / { pin = $$2 } \
	  inside && pin == "ex_tdata[3]" && sub(/PLACED \( [0-9]+ [0-9]+/, "PLACED ( " $$4 " " $$5 + 48) { pin = "" } { print }' \
	  $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/port_moved.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/port_moved.def
	$(call eco2_fault,port_moved,$(call ECO2_ON_DEF,port_moved),^check_eco2: FAIL pins: 1 of [0-9]+ ports differ)
	@grep -F 'ex_tdata[3] placed' $(ECO2_BROKEN)/port_moved.log
	rm -f $(ECO2_BROKEN)/port_moved.def

# ch0_tdata[0] and ch0_tdata[11], both M4 on the west edge, trade places
	awk 'FNR == 1 { pass++ } /^PINS/ { inside = 1 } /^END PINS/ { inside = 0 } inside && /^ +- / { pin = $$2 } \
	  inside && /PLACED/ && (pin == "ch0_tdata[0]" || pin == "ch0_tdata[11]") { \
	    if (pass == 1) place[pin] = $$0; else $$0 = place[pin == "ch0_tdata[0]" ? "ch0_tdata[11]" : "ch0_tdata[0]"] } \
	  pass == 2 { print }' $(ECO2_FINAL_DEF) $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/ports_swapped.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/ports_swapped.def
	$(call eco2_fault,ports_swapped,$(call ECO2_ON_DEF,ports_swapped),^check_eco2: FAIL pin_order: )
	@grep -E '^check_eco2:   west edge: ' $(ECO2_BROKEN)/ports_swapped.log
	rm -f $(ECO2_BROKEN)/ports_swapped.def

# u_slice0 one site (54 nm) east
	awk '$$2 == "u_slice0" && $$3 == "ffx_slice" { $$7 += 54 } { print }' $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/slice_moved.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/slice_moved.def
	$(call eco2_fault,slice_moved,$(call ECO2_ON_DEF,slice_moved),^check_eco2: FAIL blocks: 1 of 9 )
	rm -f $(ECO2_BROKEN)/slice_moved.def

# The first memory turned by 180 degrees
	awk 'BEGIN { turn["N"] = "S"; turn["S"] = "N"; turn["FN"] = "FS"; turn["FS"] = "FN" } \
	  !turned && $$3 ~ /^fakeram/ && $$10 in turn { $$10 = turn[$$10]; turned = 1 } { print }' \
	  $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/memory_turned.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/memory_turned.def
	$(call eco2_fault,memory_turned,$(call ECO2_ON_DEF,memory_turned),^check_eco2: FAIL blocks: 1 of 9 )
	rm -f $(ECO2_BROKEN)/memory_turned.def

# The first INVx1 of the netlist made a banned INVxp67
	awk '!swapped && sub(/^ INVx1_ASAP7_75t_R /, " INVxp67_ASAP7_75t_R ") { swapped = 1 } { print }' \
	  $(ECO2_FINAL_NETLIST) > $(ECO2_BROKEN)/banned_cell.v
	! cmp -s $(ECO2_FINAL_NETLIST) $(ECO2_BROKEN)/banned_cell.v
	$(call eco2_fault,banned_cell,--eco $(ECO2_FINAL_DEF) --netlist $(ECO2_BROKEN)/banned_cell.v,^check_eco2: FAIL banned: 1 of [0-9]+ netlist instances)
	rm -f $(ECO2_BROKEN)/banned_cell.v

# The first logic cell that no class list names, one site east. Any
# such cell is an unchanged one of the signed top once check-eco2 passes.
	cat $(ECO2_EDIT_CELLS) $(ECO2_REPAIR_CELLS) | awk 'FNR == NR { if ($$1 !~ /^#/) listed[$$1] = 1; next } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$2 !~ /^eco2_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL|fakeram|fakeregfile|ffx_slice)/ { \
	    name = $$2; gsub(/\\/, "", name); \
	    if (!(name in listed) && match($$0, /PLACED \( [0-9]+/)) { \
	      $$0 = substr($$0, 1, RSTART + 8) (substr($$0, RSTART + 9, RLENGTH - 9) + 54) substr($$0, RSTART + RLENGTH); moved = 1 } } \
	  { print }' - $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/cell_moved.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/cell_moved.def
	$(call eco2_fault,cell_moved,$(call ECO2_ON_DEF,cell_moved),^check_eco2: FAIL classes: 1 of [0-9]+ changed instances)
	@grep -E '^check_eco2:   .*: moved \( ' $(ECO2_BROKEN)/cell_moved.log
	rm -f $(ECO2_BROKEN)/cell_moved.def

# The die one row (270 nm) taller
	awk '$$1 == "DIEAREA" { $$8 += 270 } { print }' $(ECO2_FINAL_DEF) > $(ECO2_BROKEN)/die_area.def
	! cmp -s $(ECO2_FINAL_DEF) $(ECO2_BROKEN)/die_area.def
	$(call eco2_fault,die_area,$(call ECO2_ON_DEF,die_area),^check_eco2: FAIL outline: )
	rm -f $(ECO2_BROKEN)/die_area.def
