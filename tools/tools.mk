# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ==============================================================================

GATESYN := gatesyn
EQCHECK := eqcheck
POPPY   := poppy
PNR     := laypnr

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELLS  := $(foreach vt,LVT RVT SLVT,\
                 $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS_tile   := fakeram7_256x32 fakeram_256x128
MACROS_engine := fakeram7_256x256 fakeram7_256x32 fakeram7_64x256
SLOW_LIBS_tile   := $(SLOW_CELLS) $(foreach macro,$(MACROS_tile),$(NLDM)/$(macro).lib)
SLOW_LIBS_engine := $(SLOW_CELLS) $(foreach macro,$(MACROS_engine),$(NLDM)/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The engine is built against the slow view of the placed tile. With
# SYNTH_VIEW_engine empty the tile stays a black box without timing.
SYNTH_VIEW_tile   :=
SYNTH_VIEW_engine ?= build/tile/mme_tile_slow.lib

inputs_build/tile/synth   = $(RTL_tile) tools/synth.tcl constraints/tile_func.sdc
inputs_build/engine/synth = $(RTL_engine) tools/synth.tcl constraints/engine_func.sdc $(SYNTH_VIEW_engine)

build/%/synth.v: build/%/synth.inputs
	rm -rf build/$*/synth_stages
	$(GATESYN) tools/synth.tcl $* build/$* $(RTL_$*) $(SYNTH_VIEW_$*) > build/$*/synth.log 2>&1
	grep -h "FLOW-040" build/$*/synth.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The last netlist of the layout is proved against the RTL, with scan held
# off and the scan outputs left out on both sides.
EQUIV_LAYOUT_tile    ?= build/tile/3_place.def
EQUIV_LAYOUT_engine  ?= build/engine/3_place.def
EQUIV_NETLIST_tile   ?= build/tile/3_place.v
EQUIV_NETLIST_engine ?= build/engine/3_place.v
REF_OPTIONS_tile     :=
REF_OPTIONS_engine   := --blackbox mme_tile

# The netlist is written beside the layout that names it, which make knows.
inputs_build/tile/equiv   = $(RTL_tile) $(EQUIV_LAYOUT_tile) $(EQUIV_NETLIST_tile) tools/equiv.tcl
inputs_build/engine/equiv = $(RTL_engine) $(EQUIV_LAYOUT_engine) $(EQUIV_NETLIST_engine) tools/equiv.tcl $(SYNTH_VIEW_engine)

build/%/equiv.txt: build/%/equiv.inputs build/%/synth.v
	tclsh tools/equiv.tcl $* $(realpath build)/$*/equiv $(EQUIV_NETLIST_$*) build/$*/synth_stages \
	    $(SLOW_LIBS_$*) $(SYNTH_VIEW_$*)
	$(GATESYN) ref --top $(TOP_$*) $(REF_OPTIONS_$*) --remove-port scan_out \
	    $(foreach lib,$(SLOW_LIBS_$*),--lib $(lib)) -o build/$*/equiv/in/ref.v \
	    --findings build/$*/equiv/ref.findings $(RTL_$*) > build/$*/equiv/ref.log 2>&1
	cd $(realpath build)/$*/equiv && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; exit 1; }
	grep -h "Verdict" $(realpath build)/$*/equiv/eqcheck.log | tee $@

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# The checks fill in {files}, an option file of sources, and {top}, the bench
SIM := $(POPPY) sim --threads 4 -nospecify -f {files} --top {top}

# ------------------------------------------------------------------------------
# Layout hooks
# ------------------------------------------------------------------------------
# Sourced by the routing and ECO stages ahead of global routing. It gives
# every clock net, leaf nets included, the clock layers' upper bound, which
# the router's own per-net command sets.
ROUTE_HOOK := tools/route_hook.tcl
export ROUTE_HOOK

# Repair effort of the routed ECO rounds
ECO_HOOK := tools/eco_hook.tcl
export ECO_HOOK
