# ==============================================================================
# Makefile : synthesis, layout, tests and sign-off of both levels
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

LEVELS := tile engine

# ------------------------------------------------------------------------------
# Design files
# ------------------------------------------------------------------------------
# The design files of sign-off are the one list of RTL for every stage.
design_key  = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))["$(2)"])')
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["$(2)"]))')

RTL_tile   := $(call design_list,tile,files)
RTL_engine := $(call design_list,engine,files)
TOP_tile   := $(call design_key,tile,top)
TOP_engine := $(call design_key,engine,top)

LAYOUT_NETLIST_tile   := build/tile/synth.v
LAYOUT_NETLIST_engine := build/engine/synth.v

.PHONY: all synth-tile synth-engine test test-steps signoff model clean FORCE

all: synth-tile synth-engine

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, whose date moves only when
# their content does. Its inputs are listed in inputs_<stage>.
.SECONDEXPANSION:
%.inputs: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Equivalence and the scan check take the last netlist of the layout
EQUIV_LAYOUT_tile    := build/tile/final.def
EQUIV_LAYOUT_engine  := build/engine/final.def
EQUIV_NETLIST_tile   := build/tile/final.v
EQUIV_NETLIST_engine := build/engine/final.v
CHECK_NETLIST_tile   := build/tile/final.v
CHECK_NETLIST_engine := build/engine/final.v

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/views.mk
include scripts/budgets.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth-tile:   build/tile/synth.v
synth-engine: build/engine/synth.v

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
# Each step prints PASS or FAIL with its name. A step whose prerequisite
# failed prints nothing, and .ci/run counts it as failed.
TEST_STEPS := bench-tile bench-engine mutants-engine coverage-tile coverage-engine place-tile place-engine route-tile route-engine early-tile early-engine \
              equiv-tile equiv-engine check-floorplan scan-tile scan-engine xprop random-start survivors formal slvt bumps abstract pins \
              codebook timing-model

test: $(addprefix test-,$(TEST_STEPS))

test-steps:
	@echo $(TEST_STEPS)

define step
	@mkdir -p build/test
	@if $(2) > build/test/$(1).log 2>&1; then echo "PASS $(1)"; \
	else tail -25 build/test/$(1).log; echo "FAIL $(1)"; exit 1; fi
endef

# A comma would split the arguments of call
comma := ,

test-bench-%:
	$(call step,bench-$*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench)

test-coverage-%:
	$(call step,coverage-$*,signoff run signoff/$*.toml --only coverage --out build/signoff_coverage_$*)

test-place-%: place-%
	$(call step,place-$*,tail -5 build/$*/3_3_repair.log)

test-early-%: build/%/3_place.def
	$(call step,early-$*,signoff run signoff/$*.toml --early $<)

test-equiv-%: build/%/equiv.txt
	$(call step,equiv-$*,cat $<)

test-route-%: build/%/final.def
	$(call step,route-$*,awk -v pending=signoff/pending -v level=$* -v noc=noc_m7_coupling -f scripts/route_gate.awk build/$*/5_3_eco.log)

test-mutants-%:
	$(call step,mutants-$*,signoff run signoff/$*.toml --only mutants -j 12 --out build/signoff_mutants_$*)

test-scan-%: build/%/final.v build/tile/final.v
	$(call step,scan-$*,$(MAKE) -s check-scan-$*)

test-xprop:
	$(call step,xprop,$(MAKE) -s check-xprop)

test-random-start:
	$(call step,random-start,$(MAKE) -s check-random-start)

test-survivors:
	$(call step,survivors,$(MAKE) -s check-survivors)

test-formal:
	$(call step,formal,$(MAKE) -s check-formal)

test-abstract: build/engine/mme_engine.lef build/engine/final.gds
	$(call step,abstract,$(MAKE) -s check-abstract)

test-pins: build/engine/mme_engine.lef
	$(call step,pins,$(MAKE) -s check-pins)

test-codebook: build/tile/final.v
	$(call step,codebook,$(MAKE) -s check-codebook)

test-timing-model: $(ENGINE_VIEWS)
	$(call step,timing-model,$(MAKE) -s check-timing-model)

test-bumps:
	$(call step,bumps,$(MAKE) -s check-bumps)

test-slvt: build/tile/final.v build/engine/final.v
	$(call step,slvt,$(MAKE) -s check-slvt)

test-check-floorplan: check-floorplan
	$(call step,check-floorplan,cat build/tile/floorplan_check.rpt build/engine/floorplan_check.rpt)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level from a clean build to its routed layout, the tile first, since
# the engine's check of its levels needs the tile's run. The own checks and
# the hand-off set follow. A failing run or own check fails the target at
# the end, after every other step has run. A release run takes
# SIGNOFF_FLAGS=--release, which compares the figures with runs/signoff.csv,
# so a recorded run of the same layout must be committed first.
SIGNOFF_FLAGS ?= --record
OWN_CHECKS    := check-floorplan check-scan-tile check-scan-engine check-xprop check-random-start check-survivors check-formal \
                 check-slvt check-flat check-busplan check-clock check-bcast check-noc check-ir check-bumps \
                 check-codebook check-abstract check-pins check-timing-model check-budgets

signoff: clean
	$(MAKE) build/tile/final.def build/tile/final.gds
	status=0; \
	signoff run signoff/tile.toml -j 6 $(SIGNOFF_FLAGS) | tee build/signoff_tile.log || status=1; \
	$(MAKE) build/engine/final.def build/engine/final.gds views-engine || exit 1; \
	signoff run signoff/engine.toml -j 6 $(SIGNOFF_FLAGS) | tee build/signoff_engine.log || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) handoff || status=1; \
	grep -h '^SIGNOFF' build/signoff_tile.log build/signoff_engine.log; \
	if grep -q '^SIGNOFF OPEN' build/signoff_tile.log build/signoff_engine.log; then status=1; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
model:
	python3 model/mme_model.py --self-test

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
# build may be a link into a cache, which stays
clean:
	rm -rf $(addprefix build/,$(LEVELS) test signoff checks handoff)
