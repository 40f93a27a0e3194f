# HAND-OFF VIEWS
# Every view is written from the recovered database into VIEWS_BUILD, beside copies of its GDS and
# SPEF. make views-commit copies the text views and the sha256 sums of the rest to VIEWS_OUT, which
# is committed; make views never writes there, so that sign-off compares the committed views with
# those just built.
# For a run folder that must stay as it is, set VIEWS_BUILD outside it and pass make -o with the
# paths of its 5_4_recover.odb and olkhon_pre.gds. Otherwise make stamps and may rebuild the
# stages that made them, in that folder.
VIEWS_BUILD ?= $(BACKEND_BUILD)/views
VIEWS_OUT ?= views/1100mhz
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_TEXT := olkhon_pre.lef $(VIEWS_CORNERS:%=olkhon_pre_%.lib) $(VIEWS_MODES:%=olkhon_pre_%.sdc)
# An ECO's hand-off names the SPEF of each corner that sign-off times (VIEWS_SPEF_CORNERS).
VIEWS_SPEF_CORNERS ?=
VIEWS_LARGE := olkhon_pre.gds olkhon_pre.v olkhon_pre_physical.v olkhon_pre.spef \
    $(VIEWS_SPEF_CORNERS:%=olkhon_pre_%.spef)
VIEWS_SUMS := olkhon_pre.sha256

.PHONY: views views-commit views-ports views-pins views-timing views-cases

$(VIEWS_BUILD):
	mkdir -p $@

# One session of flow/views.tcl: VIEWS_STAGE,log name,settings. As in the layout stages, the log
# path is given from the placement folder, where the stage command writes it.
define VIEWS_STAGE
BACKEND_BUILD=$(BACKEND_BUILD) BACKEND_PLACED=$(BACKEND_PLACED) VIEWS_BUILD=$(VIEWS_BUILD) FINAL_STAGE=$(FINAL_STAGE) $(2) \
    $(call RUN_STAGE,flow/views.tcl,$(FLOW_TO_ROOT)/$(VIEWS_BUILD)/$(1))
endef

# The sessions run again only when the sha256 sums of their inputs change.
VIEWS_INPUTS := $(BACKEND_LOAD) flow/views.tcl $(BACKEND_BUILD)/$(FINAL_STAGE).odb

$(VIEWS_BUILD)/views.inputs: $(VIEWS_INPUTS) FORCE | $(VIEWS_BUILD)
	@sha256sum $(VIEWS_INPUTS) $(BACKEND_BUILD)/$(FINAL_STAGE).spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CONSTRAINTS, ABSTRACT AND NETLISTS
$(VIEWS_BUILD)/olkhon_pre_func.sdc $(VIEWS_BUILD)/liberty/olkhon_pre_func.sdc $(VIEWS_BUILD)/olkhon_pre.lef \
    $(VIEWS_BUILD)/olkhon_pre.v $(VIEWS_BUILD)/olkhon_pre_physical.v &: $(VIEWS_BUILD)/views.inputs
	$(call VIEWS_STAGE,views_func,VIEWS_WRITE=constraints MODE=func CORNERS="$(VIEWS_CORNERS)")

$(VIEWS_BUILD)/olkhon_pre_shift.sdc: $(VIEWS_BUILD)/views.inputs
	$(call VIEWS_STAGE,views_shift,VIEWS_WRITE=constraints MODE=shift CORNERS="$(VIEWS_CORNERS)")

# TIMING VIEWS
$(VIEWS_BUILD)/olkhon_pre_%.lib: $(VIEWS_BUILD)/liberty/olkhon_pre_func.sdc
	$(call VIEWS_STAGE,views_$*,VIEWS_WRITE=timing CORNERS=$*)

# LAYOUT AND PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves the three corners.
$(VIEWS_BUILD)/olkhon_pre.gds: $(BACKEND_GDS) | $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/olkhon_pre.spef: $(VIEWS_BUILD)/views.inputs
	cp $(BACKEND_BUILD)/$(FINAL_STAGE).spef $@

