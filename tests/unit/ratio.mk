RATIO_BUILD := build/ratio
RATIO_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RATIO_MODELS := $(wildcard rtl/models/*.sv)
RATIO_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

# Ratio in tenths and seed of each run
RATIO_RUNS := 40,1 49,2

.PHONY: unit-ratio

$(RATIO_BUILD)/olkhon_ratio_tb: $(RATIO_RTL) $(RATIO_MODELS) tests/unit/olkhon_ratio_tb.sv
	mkdir -p $(RATIO_BUILD)
	verilator $(RATIO_FLAGS) --top olkhon_ratio_tb -Mdir $(RATIO_BUILD)/obj -o ../olkhon_ratio_tb \
	    $(RATIO_RTL) $(RATIO_MODELS) tests/unit/olkhon_ratio_tb.sv > $(RATIO_BUILD)/build.log 2>&1 \
	    || (tail -30 $(RATIO_BUILD)/build.log; exit 1)

unit-ratio: $(RATIO_BUILD)/olkhon_ratio_tb
	for run in $(RATIO_RUNS); do \
	    ratio=$${run%,*}; \
	    log=$(RATIO_BUILD)/ratio_$$ratio.log; \
	    $< +ratio_tenths=$$ratio +seed=$${run#*,} +period_ns=0.909 > $$log 2>&1; \
	    grep BENCH $$log; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	    ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$log || exit 1; \
	done
