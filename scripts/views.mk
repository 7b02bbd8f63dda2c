# ==============================================================================
# views.mk : checks of the engine's hand-off views
# ==============================================================================

PNR       ?= $(error PNR is not set, tools/tools.mk defines it)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# CHECK_BUILD is the build whose views are checked. Every result goes to
# TIMING_MODEL_OUT, so a build that is read only can be checked.
CHECK_BUILD          ?= build
TIMING_MODEL_OUT     ?= build/checks/timing_model
TIMING_MODEL_CORNERS := slow typical fast
TIMING_MODEL_NETLIST ?= $(CHECK_BUILD)/engine/final.v

# Each corner's model and the constraints and parasitics that it was written
# from, the parasitics with the NoC stand-ins grounded at the corner's Miller
# factor. A parasitics file that is missing fails the check.
TIMING_MODEL_LIB_slow     ?= $(CHECK_BUILD)/engine/mme_engine_slow.lib
TIMING_MODEL_LIB_typical  ?= $(CHECK_BUILD)/engine/mme_engine_typical.lib
TIMING_MODEL_LIB_fast     ?= $(CHECK_BUILD)/engine/mme_engine_fast.lib
TIMING_MODEL_SDC_slow     ?= $(CHECK_BUILD)/engine/abstract_slow.sdc
TIMING_MODEL_SDC_typical  ?= $(CHECK_BUILD)/engine/abstract_typical.sdc
TIMING_MODEL_SDC_fast     ?= $(CHECK_BUILD)/engine/abstract_fast.sdc
TIMING_MODEL_SPEF_slow    ?= $(CHECK_BUILD)/engine/view_slow.spef
TIMING_MODEL_SPEF_typical ?= $(CHECK_BUILD)/engine/view_typical.spef
TIMING_MODEL_SPEF_fast    ?= $(CHECK_BUILD)/engine/view_fast.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# Each corner times the layout in one session and the model in another,
# which takes the layout's clocks and port loads from it.
TIMING_MODEL_CHECKS := $(addprefix check-timing-model-,$(TIMING_MODEL_CORNERS))

.PHONY: check-timing-model $(TIMING_MODEL_CHECKS)

check-timing-model: $(TIMING_MODEL_CHECKS)

$(TIMING_MODEL_CHECKS): check-timing-model-%:
	@mkdir -p $(TIMING_MODEL_OUT)/$*
	rm -f $(TIMING_MODEL_OUT)/$*/*.tsv $(TIMING_MODEL_OUT)/$*/*.sdc $(TIMING_MODEL_OUT)/timing_model_$*.rpt
	SIDE=layout CORNER=$* OUT=$(TIMING_MODEL_OUT)/$* CHECK_BUILD=$(CHECK_BUILD) NETLIST=$(TIMING_MODEL_NETLIST) \
	    SPEF=$(TIMING_MODEL_SPEF_$*) VIEW_SDC=$(TIMING_MODEL_SDC_$*) \
	    $(PNR) -exit -no_splash scripts/check_timing_model.tcl > $(TIMING_MODEL_OUT)/$*/layout.log 2>&1 \
	&& SIDE=model CORNER=$* OUT=$(TIMING_MODEL_OUT)/$* MODEL=$(TIMING_MODEL_LIB_$*) \
	    $(PNR) -exit -no_splash scripts/check_timing_model.tcl > $(TIMING_MODEL_OUT)/$*/model.log 2>&1; \
	python3 scripts/check_timing_model.py --corner $* --folder $(TIMING_MODEL_OUT)/$* \
	    --model $(TIMING_MODEL_LIB_$*) --parasitics $(TIMING_MODEL_SPEF_$*) \
	    --report $(TIMING_MODEL_OUT)/timing_model_$*.rpt
