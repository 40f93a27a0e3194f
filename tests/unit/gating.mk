GATING_BUILD := build/gating
GATING_JOBS ?= 4
GATING_FLAGS := --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -j $(GATING_JOBS)
GATING_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7

GATING_RTL := \
	rtl/olkhon_pkg.sv \
	rtl/models/ICGx1_ASAP7_75t_R.sv \
	rtl/models/fakeram7_256x256.sv \
	rtl/models/fakeram_256x128.sv \
	rtl/olkhon_clock_gate.sv \
	rtl/olkhon_gram_ram.sv \
	rtl/olkhon_channel_ram.sv \
	rtl/olkhon_factor_mac.sv \
	rtl/olkhon_factor_recip.sv \
	rtl/olkhon_factor.sv \
	rtl/olkhon_lane.sv \
	rtl/olkhon_solve.sv \
	rtl/olkhon_ctrl.sv

GATING_BENCH := tests/unit/gating_ram_bench.sv tests/unit/gating_tb.sv

# MUTANTS
# Numbered as in the sign-off mutation run, each one sed edit of one RTL file. Mutant 107 takes the
# reset away from read_valid alone, and the other factor read registers keep theirs. Mutant 94
# drops the idle-phase term of the factor unit's issue condition. Active and a phase other than
# idle are set and cleared at the same edges, so the term is redundant in every state after reset,
# and that mutant is run without being required to fail. Mutants 201 to 206 are this bench's own,
# on the sequencer: a second scale pass, the alpha of the repeated run, its dropped flags, the
# scale cap, the re-solve that the factor unit serves after the restart, and the end of a factor
# run seen while none is active.
GATING_MUTANTS := 15 21 94 103 107 201 202 203 204 205 206
GATING_EQUIVALENT := 94

gating_file_15 := rtl/olkhon_gram_ram.sv
gating_sed_15 := 31s/read_issued <= 1.b0;/read_issued <= 1\x27b1;/
gating_file_21 := rtl/olkhon_channel_ram.sv
gating_sed_21 := 39s/read_issued || !rst_n/read_issued || rst_n/
gating_file_94 := rtl/olkhon_factor.sv
gating_sed_94 := 236s/ phase != PHASE_IDLE / 1\x27b1 /
gating_file_103 := rtl/olkhon_solve.sv
gating_sed_103 := 356s/lanes_active <= state == STATE_RUN /lanes_active <= 1\x27b1 /
gating_file_107 := rtl/olkhon_solve.sv
gating_sed_107 := 279s/read_valid <= 1.b0;/read_valid <= fs_rd_en;/
gating_file_201 := rtl/olkhon_ctrl.sv
gating_sed_201 := 189s/run_end \&\& !scale_pass_done \&\& need_above/run_end \&\& need_above/
gating_file_202 := rtl/olkhon_ctrl.sv
gating_sed_202 := 162s/factor_alpha <= solve_alpha;/factor_alpha <= alpha_advanced;/
gating_file_203 := rtl/olkhon_ctrl.sv
gating_sed_203 := 370s/run_end \&\& !scale_pass \&\& run_clamp/run_end \&\& run_clamp/
gating_file_204 := rtl/olkhon_ctrl.sv
gating_sed_204 := 180s/= SCALE_W\x27(SCALE_MAX);/= solve_need[layer];/
gating_file_205 := rtl/olkhon_ctrl.sv
gating_sed_205 := 139s/factor_round <= round;/factor_round <= factor_round;/
gating_file_206 := rtl/olkhon_ctrl.sv
gating_sed_206 := 113s/assign factor_fell = factor_active /assign factor_fell = 1\x27b1 /

.PHONY: unit-gating unit-gating-mutants

$(GATING_BUILD)/gating_tb: $(GATING_RTL) $(GATING_BENCH) tests/unit/gating.mk
	mkdir -p $(GATING_BUILD)
	verilator $(GATING_FLAGS) --top-module gating_tb -Mdir $(GATING_BUILD)/obj -o ../gating_tb \
		$(GATING_RTL) $(GATING_BENCH) > $(GATING_BUILD)/build.log 2>&1 \
		|| (tail -30 $(GATING_BUILD)/build.log; exit 1)

# A run passes only with the pass line and without an error or a failed assertion.
unit-gating: $(GATING_BUILD)/gating_tb
	$< $(GATING_RUN_FLAGS) > $(GATING_BUILD)/run.log 2>&1 || true
	grep -E '^(BENCH|ERROR|%Error|solve:|factor:|ctrl:|Gram store:|channel store:)' $(GATING_BUILD)/run.log | head -40
	grep -q '^BENCH PASS$$' $(GATING_BUILD)/run.log
	! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $(GATING_BUILD)/run.log

# A mutant counts as killed when its build succeeds and its run does not pass. A sed that
# leaves the file unchanged or a build that breaks is an error of the target.
define gating_mutant
	dir=$(GATING_BUILD)/mutants/$(1); \
	file=$(gating_file_$(1)); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	sed -e '$(gating_sed_$(1))' $$file > $$dir/$$(basename $$file); \
	if cmp -s $$file $$dir/$$(basename $$file); then \
		echo "MUTANT $(1) error: sed left $$file unchanged"; \
		status=1; \
	elif ! verilator $(GATING_FLAGS) --top-module gating_tb -Mdir $$dir/obj -o ../gating_tb \
		$(patsubst $(gating_file_$(1)),$(GATING_BUILD)/mutants/$(1)/$(notdir $(gating_file_$(1))),$(GATING_RTL)) \
		$(GATING_BENCH) > $$dir/build.log 2>&1; then \
		echo "MUTANT $(1) error: build failed, see $$dir/build.log"; \
		status=1; \
	else \
		$$dir/gating_tb $(GATING_RUN_FLAGS) > $$dir/run.log 2>&1; \
		if grep -q '^BENCH PASS$$' $$dir/run.log && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$dir/run.log; then \
			if echo ' $(GATING_EQUIVALENT) ' | grep -q ' $(1) '; then \
				echo "MUTANT $(1) survived (equivalent)"; \
			else \
				echo "MUTANT $(1) survived"; \
				status=1; \
			fi; \
		else \
			echo "MUTANT $(1) killed"; \
		fi; \
	fi;
endef

unit-gating-mutants:
	@status=0; \
	$(foreach mutant,$(GATING_MUTANTS),$(call gating_mutant,$(mutant))) \
	exit $$status