# Sign-off extracts with the same rules at the slow (max RC), typical and fast (min RC) corners,
# so each corner's file is this extraction and their sums are equal.
$(VIEWS_BUILD)/olkhon_pre_%.spef: $(VIEWS_BUILD)/olkhon_pre.spef
	cp $< $@

$(VIEWS_BUILD)/$(VIEWS_SUMS): $(VIEWS_LARGE:%=$(VIEWS_BUILD)/%)
	cd $(VIEWS_BUILD) && sha256sum $(VIEWS_LARGE) > $(VIEWS_SUMS)

# A copy is written only where the built view differs, so that the checks below run again only
# when a view changes.
$(VIEWS_OUT)/%: $(VIEWS_BUILD)/% FORCE
	@mkdir -p $(VIEWS_OUT)
	@cmp -s $< $@ || cp $< $@

views: $(VIEWS_TEXT:%=$(VIEWS_BUILD)/%) $(VIEWS_BUILD)/$(VIEWS_SUMS)
	cd $(VIEWS_BUILD) && wc -c $(VIEWS_TEXT) $(VIEWS_SUMS)

views-commit: $(VIEWS_TEXT:%=$(VIEWS_OUT)/%) $(VIEWS_OUT)/$(VIEWS_SUMS)

# PROJECT CHECKS
# Ports must agree across the views just built and both netlists.
VIEWS_CHECK := $(VIEWS_BUILD)/check

define VIEWS_PORTS
python3 scripts/view_ports.py --top olkhon_pre --lef $(1) \
    --liberty $(VIEWS_CORNERS:%=$(VIEWS_BUILD)/olkhon_pre_%.lib) \
    --verilog $(VIEWS_BUILD)/olkhon_pre.v --physical-verilog $(VIEWS_BUILD)/olkhon_pre_physical.v \
    --sdc $(VIEWS_MODES:%=$(VIEWS_BUILD)/olkhon_pre_%.sdc)
endef

views-ports: views
	$(call VIEWS_PORTS,$(VIEWS_BUILD)/olkhon_pre.lef)

# Every grade drops into the same floorplan slot, so its abstract must give release 1.0's pins, in
# the same order, at the same places and layers, on the same outline.
RELEASED_LEF := views/olkhon_pre.lef

views-pins: $(VIEWS_BUILD)/olkhon_pre.lef
	python3 scripts/lef_pins.py --macro olkhon_pre --reference $(RELEASED_LEF) --lef $<

# Each timing view must give the block's own port timing at its corner, on the routed database
# with its SPEF, for an ingest input, an egress output, an APB input and a status output. Early
# delays and hold times agree with the timer to 0.01 ps, the rounding of the tables. Late delays
# and setup times at a sloped data edge stand up to 0.64 ps off, by one offset along each table,
# so 1 ps is allowed.
VIEWS_ARCS := s_axis_tdata[0]:clk_core m_axis_tdata[0]:clk_core apb_pwdata[0]:pclk status_irq:pclk
VIEWS_TOLERANCE := 1.0
VIEWS_ARC_ARGS = --top olkhon_pre --arcs $(foreach arc,$(VIEWS_ARCS),'$(arc)')

$(VIEWS_CHECK)/arcs_%.measured: $(VIEWS_BUILD)/olkhon_pre_%.lib $(VIEWS_BUILD)/views.inputs scripts/view_arcs.py \
    scripts/liberty_reader.py scripts/view_timing.tcl
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/view_arcs.py points $(VIEWS_ARC_ARGS) --liberty $< --points $(VIEWS_CHECK)/arcs_$*.points
	BACKEND_BUILD=$(BACKEND_BUILD) BACKEND_PLACED=$(BACKEND_PLACED) CORNERS=$* FINAL_STAGE=$(FINAL_STAGE) \
	    VIEWS_POINTS=$(VIEWS_CHECK)/arcs_$*.points VIEWS_MEASURED=$@.new \
	    $(call RUN_STAGE,scripts/view_timing.tcl,$(FLOW_TO_ROOT)/$(VIEWS_CHECK)/arcs_$*)
	mv $@.new $@

