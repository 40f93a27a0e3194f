UNIT_SOLVE_DIR := build/solve/unit
UNIT_SOLVE_PYTHON ?= python3
UNIT_SOLVE_JOBS ?= 4

# workload_0 runs four re-solves; weak saturates weights, clamp clamps D
UNIT_SOLVE_CASES := workload_0 weak clamp conj dr4 zero

UNIT_SOLVE_SOURCES := \
	rtl/olkhon_pkg.sv \
	rtl/models/ICGx1_ASAP7_75t_R.sv \
	rtl/models/fakeram7_256x256.sv \
	rtl/models/fakeregfile_64x64.sv \
	rtl/olkhon_clock_gate.sv \
	rtl/olkhon_channel_ram.sv \
	rtl/olkhon_weight_ram.sv \
	rtl/olkhon_power_regfile.sv \
	rtl/olkhon_lane.sv \
	rtl/olkhon_solve.sv \
	rtl/olkhon_power.sv \
	tests/unit/solve_tb.sv

.PHONY: unit-solve

$(UNIT_SOLVE_DIR)/Vsolve_tb: $(UNIT_SOLVE_SOURCES) tests/unit/solve.mk
	mkdir -p $(UNIT_SOLVE_DIR)
	verilator --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
		-j $(UNIT_SOLVE_JOBS) --Mdir $(UNIT_SOLVE_DIR)/obj --top-module solve_tb \
		-o ../Vsolve_tb $(UNIT_SOLVE_SOURCES) > $(UNIT_SOLVE_DIR)/build.log

# The first slot also resets the array twice in mid re-solve and checks the
# weight narrowing at every scale; the full-scale slot saturates products,
# accumulators and work values, its first re-solve at random layer scales.
unit-solve: $(UNIT_SOLVE_DIR)/Vsolve_tb
	set -e; \
	reset="+reset_test +narrow_test"; \
	for slot in $(UNIT_SOLVE_CASES); do \
		dump=$(UNIT_SOLVE_DIR)/dump/$$slot; \
		$(UNIT_SOLVE_PYTHON) model/olkhon_model.py --dump tests/cases/$$slot --out $$dump > /dev/null; \
		$(UNIT_SOLVE_DIR)/Vsolve_tb +case=tests/cases/$$slot +dump=$$dump \
			+resolves=$$(wc -l < $$dump/alpha.hex) +seed=$$(printf '%s' $$slot | cksum | cut -d' ' -f1) $$reset +verilator+rand+reset+2; \
		reset=; \
	done; \
	stress=$(UNIT_SOLVE_DIR)/stress; \
	$(UNIT_SOLVE_PYTHON) tests/unit/solve_stress.py --out $$stress --resolves 2; \
	$(UNIT_SOLVE_DIR)/Vsolve_tb +case=$$stress +dump=$$stress +resolves=2 +seed=3 +verilator+rand+reset+2
