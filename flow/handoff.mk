# ==============================================================================
# handoff.mk : hand-off set of the engine for chip integration
# ==============================================================================

HANDOFF         := build/handoff
HANDOFF_WORK    := build/engine/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast

# Sign-off's own extraction gives the parasitics of each corner
SIGNOFF_CORNER_slow    := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast    := FF

.PHONY: handoff

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------
# One session for each mode and corner measures the clock arrivals; the slow
# one also writes the constraints as read.
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                      $(HANDOFF_WORK)/arrival_$(mode)_$(corner).txt))

$(HANDOFF_WORK)/arrival_%.txt: build/engine/6_final.odb build/engine/final.spef flow/handoff_sdc.tcl \
		constraints/engine_func.sdc constraints/engine_shift.sdc $(TILE_VIEWS)
	@mkdir -p $(@D)
	LEVEL=engine MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(HANDOFF_WORK) \
	    $(PNR) -exit -no_splash -log $(HANDOFF_WORK)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null

$(HANDOFF_WORK)/mme_engine_%.sdc $(HANDOFF_WORK)/internal/mme_engine_%.sdc &: \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrival_%_$(corner).txt) scripts/handoff.py
	python3 scripts/handoff.py sdc --top mme_engine --mode $* --arrivals $(HANDOFF_WORK) \
	    --written $(HANDOFF_WORK)/written_$*.sdc --ports $(HANDOFF_WORK)/mme_engine_$*.sdc \
	    --internal $(HANDOFF_WORK)/internal/mme_engine_$*.sdc

# ------------------------------------------------------------------------------
# Set
# ------------------------------------------------------------------------------
# The bus plan check's report and the sign-off parasitics come from their own
# runs, which make signoff makes first.
HANDOFF_FILES := \
    gds/mme_engine.gds=build/engine/final.gds \
    lef/mme_engine.lef=build/engine/mme_engine.lef \
    lef/mme_tile.lef=build/tile/mme_tile.lef \
    $(foreach corner,$(HANDOFF_CORNERS),lib/mme_engine_$(corner).lib=build/engine/mme_engine_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),lib/mme_tile_$(corner).lib=build/tile/mme_tile_$(corner).lib) \
    netlist/mme_engine.v=build/engine/final.v \
    netlist/mme_tile.v=build/tile/final.v \
    $(foreach level,engine tile,$(foreach corner,$(HANDOFF_CORNERS),\
        spef/mme_$(level)_$(corner).spef=build/signoff/$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)) \
    $(foreach mode,$(HANDOFF_MODES),sdc/mme_engine_$(mode).sdc=$(HANDOFF_WORK)/mme_engine_$(mode).sdc) \
    $(foreach mode,$(HANDOFF_MODES),sdc/internal/mme_engine_$(mode).sdc=$(HANDOFF_WORK)/internal/mme_engine_$(mode).sdc) \
    bus_plan/bus_plan.rst=doc/bus_plan.rst \
    bus_plan/bus_plan_check.rpt=$(CHECKS)/bus_plan.rpt

handoff: $(ENGINE_VIEWS) $(TILE_VIEWS) build/engine/final.gds \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/mme_engine_$(mode).sdc)
	python3 scripts/handoff.py files --top mme_engine --out $(HANDOFF) $(HANDOFF_FILES)
