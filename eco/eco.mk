# RAIL ECO
# The released database stays as make builds it in build/backend. The ECO's RTL, model and test
# changes are eco/rail.patch, applied to a copy of the source in ECO_SRC, whose model writes its
# own test cases. The ECO stage adds the rail test's cells to the recovered database.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_STAGE := 6_1_rail
RELEASE_BACKEND := build/backend
ECO_CONFIG := signoff/olkhon_pre_rail.toml
ECO_SIGNOFF_OUT ?= build/signoff/rail

.PHONY: eco-source eco-synth eco-cells eco-layout eco-backend eco-signoff eco-model-test eco-unit-balance eco-bench \
    eco-mutants eco-coverage eco-patch release-sums eco-views-commit

$(ECO_BUILD) $(ECO_FLOW) $(filter-out $(BACKEND_BUILD),$(ECO_BACKEND)):
	mkdir -p $@

# PATCHED SOURCE
# The copy holds every committed file but the views and records, so that the released make rules
# run in it too.
ECO_COPIED := $(filter-out views/% runs/% doc/%,$(shell git ls-files 2>/dev/null))
ECO_SOURCE_INPUTS := eco/rail.patch $(ECO_COPIED)

$(ECO_BUILD)/source.inputs: $(ECO_SOURCE_INPUTS) FORCE | $(ECO_BUILD)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < eco/rail.patch
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > $(CURDIR)/$(ECO_BUILD)/cases.log
	touch $@

# Sign-off reads a design's paths from the project root, so the copy gets a description of its own.
$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< --out $@

eco-source: $(ECO_BUILD)/design.json

# CHECKS OF THE PATCHED SOURCE
# The patched model's tests and cases, the unit bench of the balancing controller and its mutants,
# as the released source runs them, and the sign-off command's RTL checks on the ECO configuration.
ECO_IN_COPY = $(MAKE) -C $(ECO_SRC) --no-print-directory

eco-model-test: $(ECO_SRC)/design.json
	$(ECO_IN_COPY) model-test

eco-unit-balance: $(ECO_SRC)/design.json
	$(ECO_IN_COPY) unit-balance unit-balance-mutants

eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/rail_bench

eco-mutants: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/rail_mutants

eco-coverage: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/rail_coverage

# RESYNTHESIS OF THE PATCHED RTL
# The netlist that sign-off's equivalence check holds the ECO layout to.
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)))

$(ECO_FLOW)/1_synth.inputs: $(ECO_SRC)/design.json $(FLOW_SDC) $(SYNTH_SCRIPT) FORCE | $(ECO_FLOW)
	@sha256sum $(ECO_RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/1_synth.v: FLOW_BUILD = $(ECO_FLOW)
$(ECO_FLOW)/1_synth.v: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth.inputs
	$(SYNTHESIZE)

eco-synth: $(ECO_FLOW)/1_synth.v

# CELLS THAT THE ECO ADDS
# The rail test and the changed next states, synthesized on their own and listed cell by cell.
ECO_CELL_FILES = $(addprefix $(ECO_SRC)/rtl/,olkhon_pkg.sv olkhon_booth_recode.sv olkhon_multiply_add.sv olkhon_rail.sv) \
    eco/rail_cells.sv

$(ECO_BUILD)/cells.inputs: $(ECO_SRC)/design.json eco/rail_cells.sv eco/rail_cells.sdc tools/synth_eco.tcl \
    scripts/eco_cells.py FORCE | $(ECO_BUILD)
	@sha256sum $(ECO_CELL_FILES) eco/rail_cells.sdc tools/synth_eco.tcl scripts/eco_cells.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/eco_cells.txt: $(ECO_BUILD)/cells.inputs
	$(call SYNTHESIZE_ECO_CELLS,olkhon_rail_cells,$(ECO_CELL_FILES),eco/rail_cells.sdc,$(ECO_BUILD))
	python3 scripts/eco_cells.py $(ECO_BUILD)/eco_cells.v --prefix u_balance. --out $@

eco-cells: $(ECO_BUILD)/eco_cells.txt

# ECO STAGE
# On the released, recovered database and its own extraction.
ECO_LAYOUT_INPUTS := $(BACKEND_LOAD) flow/eco_rail.tcl eco/rail_taps.txt $(ECO_BUILD)/eco_cells.txt \
    $(RELEASE_BACKEND)/5_4_recover.odb $(RELEASE_BACKEND)/5_4_recover.spef
ECO_DENSITY ?= 0.7

$(ECO_BACKEND)/$(ECO_STAGE).inputs: $(ECO_LAYOUT_INPUTS) FORCE | $(ECO_BACKEND)
	@sha256sum $(ECO_LAYOUT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BACKEND)/$(ECO_STAGE).odb: $(ECO_BACKEND)/$(ECO_STAGE).inputs
	ECO_START=$(RELEASE_BACKEND)/5_4_recover ECO_CELLS=$(ECO_BUILD)/eco_cells.txt ECO_TAPS=eco/rail_taps.txt \
	    ECO_DENSITY=$(ECO_DENSITY) BACKEND_BUILD=$(ECO_BACKEND) BACKEND_PLACED=$(BACKEND_PLACED) CORNERS="ss ff" \
	    $(call RUN_STAGE,flow/eco_rail.tcl,$(FLOW_TO_ROOT)/$(ECO_BACKEND)/$(ECO_STAGE))
	grep -E "^(ECO|worst slack|scene)" $(ECO_BACKEND)/$(ECO_STAGE).log

eco-layout: $(ECO_BACKEND)/$(ECO_STAGE).odb

# GDS, picture and views of the ECO database, by the release's own rules on its folder.
ECO_MAKE = $(MAKE) --no-print-directory BACKEND_BUILD=$(ECO_BACKEND) FINAL_STAGE=$(ECO_STAGE) VIEWS_OUT=views/rail \
    SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) FOURSTATE_ROOT=$(ECO_SRC) VIEWS_SPEF_CORNERS="ss tt ff"

