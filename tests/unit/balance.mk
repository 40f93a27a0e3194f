UNIT_BALANCE_DIR := build/balance/unit
UNIT_BALANCE_CASES ?= $(shell cut -d ' ' -f 1 tests/cases/slots.txt)
UNIT_BALANCE_STRESS ?= 1 2 3 4 5 6 7 8 9 11 14 15 19
UNIT_BALANCE_PYTHON ?= python3
UNIT_BALANCE_JOBS ?= 4
UNIT_BALANCE_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-j $(UNIT_BALANCE_JOBS)

UNIT_BALANCE_SOURCES := \
	rtl/olkhon_pkg.sv \
	rtl/models/ICGx1_ASAP7_75t_R.sv \
	rtl/models/fakeregfile_64x64.sv \
	rtl/olkhon_clock_gate.sv \
	rtl/olkhon_power_regfile.sv \
	rtl/olkhon_booth_recode.sv \
	rtl/olkhon_multiply_add.sv \
	rtl/olkhon_balance.sv \
	tests/unit/balance_tb.sv

.PHONY: unit-balance unit-balance-dumps

$(UNIT_BALANCE_DIR)/Vbalance_tb: $(UNIT_BALANCE_SOURCES) tests/unit/balance.mk
	mkdir -p $(UNIT_BALANCE_DIR)
	verilator $(UNIT_BALANCE_FLAGS) --Mdir $(UNIT_BALANCE_DIR)/obj_balance --top-module balance_tb \
		-o ../Vbalance_tb $(UNIT_BALANCE_SOURCES) > $(UNIT_BALANCE_DIR)/balance_build.log

# The model writes each slot's intermediate values: Leff, the sums of every re-solve, the gains after
# every update and back-off step, the weights and the egress stream. The stress slots add ties,
# full-scale sums, zero gains and saturating weights.
unit-balance-dumps:
	mkdir -p $(UNIT_BALANCE_DIR)
	for slot in $(UNIT_BALANCE_CASES); do \
		rm -rf $(UNIT_BALANCE_DIR)/model/$$slot; \
		$(UNIT_BALANCE_PYTHON) model/olkhon_model.py --dump $$slot --out $(UNIT_BALANCE_DIR)/model/$$slot > /dev/null || exit 1; \
		cp tests/cases/$$slot/config.hex $(UNIT_BALANCE_DIR)/model/$$slot/; \
	done
	for seed in $(UNIT_BALANCE_STRESS); do \
		rm -rf $(UNIT_BALANCE_DIR)/model/stress$$seed; \
		$(UNIT_BALANCE_PYTHON) tests/unit/balance_stress.py --seed $$seed --out $(UNIT_BALANCE_DIR)/model/stress$$seed > /dev/null || exit 1; \
	done

UNIT_BALANCE_SLOTS = $(UNIT_BALANCE_CASES) $(addprefix stress,$(UNIT_BALANCE_STRESS))

unit-balance: unit-balance-dumps $(UNIT_BALANCE_DIR)/Vbalance_tb
	for slot in $(UNIT_BALANCE_SLOTS); do \
		$(UNIT_BALANCE_DIR)/Vbalance_tb +config=$(UNIT_BALANCE_DIR)/model/$$slot/config.hex \
			+dump=$(UNIT_BALANCE_DIR)/model/$$slot || exit 1; \
	done

UNIT_EGRESS_SOURCES := \
	rtl/olkhon_pkg.sv \
	rtl/models/ICGx1_ASAP7_75t_R.sv \
	rtl/models/fakeram7_256x256.sv \
	rtl/olkhon_clock_gate.sv \
	rtl/olkhon_weight_ram.sv \
	rtl/olkhon_booth_recode.sv \
	rtl/olkhon_multiply_add.sv \
	rtl/olkhon_egress.sv \
	tests/unit/egress_tb.sv

.PHONY: unit-egress

$(UNIT_BALANCE_DIR)/Vegress_tb: $(UNIT_EGRESS_SOURCES) tests/unit/balance.mk
	mkdir -p $(UNIT_BALANCE_DIR)
	verilator $(UNIT_BALANCE_FLAGS) --Mdir $(UNIT_BALANCE_DIR)/obj_egress --top-module egress_tb \
		-o ../Vegress_tb $(UNIT_EGRESS_SOURCES) > $(UNIT_BALANCE_DIR)/egress_build.log

unit-egress: unit-balance-dumps $(UNIT_BALANCE_DIR)/Vegress_tb
	for slot in $(UNIT_BALANCE_SLOTS); do \
		$(UNIT_BALANCE_DIR)/Vegress_tb +dump=$(UNIT_BALANCE_DIR)/model/$$slot || exit 1; \
	done
