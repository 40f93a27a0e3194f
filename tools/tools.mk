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
FOURSTATE_ROOT ?= .
fourstate:
	tools/fourstate.sh $(FOURSTATE_ROOT)

# RANDOM START STATE
# One slot of the top bench with the block's flops and memories drawn at random, in two
# states, before the power-on reset, with the RTL's assertions on. A seed passes only with
# the pass line, exit 0 and no failed assertion.
RANDOM_START_SEEDS ?= 1 2 3 4
RANDOM_START_CASE ?= easy
RANDOM_START_BUILD ?= build/random_start

.PHONY: random-start
random-start:
	mkdir -p $(RANDOM_START_BUILD)
	python3 -c 'import glob, json; d = json.load(open("design.json")); \
		print("\n".join(sorted(glob.glob("rtl/models/*.sv")) + d["files"] + d["bench"]["files"]))' \
		> $(RANDOM_START_BUILD)/files.f
	status=0; \
	for seed in $(RANDOM_START_SEEDS); do \
		log=$(RANDOM_START_BUILD)/seed$$seed.log; \
		poppy sim -f $(RANDOM_START_BUILD)/files.f --timescale 1ns/1ps --top olkhon_pre_tb --seed $$seed \
			--two-state=random:$$seed --two-state-module olkhon_pre \
			+test=slot +case=$(RANDOM_START_CASE) +period_ns=0.909 > $$log 2>&1 || status=1; \
		grep -q '^BENCH PASS$$' $$log || status=1; \
		! grep -Eq 'assertion failed|BENCH FAIL|^ERROR' $$log || status=1; \
		echo "seed $$seed: $$(grep -Ec 'assertion failed' $$log) failed assertions, $$(grep -E '^BENCH' $$log)"; \
		grep -E -A1 'assertion failed|^ERROR' $$log | head -12; \
	done; \
	exit $$status
.DEFAULT_GOAL :=
