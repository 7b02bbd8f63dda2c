# ==============================================================================
# checks.mk : own checks of scan, resets, SLVT, flat timing and buses
# ==============================================================================

CHECKS := build/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The placed netlists serve until the routed ones exist. The stitch reports
# give the chain lengths.
CHECK_NETLIST_tile   ?= build/tile/3_place.v
CHECK_NETLIST_engine ?= build/engine/3_place.v
STITCH_LOG_tile      ?= build/tile/3_1_stitch.log
STITCH_LOG_engine    ?= build/engine/3_1_stitch.log

# A parasitics path may hold the word CORNER, which becomes SS or FF
FLAT_NETLIST_tile    ?= build/tile/final.v
FLAT_NETLIST_engine  ?= build/engine/final.v
FLAT_SPEF_tile       ?= build/tile/final.spef
FLAT_SPEF_engine     ?= build/engine/final.spef

BUS_LAYOUT           ?= build/engine/final.def
BUS_PLACED_LAYOUT    ?= build/engine/3_place.odb

.PHONY: check-scan-tile check-scan-engine check-xprop check-slvt check-flat check-flat-func \
        check-flat-shift check-busplan

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
check-scan-tile:
	python3 scripts/scan_shift.py --level tile --netlist $(CHECK_NETLIST_tile) \
	    --stitch-log $(STITCH_LOG_tile) --simulator '$(SIM)' --build $(CHECKS)

check-scan-engine:
	python3 scripts/scan_shift.py --level engine --netlist $(CHECK_NETLIST_engine) \
	    --stitch-log $(STITCH_LOG_engine) --tile-netlist $(CHECK_NETLIST_tile) \
	    --tile-stitch-log $(STITCH_LOG_tile) --simulator '$(SIM)' --build $(CHECKS)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
check-xprop:
	python3 scripts/four_state.py --design designs/engine.json --simulator '$(SIM)' --build $(CHECKS)

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
check-slvt:
	@mkdir -p $(CHECKS)
	TILE_NETLIST=$(CHECK_NETLIST_tile) ENGINE_NETLIST=$(CHECK_NETLIST_engine) \
	    REPORT=$(CHECKS)/slvt_share.rpt tclsh scripts/slvt_share.tcl

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
check-flat: check-flat-func check-flat-shift

check-flat-func check-flat-shift: check-flat-%:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/flat_timing_$*.rpt
	MODE=$* REPORT=$(CHECKS)/flat_timing_$*.rpt \
	    ENGINE_NETLIST=$(FLAT_NETLIST_engine) TILE_NETLIST=$(FLAT_NETLIST_tile) \
	    ENGINE_SPEF=$(FLAT_SPEF_engine) TILE_SPEF=$(FLAT_SPEF_tile) \
	    $(PNR) -exit -no_splash scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$*.log 2>&1 \
	    || { grep -E "flat timing: missing|Error" $(CHECKS)/flat_timing_$*.log; cat $(CHECKS)/flat_timing_$*.rpt; exit 1; }
	cat $(CHECKS)/flat_timing_$*.rpt

# ------------------------------------------------------------------------------
# Bus plan
# ------------------------------------------------------------------------------
check-busplan:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/bus_plan.rpt
	LAYOUT=$(BUS_LAYOUT) PLACED_LAYOUT=$(BUS_PLACED_LAYOUT) REPORT=$(CHECKS)/bus_plan.rpt \
	    $(PNR) -exit -no_splash scripts/bus_plan_check.tcl > $(CHECKS)/bus_plan.log 2>&1 \
	    || { cat $(CHECKS)/bus_plan.rpt || grep -E "bus plan|Error" $(CHECKS)/bus_plan.log; exit 1; }
	cat $(CHECKS)/bus_plan.rpt
