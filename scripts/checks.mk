# ==============================================================================
# checks.mk : own checks of scan, resets, timing, clocks and buses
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
        check-flat-shift check-busplan check-clock check-clock-tile check-clock-engine check-clock-flat \
        check-bcast check-noc check-ir check-bumps check-abstract check-pins check-codebook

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
# Codebook path
# ------------------------------------------------------------------------------
# The tile's paths behind its SRAM reads, on its own extracted layout
CODEBOOK_REQUIRED ?= 0

check-codebook:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/codebook_path.rpt
	NETLIST=$(FLAT_NETLIST_tile) SPEF=$(FLAT_SPEF_tile) REQUIRED=$(CODEBOOK_REQUIRED) REPORT=$(CHECKS)/codebook_path.rpt \
	    $(PNR) -exit -no_splash scripts/codebook_path.tcl > $(CHECKS)/codebook_path.log 2>&1 \
	    || { grep -E "codebook path:|Error" $(CHECKS)/codebook_path.log; exit 1; }
	cat $(CHECKS)/codebook_path.rpt
	grep -q "^PASS codebook path" $(CHECKS)/codebook_path.rpt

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
# The test protocol holds scan_en two shift periods before a clock edge
SCAN_EN_WINDOW ?= 10000

check-busplan:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/bus_plan.rpt
	SCAN_EN_WINDOW=$(SCAN_EN_WINDOW) LAYOUT=$(BUS_LAYOUT) PLACED_LAYOUT=$(BUS_PLACED_LAYOUT) REPORT=$(CHECKS)/bus_plan.rpt \
	    $(PNR) -exit -no_splash scripts/bus_plan_check.tcl > $(CHECKS)/bus_plan.log 2>&1 \
	    || { cat $(CHECKS)/bus_plan.rpt || grep -E "bus plan|Error" $(CHECKS)/bus_plan.log; exit 1; }
	cat $(CHECKS)/bus_plan.rpt

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
check-clock: check-clock-tile check-clock-engine check-clock-flat

check-clock-tile check-clock-engine check-clock-flat: check-clock-%:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_$*.rpt
	LEVEL=$* REPORT=$(CHECKS)/clock_$*.rpt \
	    ENGINE_NETLIST=$(FLAT_NETLIST_engine) TILE_NETLIST=$(FLAT_NETLIST_tile) \
	    ENGINE_SPEF=$(FLAT_SPEF_engine) TILE_SPEF=$(FLAT_SPEF_tile) \
	    $(PNR) -exit -no_splash scripts/clock_report.tcl > $(CHECKS)/clock_$*.log 2>&1 \
	    || { grep -E "clock report: missing|ERROR|Error" $(CHECKS)/clock_$*.log; cat $(CHECKS)/clock_$*.rpt; exit 1; }
	cat $(CHECKS)/clock_$*.rpt

# ------------------------------------------------------------------------------
# Broadcast latency
# ------------------------------------------------------------------------------
# Register stages from the bank read data to the lane operand registers
BCAST_STAGES ?= 5

check-bcast:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/bcast_latency.rpt
	STAGES=$(BCAST_STAGES) REPORT=$(CHECKS)/bcast_latency.rpt \
	    ENGINE_NETLIST=$(FLAT_NETLIST_engine) TILE_NETLIST=$(FLAT_NETLIST_tile) \
	    $(PNR) -exit -no_splash scripts/bcast_latency.tcl > $(CHECKS)/bcast_latency.log 2>&1 \
	    || { grep -E "broadcast latency: missing|ERROR|Error" $(CHECKS)/bcast_latency.log; cat $(CHECKS)/bcast_latency.rpt; exit 1; }
	cat $(CHECKS)/bcast_latency.rpt

# ------------------------------------------------------------------------------
# NoC coupling
# ------------------------------------------------------------------------------
# The routed database, whose reserved M7 tracks get dummy wires
NOC_LAYOUT ?= build/engine/6_final.odb

check-noc:
	@mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/noc_coupling.rpt $(CHECKS)/noc
	LAYOUT=$(NOC_LAYOUT) OUT=$(CHECKS)/noc REPORT=$(CHECKS)/noc_coupling.rpt \
	    TILE_NETLIST=$(FLAT_NETLIST_tile) TILE_SPEF=$(FLAT_SPEF_tile) \
	    $(PNR) -exit -no_splash scripts/noc_coupling.tcl > $(CHECKS)/noc_coupling.log 2>&1 \
	    || { grep -E "noc coupling: missing|ERROR|Error" $(CHECKS)/noc_coupling.log; cat $(CHECKS)/noc_coupling.rpt; exit 1; }
	cat $(CHECKS)/noc_coupling.rpt

