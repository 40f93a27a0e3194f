DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
# Behavioural SRAM and cell models serve simulation only; the library views stand for them here.
RTL_FILES := $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null))

# The 1.1 GHz grade's clk_core period, exactly 0.909 ns: 1/1.1 GHz rounded up would be longer.
CORE_PERIOD_PS ?= 909
export CORE_PERIOD_PS

FLOW_BUILD := build/flow
FLOW_SDC := flow/constraints/olkhon_pre.sdc
FLOW_LOAD := flow/load.tcl $(FLOW_SDC)
SIGNOFF_CONFIG ?= signoff/olkhon_pre_1100mhz.toml

.PHONY: synth floorplan power place flow-ci check-design check-floorplan check-floorplan-case check-outline-case check-design-case \
    check-scan-enable check-scan-enable-case netlist equivalence early FORCE
FORCE:

$(FLOW_BUILD):
	mkdir -p $@

# INPUT STAMPS
# A stage runs again only when the sha256 sums of its inputs change.
define STAGE_INPUTS
$(FLOW_BUILD)/$(1).inputs: $(2) FORCE | $(FLOW_BUILD)
	@test -n "$(DESIGN_TOP)" || (echo "no top in $(DESIGN_JSON)"; exit 1)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call STAGE_INPUTS,1_synth,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT)))
$(eval $(call STAGE_INPUTS,2_floorplan,$(FLOW_LOAD) flow/floorplan.tcl views/olkhon_pre.lef $(FLOW_BUILD)/1_synth.v))
$(eval $(call STAGE_INPUTS,3_power,$(FLOW_LOAD) flow/power.tcl $(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call STAGE_INPUTS,4_1_global_place,$(FLOW_LOAD) flow/global_place.tcl $(FLOW_BUILD)/3_power.odb))
$(eval $(call STAGE_INPUTS,4_2_repair,$(FLOW_LOAD) flow/repair.tcl $(FLOW_BUILD)/4_1_global_place.odb))
$(eval $(call STAGE_INPUTS,4_3_detail_place,$(FLOW_LOAD) flow/detail_place.tcl scripts/report_placement.tcl $(FLOW_BUILD)/4_2_repair.odb))

# STAGES
UNIT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_nldm_*.lib*)) \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.inputs
	$(SYNTHESIZE)
	cp $(FLOW_SDC) $(FLOW_BUILD)/1_synth.sdc
	python3 scripts/report_units.py $@ $(UNIT_LIBS) > $(FLOW_BUILD)/synth_units.txt
	cat $(FLOW_BUILD)/synth_units.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.inputs
	$(call RUN_STAGE,flow/floorplan.tcl,2_floorplan)

$(FLOW_BUILD)/3_power.odb: $(FLOW_BUILD)/3_power.inputs
	$(call RUN_STAGE,flow/power.tcl,3_power)

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_BUILD)/4_1_global_place.inputs
	$(call RUN_STAGE,flow/global_place.tcl,4_1_global_place)

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_2_repair.inputs
	$(call RUN_STAGE,flow/repair.tcl,4_2_repair)

$(FLOW_BUILD)/4_3_detail_place.odb: $(FLOW_BUILD)/4_3_detail_place.inputs
	$(call RUN_STAGE,flow/detail_place.tcl,4_3_detail_place)
	grep -E "^(worst slack|tns|Design area|Vt mix)" $(FLOW_BUILD)/4_3_detail_place.log

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
power: $(FLOW_BUILD)/3_power.odb
place: $(FLOW_BUILD)/4_3_detail_place.odb

# CHECKS
# CI runs the flow through global placement, repair and legalization, and holds that database to
# the constraints, the macro rules, the supply and the floorplan targets, then proves its netlist
# equal to the RTL.
CHECK_STAGE ?= 4_3_detail_place
FLOW_STAGE = $(CHECK_STAGE)

check-design: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	$(call RUN_STAGE,flow/check_design.tcl,check_design)
	grep "^CHECK" $(FLOW_BUILD)/check_design.log

check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	$(call RUN_STAGE,scripts/check_floorplan.tcl,check_floorplan)
	grep -E "^(FLOORPLAN|  )" $(FLOW_BUILD)/check_floorplan.log

$(FLOW_BUILD)/$(CHECK_STAGE).noscan.v: $(FLOW_BUILD)/$(CHECK_STAGE).odb flow/write_netlist.tcl
	$(call RUN_STAGE,flow/write_netlist.tcl,write_netlist)

netlist: $(FLOW_BUILD)/$(CHECK_STAGE).noscan.v

equivalence: $(FLOW_BUILD)/$(CHECK_STAGE).noscan.v
	$(call PROVE_EQUAL,$(FLOW_BUILD)/$(CHECK_STAGE).noscan.v)

early: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/$(CHECK_STAGE).def --out $(FLOW_BUILD)/signoff_early

flow-ci: check-design check-design-case check-floorplan check-floorplan-case check-outline-case check-scan-enable \
    check-scan-enable-case equivalence early

# The floorplan check must fail on a known bad floorplan.
check-floorplan-case: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	! FLOORPLAN_EDIT=tests/cases/floorplan_bad_macro.tcl $(call RUN_STAGE,scripts/check_floorplan.tcl,check_floorplan_case)
	grep -E "FAIL" $(FLOW_BUILD)/check_floorplan_case.log

# The floorplan check must fail on an outline that differs from the frozen one.
check-outline-case: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	! FLOORPLAN_EDIT=tests/cases/floorplan_changed_outline.tcl $(call RUN_STAGE,scripts/check_floorplan.tcl,check_outline_case)
	grep -E "FAIL  (die|core) " $(FLOW_BUILD)/check_outline_case.log

# SCAN ENABLE IN SHIFT
# The shift constraints time scan_en into the SE pins of the scan flops and clock gates. The case
# holds the enable as the constraints once did, and the check must then fail.
check-scan-enable: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	$(call RUN_STAGE,tests/cases/scan_enable_timed.tcl,scan_enable)
	grep "^SCAN_ENABLE" $(FLOW_BUILD)/scan_enable.log

check-scan-enable-case: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	! SCAN_ENABLE_EDIT=tests/cases/scan_enable_held.tcl $(call RUN_STAGE,tests/cases/scan_enable_timed.tcl,scan_enable_case)
	grep "^SCAN_ENABLE FAIL" $(FLOW_BUILD)/scan_enable_case.log

# The design checks must fail on a known bad design.
check-design-case: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	! DESIGN_EDIT=tests/cases/design_bad_checks.tcl $(call RUN_STAGE,flow/check_design.tcl,check_design_case)
	grep -E "^CHECK" $(FLOW_BUILD)/check_design_case.log