eco-backend: $(ECO_BACKEND)/$(ECO_STAGE).odb $(ECO_FLOW)/1_synth.v $(ECO_BACKEND)/layout_eco_cells.png
	$(ECO_MAKE) -o $(ECO_BACKEND)/$(ECO_STAGE).odb gds picture views

# The ECO's cells in colour on the placement.
$(ECO_BACKEND)/layout_eco_cells.png: $(ECO_BACKEND)/$(ECO_STAGE).inputs scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ECO_BACKEND)/$(ECO_STAGE).def --lef $(PICTURE_LEFS) --out $@ \
	    --highlight 'u_balance.u_rail.*' 'u_balance.eco_rail*' 'clkbuf_leaf_eco_rail_*' > $(ECO_BACKEND)/picture_eco.log

# SIGN-OFF OF THE ECO
# The release's database is built first and must keep release 1.0's sums; then the ECO database,
# the sign-off command on the ECO configuration and the project's checks on the ECO database.
RELEASE_SUMS := eco/release_1_0.sha256

release-sums: $(RELEASE_BACKEND)/5_4_recover.odb $(RELEASE_BACKEND)/olkhon_pre.gds
	sha256sum -c $(RELEASE_SUMS)

eco-signoff: release-sums eco-backend eco-model-test $(ECO_BUILD)/design.json
	$(ECO_MAKE) -o $(ECO_BACKEND)/$(ECO_STAGE).odb -o $(ECO_FLOW)/1_synth.v signoff-run

# The patch is the difference between the released source and an ECO worktree, generated files
# left out, since the copy's model writes them again.
ECO_WORKTREE ?=
eco-patch:
	test -n "$(ECO_WORKTREE)"
	cd $(ECO_WORKTREE) && git diff --no-color HEAD -- rtl model tb tests design.json \
	    ':(exclude)tests/cases/*/*.hex' ':(exclude)tests/cases/slots.txt' > $(CURDIR)/eco/rail.patch.new
	cd $(ECO_WORKTREE) && for file in $$(git ls-files --others --exclude-standard rtl model tb tests); do \
	    case $$file in tests/cases/*/*.hex) continue;; esac; \
	    git diff --no-color --no-index /dev/null $$file; done >> $(CURDIR)/eco/rail.patch.new || true
	mv eco/rail.patch.new eco/rail.patch

# The ECO's text views and sums go into views/rail, its pictures into doc/.
eco-views-commit: eco-backend
	$(ECO_MAKE) -o $(ECO_BACKEND)/$(ECO_STAGE).odb views-commit
	cp $(ECO_BACKEND)/layout.png doc/layout.png
	cp $(ECO_BACKEND)/layout_eco_cells.png doc/layout_eco_cells.png

# WORST PATHS OF THE ECO DATABASE
# The release's path report on the ECO database, and the five worst setup paths at SS into the
# ECO's own registers and the three released registers whose next state it changed.
ECO_LOGIC_PINS := u_balance.u_rail.*/D u_balance.any_over*/D u_balance.test_pass*/D u_balance.gain_write_valid*/D

eco-path-report: $(ECO_BACKEND)/$(ECO_STAGE).odb
	$(ECO_MAKE) -o $(ECO_BACKEND)/$(ECO_STAGE).odb path-report
	$(ECO_MAKE) -o $(ECO_BACKEND)/$(ECO_STAGE).odb eco-logic-paths

eco-logic-paths:
	$(call PATH_RUN,ss,func_eco,MODE=func PATH_HOLD_COUNT=1 PATH_TO='$(ECO_LOGIC_PINS)')

