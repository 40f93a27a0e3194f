# Stages after detailed placement, from the placed database of flow.mk to GDS, hand-off views and
# the sign-off run. Like the placement stages, each runs again only when the sha256 sums of its
# inputs change.

BACKEND_BUILD ?= build/backend
BACKEND_PLACED ?= $(FLOW_BUILD)/4_3_detail_place.odb
BACKEND_LOAD := flow/load_corners.tcl $(FLOW_SDC)
PYTHON_EXE ?= /opt/eda/bin/python
SIGNOFF_OUT ?= build/signoff/full

.PHONY: cts route eco recover gds picture views backend reports clock-report vt-mix scan-shift signoff

$(BACKEND_BUILD):
	mkdir -p $@

# INPUT STAMPS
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
