INTEG_BUILD := build/integ/smoke
INTEG_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INTEG_MODELS := $(wildcard rtl/models/*.sv)
INTEG_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-integ

$(INTEG_BUILD)/olkhon_integ_tb: $(INTEG_RTL) $(INTEG_MODELS) tests/unit/olkhon_integ_tb.sv
	mkdir -p $(INTEG_BUILD)
	verilator $(INTEG_FLAGS) --top olkhon_integ_tb -Mdir $(INTEG_BUILD)/obj -o ../olkhon_integ_tb \
	    $(INTEG_RTL) $(INTEG_MODELS) tests/unit/olkhon_integ_tb.sv > $(INTEG_BUILD)/build.log 2>&1 \
	    || (tail -30 $(INTEG_BUILD)/build.log; exit 1)

unit-integ: $(INTEG_BUILD)/olkhon_integ_tb
	$< > $(INTEG_BUILD)/run.log 2>&1 || true
	grep BENCH $(INTEG_BUILD)/run.log
	grep -q '^BENCH PASS$$' $(INTEG_BUILD)/run.log
	! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $(INTEG_BUILD)/run.log
