FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
EQCHECK_SCRIPT := tools/eqcheck.sh

# Synthesis of the RTL in $(RTL_FILES) into $(FLOW_BUILD)/1_synth.v, with the map of SRAM
# wrappers, the reports and the inner stages that guide the equivalence check.
define SYNTHESIZE
rm -rf $(FLOW_BUILD)/synth_stages
SYNTH_TOP=$(DESIGN_TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(FLOW_BUILD) \
    PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(FLOW_THREADS) TMPDIR=/tmp \
    $(SYNTH) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/1_synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/1_synth.log; exit 1)
grep -E "FLOW-040|PROOF-001" $(FLOW_BUILD)/1_synth.log
endef

# One layout stage: RUN_STAGE,script,log name.
define RUN_STAGE
PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_STAGE=$(FLOW_STAGE) TMPDIR=/tmp \
    $(PNR) -exit $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(2).log; exit 1)
endef

# Equivalence of a netlist with the RTL, scan held off.
define PROVE_EQUAL
$(EQCHECK_SCRIPT) $(1) $(FLOW_BUILD)/eqcheck $(PLATFORM_DIR) $(FLOW_BUILD)/synth_stages $(RTL_FILES)
endef

# FOUR-STATE RESET RUN
# This file is included first, so the rule is kept from becoming make's default goal.
.PHONY: fourstate
fourstate:
	tools/fourstate.sh
.DEFAULT_GOAL :=
