BRIDGE_BUILD := build/bridge
BRIDGE_RTL := rtl/olkhon_pkg.sv rtl/olkhon_sync2.sv rtl/olkhon_apb_bridge.sv
BRIDGE_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style

# Ratio in tenths and seed of each run
BRIDGE_RUNS := 40,1 49,2

.PHONY: unit-bridge

$(BRIDGE_BUILD)/bridge_tb: $(BRIDGE_RTL) tests/unit/bridge_tb.sv
	mkdir -p $(BRIDGE_BUILD)
	verilator $(BRIDGE_FLAGS) --top bridge_tb -Mdir $(BRIDGE_BUILD)/obj -o ../bridge_tb \
	    $(BRIDGE_RTL) tests/unit/bridge_tb.sv > $(BRIDGE_BUILD)/build.log 2>&1 \
	    || (tail -30 $(BRIDGE_BUILD)/build.log; exit 1)

unit-bridge: $(BRIDGE_BUILD)/bridge_tb
	for run in $(BRIDGE_RUNS); do \
	    ratio=$${run%,*}; \
	    log=$(BRIDGE_BUILD)/ratio_$$ratio.log; \
	    $< +ratio_tenths=$$ratio +seed=$${run#*,} > $$log 2>&1; \
	    grep BENCH $$log; \
	    grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	    ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$log || exit 1; \
	done