# ------------------------------------------------------------------------------
# IR drop at the tile landings
# ------------------------------------------------------------------------------
# Each tile's power is drawn evenly at the engine's via landings on its
# supply straps; the instance powers come from the engine's sign-off power
# step and the tile's power from its own sign-off run. IR_TILE_SCALE scales
# the tile power, for the negative test.
IR_LAYOUT      ?= build/engine/6_final.odb
IR_INSTANCES   ?= build/signoff/engine/power/instances.tsv
IR_TILE_REPORT ?= build/signoff/tile/report.json
IR_TILE_SCALE  ?= 1.0

check-ir:
	@mkdir -p $(CHECKS)/ir
	rm -f $(CHECKS)/ir_tiles.rpt
	python3 scripts/ir_inputs.py --config signoff/engine.toml --limits signoff/engine.limits.toml \
	    --tile-report $(IR_TILE_REPORT) --instances $(IR_INSTANCES) --tile-scale $(IR_TILE_SCALE) \
	    --out $(CHECKS)/ir/inputs.tcl
	LAYOUT=$(IR_LAYOUT) INPUTS=$(CHECKS)/ir/inputs.tcl OUT=$(CHECKS)/ir REPORT=$(CHECKS)/ir_tiles.rpt \
	    $(PNR) -exit -no_splash scripts/ir_tiles.tcl > $(CHECKS)/ir_tiles.log 2>&1 \
	    || { grep -E "ir tiles: missing|ERROR|Error" $(CHECKS)/ir_tiles.log; cat $(CHECKS)/ir_tiles.rpt; exit 1; }
	cat $(CHECKS)/ir_tiles.rpt

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The engine's LEF against its layout, netlist and GDS, the frozen outline
# and the reserved NoC tracks
ABSTRACT_LEF     ?= build/engine/mme_engine.lef
ABSTRACT_OUTLINE ?= 409.806x679.860

check-abstract:
	@mkdir -p $(CHECKS)
	python3 scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def build/engine/final.def \
	    --netlist build/engine/final.v --gds build/engine/final.gds --top mme_engine \
	    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --outline $(ABSTRACT_OUTLINE) \
	    --noc-layer M7 --noc-step 3 --supply-layer M9 --obstruction-layers "M1 M2 M3 M4 M5 M6 M7" \
	    --report $(CHECKS)/abstract.rpt

# The pin table of the integration notes equals what its generator reads
# from the abstract
check-pins:
	python3 scripts/pin_table.py --lef $(ABSTRACT_LEF) --def build/engine/final.def --check doc/pins.rst

# ------------------------------------------------------------------------------
# Bump points
# ------------------------------------------------------------------------------
# The feed points of the IR analysis in the engine's sign-off configuration
# equal what their generator writes.
check-bumps:
	python3 scripts/bump_points.py --check signoff/engine.toml

# ------------------------------------------------------------------------------
# Random start
# ------------------------------------------------------------------------------
# Each reset alone and both together from random registers and SRAM words.
# RANDOM_START_PLUSARGS goes to every run, such as +expect_ctrl=1 for the
# negative test.
RANDOM_START_SEEDS     ?= 1,2,3,4,5,6,7,8
RANDOM_START_PLUSARGS  ?=

.PHONY: check-random-start check-survivors

check-random-start:
	python3 scripts/random_start.py --design designs/engine.json --build $(CHECKS) \
	    --seeds $(RANDOM_START_SEEDS) $(foreach arg,$(RANDOM_START_PLUSARGS),--plusarg=$(arg))

# ------------------------------------------------------------------------------
# States of the surviving mutants
# ------------------------------------------------------------------------------
# The bench runs with checks bound into the engine, and a copy with mutant 17.
# SURVIVOR_PLANT names a planted fault (core_pulse, owed_sticky) for the
# negative test.
SURVIVOR_PLANT ?=

check-survivors:
	python3 scripts/survivor_runs.py --design designs/engine.json --build $(CHECKS) \
	    --simulator '$(SIM)' $(if $(SURVIVOR_PLANT),--plant $(SURVIVOR_PLANT))

# ------------------------------------------------------------------------------
# Formal proofs of the surviving mutants
# ------------------------------------------------------------------------------
# The states that mutants 14 and 19 need, proved unreachable over all legal
# stimulus. FORMAL_PLANT names a planted fault (core_pulse, owed_sticky,
# half_repeat, empty_repeat) for the negative test.
SBY          ?= sby
FORMAL_PLANT ?=

.PHONY: check-formal

check-formal:
	python3 scripts/formal_runs.py --build $(CHECKS)/formal --sby '$(SBY)' \
	    $(if $(FORMAL_PLANT),--plant $(FORMAL_PLANT))
