FACTOR_BUILD := build/factor
FACTOR_SIM := $(FACTOR_BUILD)/obj/Vfactor_tb
FACTOR_SOURCES := tests/unit/factor_tb.sv \
	rtl/olkhon_factor.sv rtl/olkhon_factor_mac.sv rtl/olkhon_factor_recip.sv \
	rtl/olkhon_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv \
	rtl/olkhon_gram_ram.sv rtl/models/fakeram_256x128.sv
FACTOR_CASES ?= $(shell cut -d ' ' -f 1 tests/cases/slots.txt)
FACTOR_STRESS ?= 1 2 3 4 5 6 7 8

.PHONY: unit-factor

$(FACTOR_SIM): $(FACTOR_SOURCES)
	mkdir -p $(FACTOR_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module factor_tb \
		-Mdir $(FACTOR_BUILD)/obj -o Vfactor_tb $(FACTOR_SOURCES) > $(FACTOR_BUILD)/verilator.txt

unit-factor: $(FACTOR_SIM)
	tests/unit/factor.sh $(FACTOR_SIM) $(FACTOR_BUILD) "$(FACTOR_CASES)" "$(FACTOR_STRESS)"
