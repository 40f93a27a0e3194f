UNIT_BALANCE_DIR := build/balance/unit
UNIT_BALANCE_CASES ?= $(shell cut -d ' ' -f 1 tests/cases/slots.txt)
UNIT_BALANCE_STRESS ?= 1 2 3 4 5 6 7 8 9 11 14 15 19
UNIT_BALANCE_RAIL ?= rail_alone rail_with_pa rail_backoff rail_backoff_mixed rail_edges_a rail_edges_b \
	rail_edges_peak rail_edges_peak_over rail_scale_pass rail_resolves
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
	rtl/olkhon_rail.sv \
	rtl/olkhon_balance.sv \
	tests/unit/balance_tb.sv

.PHONY: unit-balance unit-balance-dumps unit-balance-mutants

$(UNIT_BALANCE_DIR)/Vbalance_tb: $(UNIT_BALANCE_SOURCES) tests/unit/balance.mk
	mkdir -p $(UNIT_BALANCE_DIR)
	verilator $(UNIT_BALANCE_FLAGS) --Mdir $(UNIT_BALANCE_DIR)/obj_balance --top-module balance_tb \
		-o ../Vbalance_tb $(UNIT_BALANCE_SOURCES) > $(UNIT_BALANCE_DIR)/balance_build.log

# The model writes each slot's intermediate values: Leff, the sums of every re-solve, the gains after
# every update and back-off step, the weights, the layer peaks and the egress stream. The stress
# slots add ties, full-scale sums, zero gains and full-scale weights, and the rail slots put
# layers on either side of the rail at every scale.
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
	for slot in $(UNIT_BALANCE_RAIL); do \
		rm -rf $(UNIT_BALANCE_DIR)/model/$$slot; \
		$(UNIT_BALANCE_PYTHON) tests/unit/balance_stress.py --case $$slot --out $(UNIT_BALANCE_DIR)/model/$$slot > /dev/null || exit 1; \
	done

UNIT_BALANCE_SLOTS = $(UNIT_BALANCE_CASES) $(addprefix stress,$(UNIT_BALANCE_STRESS)) $(UNIT_BALANCE_RAIL)

# Every slot on the bench command $(1), stopping at the first that fails. Each slot runs once with
# the conversion first, once with its first start during the conversion, once after a slot_init in
# mid evaluation and once after a reset.
define unit_balance_slots
	for slot in $(UNIT_BALANCE_SLOTS); do \
		$(1) +config=$(UNIT_BALANCE_DIR)/model/$$slot/config.hex \
			+dump=$(UNIT_BALANCE_DIR)/model/$$slot || exit 1; \
	done
endef

unit-balance: unit-balance-dumps $(UNIT_BALANCE_DIR)/Vbalance_tb
	$(call unit_balance_slots,$(UNIT_BALANCE_DIR)/Vbalance_tb)

# MUTANTS
# Numbered as in the sign-off mutation run, each one sed edit of one RTL file that finds its lines
# by their text, so that edits elsewhere do not move it. Mutant 111 holds start_pending at 0 where
# it is read, so a start that comes during the Leff conversion is lost. At the top level a start
# never comes that early, but the bench gives one in every slot. Mutant 8 holds the rail test
# valid, so that idle cycles rewrite the rail flags of the layers and raise rail hits.
UNIT_BALANCE_MUTANTS := 8 111

unit_balance_file_8 := rtl/olkhon_rail.sv
unit_balance_sed_8 := s/test_valid <= operand_valid;/test_valid <= 1\x27b1;/

unit_balance_file_111 := rtl/olkhon_balance.sv
unit_balance_sed_111 := /assign launch/s/start_pending/1\x27b0/;/last_resolve <=/s/start_pending/1\x27b0/;/busy <=/s/start_pending/1\x27b0/

# A mutant counts as killed when its build succeeds and some slot fails or runs past the time-out.
# A sed that leaves the file unchanged or a build that breaks is an error of the target.
define unit_balance_mutant
	dir=$(UNIT_BALANCE_DIR)/mutants/$(1); \
	file=$(unit_balance_file_$(1)); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	sed -e '$(unit_balance_sed_$(1))' $$file > $$dir/$$(basename $$file); \
	if cmp -s $$file $$dir/$$(basename $$file); then \
		echo "MUTANT $(1) error: sed left $$file unchanged"; \
		status=1; \
	elif ! verilator $(UNIT_BALANCE_FLAGS) --Mdir $$dir/obj --top-module balance_tb -o ../Vbalance_tb \
		$(patsubst $(unit_balance_file_$(1)),$(UNIT_BALANCE_DIR)/mutants/$(1)/$(notdir $(unit_balance_file_$(1))),$(UNIT_BALANCE_SOURCES)) \
		> $$dir/build.log 2>&1; then \
		echo "MUTANT $(1) error: build failed, see $$dir/build.log"; \
		status=1; \
	elif ( $(call unit_balance_slots,timeout 120 $$dir/Vbalance_tb) ) > $$dir/run.log 2>&1; then \
		echo "MUTANT $(1) survived"; \
		status=1; \
	else \
		echo "MUTANT $(1) killed"; \
	fi;
endef

unit-balance-mutants: unit-balance-dumps
	@status=0; \
	$(foreach mutant,$(UNIT_BALANCE_MUTANTS),$(call unit_balance_mutant,$(mutant))) \
	exit $$status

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
