# ==============================================================================
# layout.mk : layout stages from floorplan to final views
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
PNR             ?= $(error PNR is not set, tools/tools.mk defines it)
OPENROAD        ?= openroad
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LAYOUT_NETLIST_tile   ?= build/tile/synth.v
LAYOUT_NETLIST_engine ?= build/engine/synth.v
LAYOUT_SDC_tile       ?= constraints/tile_func.sdc
LAYOUT_SDC_engine     ?= constraints/engine_func.sdc

TILE_VIEWS := build/tile/mme_tile.lef build/tile/mme_tile_slow.lib build/tile/mme_tile_typical.lib build/tile/mme_tile_fast.lib

# One stage: level, script, log name. The level's settings pick the inputs.
define layout_stage
LEVEL=$(1) NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) \
	    $(PNR) -exit -no_splash -log build/$(1)/$(3).log $(2) > /dev/null
endef

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
build/tile/2_1_floorplan.odb: $(LAYOUT_NETLIST_tile) $(LAYOUT_SDC_tile) flow/floorplan_tile.tcl flow/tile/settings.tcl
	@mkdir -p $(@D)
	$(call layout_stage,tile,flow/floorplan_tile.tcl,2_1_floorplan)

build/engine/2_1_floorplan.odb: $(LAYOUT_NETLIST_engine) $(LAYOUT_SDC_engine) $(TILE_VIEWS) flow/floorplan_engine.tcl flow/engine/settings.tcl
	@mkdir -p $(@D)
	$(call layout_stage,engine,flow/floorplan_engine.tcl,2_1_floorplan)

build/%/2_2_pdn.odb: build/%/2_1_floorplan.odb flow/pdn_%.tcl
	$(call layout_stage,$*,flow/pdn_$*.tcl,2_2_pdn)

build/%/2_floorplan.odb: build/%/2_2_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,$*,flow/scan_swap.tcl,2_3_scan_swap)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
build/%/3_1_stitch.odb: build/%/2_floorplan.odb flow/scan_stitch.tcl
	$(call layout_stage,$*,flow/scan_stitch.tcl,3_1_stitch)

build/%/3_2_global.odb: build/%/3_1_stitch.odb flow/place.tcl
	$(call layout_stage,$*,flow/place.tcl,3_2_global)

build/%/3_place.odb build/%/3_place.def: build/%/3_2_global.odb flow/repair.tcl
	$(call layout_stage,$*,flow/repair.tcl,3_3_repair)

PICTURE_RESOLUTION_tile   ?= 0.1
PICTURE_RESOLUTION_engine ?= 0.2

build/%/place.png: build/%/3_place.def flow/picture.tcl
	LEVEL=$* DEF=$< PICTURE=$@ RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > build/$*/picture.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
build/%/4_cts.odb: build/%/3_place.odb flow/cts.tcl
	$(call layout_stage,$*,flow/cts.tcl,4_cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
build/%/5_1_grt.odb: build/%/4_cts.odb flow/route.tcl
	STEP=global $(call layout_stage,$*,flow/route.tcl,5_1_grt)

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/route.tcl
	STEP=detailed $(call layout_stage,$*,flow/route.tcl,5_2_route)

build/%/5_3_eco.odb: build/%/5_2_route.odb flow/eco.tcl flow/eco_budgets.tcl flow/noc_wires.tcl $(ECO_HOOK)
	$(call layout_stage,$*,flow/eco.tcl,5_3_eco)

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# The engine's GDS takes the tile's layout in place of its abstract.
build/%/6_final.odb build/%/final.def build/%/final.v build/%/final.spef build/%/final.gds &: \
		build/%/5_3_eco.odb flow/finish.tcl flow/noc_wires.tcl
	$(call layout_stage,$*,flow/finish.tcl,6_finish)

build/engine/final.gds: build/tile/final.gds

build/%/route.png: build/%/final.def flow/picture.tcl
	LEVEL=$* DEF=$< PICTURE=$@ RESOLUTION=$(PICTURE_RESOLUTION_$*) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > build/$*/route_picture.log 2>&1

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own, so that the fast view does
# not take the slow clock-to-output. The tile's views build the engine.
define level_views
build/$(1)/$(2).lef build/$(1)/$(2)_slow$(3).lib &: build/$(1)/6_final.odb build/$(1)/final.spef flow/abstract.tcl
	CORNER=slow $$(call layout_stage,$(1),flow/abstract.tcl,7_abstract_slow)

build/$(1)/$(2)_typical$(3).lib: build/$(1)/6_final.odb build/$(1)/final.spef flow/abstract.tcl
	CORNER=typical $$(call layout_stage,$(1),flow/abstract.tcl,7_abstract_typical)

build/$(1)/$(2)_fast$(3).lib: build/$(1)/6_final.odb build/$(1)/final.spef flow/abstract.tcl
	CORNER=fast $$(call layout_stage,$(1),flow/abstract.tcl,7_abstract_fast)
endef

$(eval $(call level_views,tile,mme_tile,))
$(eval $(call level_views,engine,mme_engine,_written))

# The engine's written views are measured against the layout at each port,
# and an arc that the writer misses is moved onto the layout's value.
build/engine/mme_engine_%.lib: build/engine/mme_engine_%_written.lib scripts/check_timing_model.tcl \
		scripts/correct_view.py
	@mkdir -p build/engine/view_$*
	SIDE=layout CORNER=$* OUT=build/engine/view_$* CHECK_BUILD=build NETLIST=build/engine/final.v \
	    SPEF=build/engine/view_$*.spef VIEW_SDC=build/engine/abstract_$*.sdc \
	    $(PNR) -exit -no_splash scripts/check_timing_model.tcl > build/engine/view_$*/layout.log 2>&1
	SIDE=model CORNER=$* OUT=build/engine/view_$* MODEL=$< \
	    $(PNR) -exit -no_splash scripts/check_timing_model.tcl > build/engine/view_$*/model.log 2>&1
	python3 scripts/correct_view.py --written $< --folder build/engine/view_$* --sdc build/engine/abstract_$*.sdc \
	    --corner $* --out $@

ENGINE_VIEWS := build/engine/mme_engine.lef build/engine/mme_engine_slow.lib \
                build/engine/mme_engine_typical.lib build/engine/mme_engine_fast.lib

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
build/%/floorplan_check.rpt: build/%/3_place.odb scripts/check_floorplan.tcl flow/%/settings.tcl
	LEVEL=$* REPORT=$@ $(PNR) -exit -no_splash -log build/$*/floorplan_check.log scripts/check_floorplan.tcl > /dev/null

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: floorplan-tile floorplan-engine place-tile place-engine views-tile check-floorplan \
        cts-tile cts-engine route-tile route-engine final-tile final-engine views-engine

floorplan-tile:   build/tile/2_floorplan.odb
floorplan-engine: build/engine/2_floorplan.odb
place-tile:       build/tile/3_place.odb build/tile/place.png
place-engine:     build/engine/3_place.odb build/engine/place.png
views-tile:       $(TILE_VIEWS)
cts-tile:         build/tile/4_cts.odb
cts-engine:       build/engine/4_cts.odb
route-tile:       build/tile/5_3_eco.odb
route-engine:     build/engine/5_3_eco.odb
final-tile:       build/tile/final.gds build/tile/route.png
final-engine:     build/engine/final.gds build/engine/route.png
views-engine:     $(ENGINE_VIEWS)
check-floorplan:  build/tile/floorplan_check.rpt build/engine/floorplan_check.rpt

.SECONDARY:
