# ==============================================================================
# budgets.mk : tile port budgets in flat timing
# ==============================================================================

CHECKS ?= build/checks

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The same netlists and parasitics as the flat timing. The routed engine
# gives each tile's orientation.
FLAT_NETLIST_tile   ?= build/tile/final.v
FLAT_NETLIST_engine ?= build/engine/final.v
FLAT_SPEF_tile      ?= build/tile/final.spef
FLAT_SPEF_engine    ?= build/engine/final.spef
BUDGET_LAYOUT       ?= build/engine/6_final.odb

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------
# In ps from the mean clock arrival at the tile registers, one set for every
# tile in both orientations
TILE_INPUT_BUDGET  ?= 450
TILE_OUTPUT_BUDGET ?= 300
TILE_HOLD_BUDGET   ?= 0

.PHONY: check-budgets

# ------------------------------------------------------------------------------
# Tile port budgets
# ------------------------------------------------------------------------------
check-budgets:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/tile_budgets.rpt
	INPUT_BUDGET=$(TILE_INPUT_BUDGET) OUTPUT_BUDGET=$(TILE_OUTPUT_BUDGET) HOLD_BUDGET=$(TILE_HOLD_BUDGET) \
	    LAYOUT=$(BUDGET_LAYOUT) REPORT=$(CHECKS)/tile_budgets.rpt \
	    ENGINE_NETLIST=$(FLAT_NETLIST_engine) TILE_NETLIST=$(FLAT_NETLIST_tile) \
	    ENGINE_SPEF=$(FLAT_SPEF_engine) TILE_SPEF=$(FLAT_SPEF_tile) \
	    $(PNR) -exit -no_splash scripts/tile_budgets.tcl > $(CHECKS)/tile_budgets.log 2>&1 \
	    || { grep -E "tile budgets: missing|ERROR|Error" $(CHECKS)/tile_budgets.log; cat $(CHECKS)/tile_budgets.rpt; exit 1; }
	cat $(CHECKS)/tile_budgets.rpt
