# Tool commands for the Makefile. Only this folder names the tools.

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# Slow-corner views for synthesis and the equivalence check
SEQ_LIBERTY := $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LOGIC_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(NLDM)/asap7sc7p5t_$(group).lib.gz))

# $(call synthesize,SCRIPT,OUT,NETLIST,MACROS,SDC,FILES,LOG)
define synthesize
	@mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SYNTH_OUT=$(2) SYNTH_NETLIST=$(3) \
	SYNTH_MACROS="$(4)" SYNTH_SDC=$(5) SYNTH_FILES="$(6)" \
	$(SYNTHESIS) $(1) > $(7) 2>&1 || { tail -20 $(7); exit 1; }
	@grep -E 'FLOW-040|^cells|^area|worst slack' $(7)
endef

# $(call reference,TOP,OUT,MACROS,FILES,LOG): the RTL as the equivalence
# check reads it, without the scan outputs that the RTL ties low
define reference
	$(SYNTHESIS) ref --top $(1) --lib $(SEQ_LIBERTY) $(foreach macro,$(3),--lib $(NLDM)/$(macro).lib) \
	  --remove-port scan_out -o $(2) --findings $(2).findings $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# Options and commands of laypnr's own that the stages take through
# flow_hook (flow/common/hooks.tcl)
LAYOUT_HOOKS := $(wildcard tools/layout/*.tcl)

# $(call layout_stage,LEVEL,DESIGN,BUILD,SCRIPT,NETLIST,SDC,LOG)
define layout_stage
	@mkdir -p $(3)/logs $(3)/reports
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_DESIGN=$(2) FLOW_BUILD=$(3) FLOW_NETLIST=$(5) \
	FLOW_SDC=$(6) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/layout \
	$(LAYOUT) -exit $(4) > $(7) 2>&1 || { grep -E '^(Error|check:|\[ERROR)' $(7) | tail -40; exit 1; }
endef

# $(call equivalence,TOP,WORK,REFERENCE,NETLIST,STAGES,MACROS,LOG)
define equivalence
	tools/equivalence/prove.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) \
	  $(SEQ_LIBERTY) $(LOGIC_LIBERTY) $(foreach macro,$(6),$(NLDM)/$(macro).lib) > $(7) 2>&1 \
	  || { tail -5 $(7); exit 1; }
	@grep -o 'Verdict: [A-Z-]*' $(7)
endef

include tools/top.mk
