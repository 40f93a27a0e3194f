SLOT_BUILD := build/slot
SLOT_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOT_MODELS := $(wildcard rtl/models/*.sv)
SLOT_JOBS ?= 4
SLOT_FLAGS := --binary --timing --assert -j $(SLOT_JOBS) -Wno-fatal -Wno-lint -Wno-style
# The slots that unit-slot runs at the ports; rounding is the one no locked slot stands for.
SLOT_CASES ?= rounding

.PHONY: unit-slot unit-slot-mutants

$(SLOT_BUILD)/olkhon_slot_tb: $(SLOT_RTL) $(SLOT_MODELS) tests/unit/olkhon_slot_tb.sv tests/unit/slot.mk
	mkdir -p $(SLOT_BUILD)
	verilator $(SLOT_FLAGS) --top olkhon_slot_tb -Mdir $(SLOT_BUILD)/obj -o ../olkhon_slot_tb \
	    $(SLOT_RTL) $(SLOT_MODELS) tests/unit/olkhon_slot_tb.sv > $(SLOT_BUILD)/build.log 2>&1 \
	    || (tail -30 $(SLOT_BUILD)/build.log; exit 1)

# A slot passes only with the pass line and no failure line.
define slot_run
	log=$(2)/$$(basename $(3)).log; \
	$(1) +case=$(3) > $$log 2>&1; \
	grep -E '^BENCH|egress beats' $$log | head -8; \
	grep -q '^BENCH PASS$$' $$log && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$log
endef

unit-slot: $(SLOT_BUILD)/olkhon_slot_tb
	@status=0; \
	for slot in $(SLOT_CASES); do \
		echo "slot $$slot:"; \
		( $(call slot_run,$<,$(SLOT_BUILD),tests/cases/$$slot) ) || status=1; \
	done; \
	exit $$status

# MUTANTS
# Faults that the locked slots leave unseen at the ports, each one sed edit of one RTL file, run
# on the slot that shows it. A mutant counts as killed when its build succeeds and the slot fails
# or runs past the time-out. A sed that leaves the file unchanged or a build that breaks is an
# error of the target.
SLOT_MUTANTS := lane_sticky

# The product's rounding increment with the two sticky bits ANDed instead of ORed: a dropped
# 101 or 110 below an even LSB rounds down. The rounding slot's subbands 5 and 6 show it.
slot_file_lane_sticky := rtl/olkhon_lane.sv
slot_sed_lane_sticky := s/up = product\[2\] \& (product\[3\] | product\[1\] | product\[0\]);/up = product[2] \& (product[3] | product[1] \& product[0]);/
slot_case_lane_sticky := rounding

define slot_mutant
	dir=$(SLOT_BUILD)/mutants/$(1); \
	file=$(slot_file_$(1)); \
	rm -rf $$dir; \
	mkdir -p $$dir; \
	sed -e '$(slot_sed_$(1))' $$file > $$dir/$$(basename $$file); \
	if cmp -s $$file $$dir/$$(basename $$file); then \
		echo "MUTANT $(1) error: sed left $$file unchanged"; \
		status=1; \
	elif ! verilator $(SLOT_FLAGS) --top olkhon_slot_tb -Mdir $$dir/obj -o ../olkhon_slot_tb \
		$(patsubst $(slot_file_$(1)),$$dir/$(notdir $(slot_file_$(1))),$(SLOT_RTL)) $(SLOT_MODELS) \
		tests/unit/olkhon_slot_tb.sv > $$dir/build.log 2>&1; then \
		echo "MUTANT $(1) error: build failed, see $$dir/build.log"; \
		status=1; \
	elif ( $(call slot_run,timeout 600 $$dir/olkhon_slot_tb,$$dir,tests/cases/$(slot_case_$(1))) ); then \
		echo "MUTANT $(1) survived"; \
		status=1; \
	else \
		echo "MUTANT $(1) killed"; \
	fi;
endef

unit-slot-mutants:
	@status=0; \
	$(foreach mutant,$(SLOT_MUTANTS),$(call slot_mutant,$(mutant))) \
	exit $$status