views-timing: $(VIEWS_CORNERS:%=$(VIEWS_CHECK)/arcs_%.measured)
	status=0; for corner in $(VIEWS_CORNERS); do \
	    python3 scripts/view_arcs.py compare $(VIEWS_ARC_ARGS) --liberty $(VIEWS_BUILD)/olkhon_pre_$$corner.lib \
	        --measured $(VIEWS_CHECK)/arcs_$$corner.measured --tolerance $(VIEWS_TOLERANCE) || status=1; \
	done; exit $$status

# Each check must fail on its bad case: a pin dropped from the abstract, a pin moved by one track,
# and a setup time of the slow view moved by 5 ps.
views-cases: views $(VIEWS_CHECK)/arcs_ss.measured
	sed -f tests/cases/views_dropped_pin.sed $(VIEWS_BUILD)/olkhon_pre.lef > $(VIEWS_CHECK)/dropped_pin.lef
	! $(call VIEWS_PORTS,$(VIEWS_CHECK)/dropped_pin.lef) > $(VIEWS_CHECK)/dropped_pin.out
	grep "^VIEW_PORTS FAIL .*no port" $(VIEWS_CHECK)/dropped_pin.out
	sed -f tests/cases/lef_moved_pin.sed $(VIEWS_BUILD)/olkhon_pre.lef > $(VIEWS_CHECK)/moved_pin.lef
	! python3 scripts/lef_pins.py --macro olkhon_pre --reference $(RELEASED_LEF) --lef $(VIEWS_CHECK)/moved_pin.lef \
	    > $(VIEWS_CHECK)/moved_pin.out
	grep "^LEF_PINS FAIL clk_core: shapes" $(VIEWS_CHECK)/moved_pin.out
	awk -f tests/cases/views_moved_setup.awk $(VIEWS_BUILD)/olkhon_pre_ss.lib > $(VIEWS_CHECK)/moved_setup_ss.lib
	! python3 scripts/view_arcs.py compare $(VIEWS_ARC_ARGS) --liberty $(VIEWS_CHECK)/moved_setup_ss.lib \
	    --measured $(VIEWS_CHECK)/arcs_ss.measured --tolerance $(VIEWS_TOLERANCE) > $(VIEWS_CHECK)/moved_setup.out
	grep "^VIEW_ARCS FAIL s_axis_tdata\[0\] setup" $(VIEWS_CHECK)/moved_setup.out
	@echo "every view check failed on its bad case"

# INTEGRATION FIGURES
# The run's figures in the integration notes are read from the committed views, the clock report,
# the scan shift simulation and the sign-off report of the database in BACKEND_BUILD, after make
# signoff and make views-commit. Nothing is built here. The script fails when an input is missing or
# describes another database.
INTEGRATION_FIGURES ?= doc/integration_figures.rst
INTEGRATION_CHECK ?= $(VIEWS_CHECK)

define INTEGRATION_RUN
python3 scripts/integration_figures.py --build $(BACKEND_BUILD) --lef $(VIEWS_OUT)/olkhon_pre.lef \
    --sums $(VIEWS_OUT)/$(VIEWS_SUMS) --sum-files $(VIEWS_LARGE) --corners $(CLOCK_CORNERS) --modes $(CLOCK_MODES) \
    --signoff-report $(SIGNOFF_OUT)/report.json --scan-log $(SCAN)/sim.log --clock-logs $(1) --out $(2)
endef

.PHONY: integration-figures integration-figures-case

integration-figures:
	$(call INTEGRATION_RUN,$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	    $(BACKEND_BUILD)/clock_$(corner)$(mode).log)),$(INTEGRATION_FIGURES))

# The script must fail, and write nothing, on a clock report that lacks the FF corner.
integration-figures-case:
	mkdir -p $(INTEGRATION_CHECK)
	rm -f $(INTEGRATION_CHECK)/without_ff.rst
	! $(call INTEGRATION_RUN,tests/cases/integration_clock_without_ff.txt,$(INTEGRATION_CHECK)/without_ff.rst) \
	    > $(INTEGRATION_CHECK)/without_ff.out
	grep "^INTEGRATION_FIGURES FAIL the clock report has no corner ff in mode func" $(INTEGRATION_CHECK)/without_ff.out
	test ! -e $(INTEGRATION_CHECK)/without_ff.rst
	@echo "the figures script failed on its bad case"
