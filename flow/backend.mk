BACKEND_BUILD ?= build/backend
BACKEND_PLACED ?= $(FLOW_BUILD)/4_3_detail_place.odb
BACKEND_LOAD := flow/load_corners.tcl $(FLOW_SDC)
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_OUT ?= build/signoff/full
# The database that GDS, picture, views and the project's checks are made from; an ECO names its own.
FINAL_STAGE ?= 5_4_recover

.PHONY: cts route eco recover leakage gds picture picture-commit views backend clock-report path-report vt-mix scan-shift miss-classes \
    backend-cases signoff signoff-run

$(BACKEND_BUILD):
	mkdir -p $@

# INPUT STAMPS
# As in the placement stages, a stage runs again only when the sha256 sums of its inputs change.
define BACKEND_INPUTS
$(BACKEND_BUILD)/$(1).inputs: $(2) FORCE | $(BACKEND_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One layout stage with the corners loaded: BACKEND_STAGE,script,log name[,corners]. The log path
# is given from the placement folder, where the stage command writes it.
space := $() $()
FLOW_TO_ROOT := $(subst $(space),/,$(patsubst %,..,$(subst /, ,$(FLOW_BUILD))))
define BACKEND_STAGE
BACKEND_BUILD=$(BACKEND_BUILD) BACKEND_PLACED=$(BACKEND_PLACED) CORNERS="$(or $(3),ss ff)" \
    $(call RUN_STAGE,$(1),$(FLOW_TO_ROOT)/$(BACKEND_BUILD)/$(2))
endef

$(eval $(call BACKEND_INPUTS,5_1_cts,$(BACKEND_LOAD) flow/cts.tcl $(BACKEND_PLACED)))
$(eval $(call BACKEND_INPUTS,5_2_route,$(BACKEND_LOAD) flow/route.tcl $(BACKEND_BUILD)/5_1_cts.odb))
$(eval $(call BACKEND_INPUTS,5_3_eco,$(BACKEND_LOAD) flow/eco.tcl $(BACKEND_BUILD)/5_2_route.odb))
$(eval $(call BACKEND_INPUTS,5_4_recover,$(BACKEND_LOAD) flow/recover.tcl scripts/vt_mix.tcl $(BACKEND_BUILD)/5_3_eco.odb))
$(eval $(call BACKEND_INPUTS,gds,flow/gds.py $(BACKEND_BUILD)/$(FINAL_STAGE).odb))
$(eval $(call BACKEND_INPUTS,picture,scripts/layout_picture.py $(BACKEND_BUILD)/$(FINAL_STAGE).odb))

# STAGES
$(BACKEND_BUILD)/5_1_cts.odb: $(BACKEND_BUILD)/5_1_cts.inputs
	$(call BACKEND_STAGE,flow/cts.tcl,5_1_cts)

$(BACKEND_BUILD)/5_2_route.odb: $(BACKEND_BUILD)/5_2_route.inputs
	$(call BACKEND_STAGE,flow/route.tcl,5_2_route)

$(BACKEND_BUILD)/5_3_eco.odb: $(BACKEND_BUILD)/5_3_eco.inputs
	$(call BACKEND_STAGE,flow/eco.tcl,5_3_eco)

$(BACKEND_BUILD)/5_4_recover.odb: $(BACKEND_BUILD)/5_4_recover.inputs
	$(call BACKEND_STAGE,flow/recover.tcl,5_4_recover)

cts: $(BACKEND_BUILD)/5_1_cts.odb
route: $(BACKEND_BUILD)/5_2_route.odb
eco: $(BACKEND_BUILD)/5_3_eco.odb
recover: $(BACKEND_BUILD)/5_4_recover.odb

# TT LEAKAGE, VT MIX AND SLACK, CLOSED AGAINST RECOVERED
# The sessions write into LEAKAGE_BUILD, so that the record of a run folder that must stay as it
# is can be made in another folder.
LEAKAGE_BUILD ?= $(BACKEND_BUILD)
LEAKAGE_INPUTS := $(BACKEND_LOAD) flow/leakage.tcl scripts/vt_mix.tcl scripts/stage_slack.tcl \
    $(BACKEND_BUILD)/5_3_eco.odb $(BACKEND_BUILD)/5_4_recover.odb

$(LEAKAGE_BUILD)/leakage.inputs: $(LEAKAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(LEAKAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session on a database of the run: LEAKAGE_SESSION,script,log name,corner
define LEAKAGE_SESSION
BACKEND_BUILD=$(BACKEND_BUILD) BACKEND_PLACED=$(BACKEND_PLACED) CORNERS=$(3) \
    $(call RUN_STAGE,$(1),$(FLOW_TO_ROOT)/$(LEAKAGE_BUILD)/$(2))
endef

$(LEAKAGE_BUILD)/leakage.rpt: $(LEAKAGE_BUILD)/leakage.inputs
	for stage in 5_3_eco 5_4_recover; do \
	    LEAKAGE_STAGE=$$stage $(call LEAKAGE_SESSION,flow/leakage.tcl,leakage_$$stage,tt) || exit 1; \
	    for corner in ss ff; do for mode in func shift; do \
	        SLACK_STAGE=$$stage MODE=$$mode \
	            $(call LEAKAGE_SESSION,scripts/stage_slack.tcl,slack_$${stage}_$$corner$$mode,$$corner) || exit 1; \
	    done; done; \
	done
	for stage in 5_3_eco 5_4_recover; do \
	    grep -h -E "^(LEAKAGE|SLACK)" $(LEAKAGE_BUILD)/leakage_$$stage.log $(LEAKAGE_BUILD)/slack_$${stage}_*.log; \
	    grep "^VT_MIX" $(LEAKAGE_BUILD)/leakage_$$stage.log | sed "s/^VT_MIX /VT_MIX $$stage /"; \
	done > $@.new
	mv $@.new $@
	cat $@

leakage: $(LEAKAGE_BUILD)/leakage.rpt

# The record in runs/. Frozen figures come from the sign-off report when it was run on the same
# DEFs, and from the project's own DEF comparison otherwise.
.PHONY: leakage-report
LEAKAGE_REPORT ?= runs/leakage.rst
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json

leakage-report: $(LEAKAGE_BUILD)/leakage.rpt
	python3 scripts/leakage_report.py --figures $< --run $(BACKEND_BUILD) --signoff-report "$(SIGNOFF_REPORT)" \
	    --out $(LEAKAGE_REPORT)

# GDS
# The SRAMs have no layout in the kit and stay black boxes.
MACRO_NAMES := fakeram7_256x256 fakeram_256x128 fakeregfile_64x64
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND_GDS := $(BACKEND_BUILD)/olkhon_pre.gds

$(BACKEND_GDS): $(BACKEND_BUILD)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(BACKEND_BUILD)/$(FINAL_STAGE).def --top olkhon_pre \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty 'fake.*' --out $@ > $(BACKEND_BUILD)/gds.log 2>&1 || (tail -20 $(BACKEND_BUILD)/gds.log; exit 1)

gds: $(BACKEND_GDS)

# The placement with every macro labelled; routing is left out, so that the cells show.
PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE_HIGHLIGHT ?=
$(BACKEND_BUILD)/layout.png: $(BACKEND_BUILD)/picture.inputs
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BACKEND_BUILD)/$(FINAL_STAGE).def --lef $(PICTURE_LEFS) --out $@ \
	    > $(BACKEND_BUILD)/picture.log 2>&1 || (tail -20 $(BACKEND_BUILD)/picture.log; exit 1)

picture: $(BACKEND_BUILD)/layout.png

PICTURE_OUT ?= doc/layout_1100mhz.png
picture-commit: $(BACKEND_BUILD)/layout.png
	cp $< $(PICTURE_OUT)

include flow/views.mk

backend: gds picture views leakage

# PROJECT CHECKS
# Each check runs on the recovered database; the bad cases in tests/cases must make each fail.
CLOCK_CORNERS := ss tt ff
CLOCK_MODES := func shift

define CLOCK_REPORT
failed=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
    CLOCK_DB=$(BACKEND_BUILD)/$(FINAL_STAGE).odb CLOCK_SPEF=$(BACKEND_BUILD)/$(FINAL_STAGE).spef CLOCK_EDIT=$(1) MODE=$$mode \
    $(call BACKEND_STAGE,scripts/clock_report.tcl,clock_$$corner$$mode$(2),$$corner) > /dev/null || failed=1; \
    grep "^CLOCK" $(BACKEND_BUILD)/clock_$$corner$$mode$(2).log; done; done; exit $$failed
endef

clock-report: $(BACKEND_BUILD)/$(FINAL_STAGE).odb
	$(call CLOCK_REPORT,,)

# WORST PATHS FOR THE RUN RECORD
# The five worst setup paths at SS in func, the worst hold path at FF in each mode, and the clock
# arrival at the clock gates and SRAMs at SS, with the database's own SPEF.
define PATH_RUN
PATH_DB=$(BACKEND_BUILD)/$(FINAL_STAGE).odb PATH_SPEF=$(BACKEND_BUILD)/$(FINAL_STAGE).spef MODE=$(2) $(3) \
    $(call BACKEND_STAGE,scripts/path_report.tcl,paths_$(1)$(2),$(1)) > /dev/null || exit 1; \
    grep -E "^(PATH|LATENCY)" $(BACKEND_BUILD)/paths_$(1)$(2).log
endef

path-report: $(BACKEND_BUILD)/$(FINAL_STAGE).odb
	$(call PATH_RUN,ss,func,PATH_LATENCY=1 PATH_HOLD_COUNT=0)
	$(call PATH_RUN,ff,func,PATH_SETUP_COUNT=0)
	$(call PATH_RUN,ff,shift,PATH_SETUP_COUNT=0)

VT_MIX_RUN = VT_MIX_DB=$(BACKEND_BUILD)/$(FINAL_STAGE).odb VT_MIX_EDIT=$(1) \
    $(call RUN_STAGE,scripts/vt_mix.tcl,$(FLOW_TO_ROOT)/$(BACKEND_BUILD)/vt_mix$(2)) > /dev/null; \
    status=$$?; grep "^VT_MIX" $(BACKEND_BUILD)/vt_mix$(2).log; exit $$status

vt-mix: $(BACKEND_BUILD)/$(FINAL_STAGE).odb
	$(call VT_MIX_RUN,,)

# SCAN SHIFT SIMULATION
# The kit's models are RVT only: the LVT and SLVT cells are copies under their own names. A
# flop output gets 50 ps, since with zero-delay clock buffers a bit would otherwise race through
# two flops on one edge.
SCAN := $(BACKEND_BUILD)/scan
STDCELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SRAM_MODELS := $(foreach macro,$(MACRO_NAMES),rtl/models/$(macro).sv)

$(SCAN)/cells.v: $(STDCELL_MODELS) | $(BACKEND_BUILD)
	mkdir -p $(SCAN)
	cat $(STDCELL_MODELS) > $@.new
	for vt in L SL; do for model in $(STDCELL_MODELS); do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	done; done >> $@.new
	sed -i 's/\tbuf (QN, /\tbuf #0.05 (QN, /; s/\tbuf (Q, /\tbuf #0.05 (Q, /' $@.new
	mv $@.new $@

# Four compile jobs keep the build near 8 GB, so it can run beside the sign-off command.
SCAN_JOBS ?= 4

# The stream runs a quarter of the flop count plus 1,024 cycles, over twice the longest of the 15
# balanced chains, so that each chain's length can be found from it.
define SCAN_SHIFT
SCAN_DB=$(BACKEND_BUILD)/$(FINAL_STAGE).odb SCAN_NETLIST=$(SCAN)/netlist$(2).v SCAN_EDIT=$(1) \
    $(call RUN_STAGE,scripts/scan_netlist.tcl,$(FLOW_TO_ROOT)/$(SCAN)/netlist$(2)) && \
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    -j $(SCAN_JOBS) --top-module scan_shift_tb -Mdir $(SCAN)/obj$(2) scripts/scan_shift_tb.sv $(SCAN)/netlist$(2).v \
    $(SCAN)/cells.v $(SRAM_MODELS) > $(SCAN)/verilate$(2).log 2>&1 && \
flops=$$(sed -n 's/^SCAN_FLOPS //p' $(SCAN)/netlist$(2).log) && \
$(SCAN)/obj$(2)/Vscan_shift_tb +verilator+rand+reset+2 +flops=$$flops +cycles=$$((flops / 4 + 1024)) > $(SCAN)/sim$(2).log 2>&1; \
    status=$$?; grep "^SCAN" $(SCAN)/sim$(2).log; exit $$status
endef

scan-shift: $(BACKEND_BUILD)/$(FINAL_STAGE).odb $(SCAN)/cells.v
	$(call SCAN_SHIFT,,)

# Every check must fail on its bad case; this target fails if one passes.
backend-cases: $(BACKEND_BUILD)/$(FINAL_STAGE).odb $(SCAN)/cells.v
	! ( $(call CLOCK_REPORT,tests/cases/clock_late_sram.tcl,_late_sram) )
	! ( $(call CLOCK_REPORT,tests/cases/clock_slew_limit.tcl,_slew_limit) )
	! ( $(call VT_MIX_RUN,tests/cases/vt_mix_slvt_heavy.tcl,_slvt_heavy) )
	! ( $(call SCAN_SHIFT,tests/cases/scan_broken_chain.tcl,_broken) )
	@echo "every check failed on its bad case"

# SIGN-OFF
# From a clean checkout: synthesis, layout, GDS and views, then the sign-off command and the
# project's own checks. Every one of them runs, and the target fails if any failed.
# The scan shift simulation, an hour of simulator build and run, goes beside the sign-off command,
# which takes about 90 minutes on six cores and peaks near 20 GB.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

signoff: backend $(SCAN)/cells.v
	$(MAKE) --no-print-directory signoff-run

# The command and the checks alone, on the database that BACKEND_BUILD and FINAL_STAGE name.
signoff-run: $(SCAN)/cells.v
	status=0; \
	( $(call SCAN_SHIFT,,) ) > $(SCAN)/shift.out 2>&1 & scan=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D backend=$(BACKEND_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	( $(call CLOCK_REPORT,,) ) || status=1; \
	( $(call VT_MIX_RUN,,) ) || status=1; \
	$(MAKE) --no-print-directory -k views-ports views-pins views-timing || status=1; \
	wait $$scan || status=1; \
	cat $(SCAN)/shift.out; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	exit $$status

# SETUP MISSES BY CLASS
# A database of this run timed at SS in func, by default at the constraints' period; set
# CORE_PERIOD_PS to time it at another. MISS_BASE names the endpoint list of an earlier run, so
# that endpoints failing only here count as the leakage recovery's.
MISS_STAGE ?= 5_3_eco
MISS_BASE ?=

miss-classes: $(BACKEND_BUILD)/$(MISS_STAGE).odb
	MISS_DB=$(BACKEND_BUILD)/$(MISS_STAGE).odb MISS_SPEF=$(BACKEND_BUILD)/$(MISS_STAGE).spef MISS_CLOCKED=1 \
	    MISS_BASE=$(MISS_BASE) MISS_LIST=$(BACKEND_BUILD)/miss_$(MISS_STAGE).ends \
	    $(call BACKEND_STAGE,scripts/miss_classes.tcl,miss_$(MISS_STAGE),ss) > /dev/null
	grep -E "^MISS" $(BACKEND_BUILD)/miss_$(MISS_STAGE).log
