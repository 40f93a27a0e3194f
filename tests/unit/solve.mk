UNIT_SOLVE_DIR := build/solve/unit
UNIT_SOLVE_PYTHON ?= python3
UNIT_SOLVE_JOBS ?= 4
UNIT_SOLVE_FLAGS := --binary --timing --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	-j $(UNIT_SOLVE_JOBS)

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

.PHONY: unit-solve unit-solve-dumps unit-solve-mutants

$(UNIT_SOLVE_DIR)/Vsolve_tb: $(UNIT_SOLVE_SOURCES) tests/unit/solve.mk
	mkdir -p $(UNIT_SOLVE_DIR)
	verilator $(UNIT_SOLVE_FLAGS) --Mdir $(UNIT_SOLVE_DIR)/obj --top-module solve_tb \
		-o ../Vsolve_tb $(UNIT_SOLVE_SOURCES) > $(UNIT_SOLVE_DIR)/build.log

# The model's dump of each case, a full-scale slot and a slot of work values at the edges of
# every layer scale, each edge in every lane, on I and on Q.
unit-solve-dumps:
	set -e; \
	for slot in $(UNIT_SOLVE_CASES); do \
		$(UNIT_SOLVE_PYTHON) model/olkhon_model.py --dump tests/cases/$$slot --out $(UNIT_SOLVE_DIR)/dump/$$slot > /dev/null; \
	done; \
	$(UNIT_SOLVE_PYTHON) tests/unit/solve_stress.py --out $(UNIT_SOLVE_DIR)/stress --resolves 2; \
	$(UNIT_SOLVE_PYTHON) tests/unit/solve_edges.py --out $(UNIT_SOLVE_DIR)/edges

# Every slot on the bench command $(1), stopping at the first that fails. The first slot also
# resets the array twice in mid re-solve and checks the weight narrowing at every scale; the
# full-scale slot saturates products, accumulators and work values, its first re-solve at random
# layer scales.
define unit_solve_slots
	reset="+reset_test +narrow_test"; \
	for slot in $(UNIT_SOLVE_CASES); do \
		dump=$(UNIT_SOLVE_DIR)/dump/$$slot; \
		$(1) +case=tests/cases/$$slot +dump=$$dump \
			+resolves=$$(wc -l < $$dump/alpha.hex) +seed=$$(printf '%s' $$slot | cksum | cut -d' ' -f1) $$reset +verilator+rand+reset+2 \
			|| exit 1; \
		reset=; \
	done; \
	$(1) +case=$(UNIT_SOLVE_DIR)/stress +dump=$(UNIT_SOLVE_DIR)/stress +resolves=2 +seed=3 +verilator+rand+reset+2 || exit 1; \
	$(1) +case=$(UNIT_SOLVE_DIR)/edges +dump=$(UNIT_SOLVE_DIR)/edges +resolves=2 +seed=4 +verilator+rand+reset+2 || exit 1
endef

unit-solve: unit-solve-dumps $(UNIT_SOLVE_DIR)/Vsolve_tb
	$(call unit_solve_slots,$(UNIT_SOLVE_DIR)/Vsolve_tb)

# MUTANTS
# Numbered as in the sign-off mutation run, each one sed edit of one RTL file. The run draws
# mutant 12 in lane 2 alone, as the e = 3 condition of result_need stuck at 1 in need_i. A need of
# 4 or 5 then reads as 3 unless the work value is at a rail. The sed gives need_i that value in the
# lane whose instance path is lane 2's and leaves the other lanes whole.
UNIT_SOLVE_MUTANTS := 12

unit_solve_file_12 := rtl/olkhon_lane.sv
unit_solve_sed_12 := 422s/assign need_i = result_need(result_q\[19:0\], 1.b0);/logic lane_two; \
	initial lane_two = $$sformatf("%m") == "solve_tb.u_solve.g_lane[2].u_lane"; \
	assign need_i = lane_two \&\& result_q[19:0] != 20\x27h80000 \&\& result_q[19:0] != 20\x27h7ffff \
	\&\& result_need(result_q[19:0], 1\x27b0) > 3\x27d3 ? 3\x27d3 : result_need(result_q[19:0], 1\x27b0);/

# A mutant counts as killed when its build succeeds and some slot fails or runs past the time-out.
# A sed that leaves the file unchanged or a build that breaks is an error of the target.
define unit_solve_mutant
	dir=$(UNIT_SOLVE_DIR)/mutants/$(1); \
	file=$(unit_solve_file_$(1)); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	sed -e '$(unit_solve_sed_$(1))' $$file > $$dir/$$(basename $$file); \
	if cmp -s $$file $$dir/$$(basename $$file); then \
		echo "MUTANT $(1) error: sed left $$file unchanged"; \
		status=1; \
	elif ! verilator $(UNIT_SOLVE_FLAGS) --Mdir $$dir/obj --top-module solve_tb -o ../Vsolve_tb \
		$(patsubst $(unit_solve_file_$(1)),$(UNIT_SOLVE_DIR)/mutants/$(1)/$(notdir $(unit_solve_file_$(1))),$(UNIT_SOLVE_SOURCES)) \
		> $$dir/build.log 2>&1; then \
		echo "MUTANT $(1) error: build failed, see $$dir/build.log"; \
		status=1; \
	elif ( $(call unit_solve_slots,timeout 300 $$dir/Vsolve_tb) ) > $$dir/run.log 2>&1; then \
		echo "MUTANT $(1) survived"; \
		status=1; \
	else \
		echo "MUTANT $(1) killed"; \
	fi;
endef

unit-solve-mutants: unit-solve-dumps
	@status=0; \
	$(foreach mutant,$(UNIT_SOLVE_MUTANTS),$(call unit_solve_mutant,$(mutant))) \
	exit $$status
