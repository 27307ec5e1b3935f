# ==============================================================================
# Makefile : build, check and sign-off targets of Cunene-FIC
# ==============================================================================

DESIGN      := cunene_fic
LANES       ?= $(shell sed -n "s/.*parameter int LANES *= *\([0-9]\).*/\1/p" rtl/cunene_fic.sv)
NUM_THREADS ?= 8

BUILD   := build/$(DESIGN)
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
SIGNOFF := build/signoff
CONFIG  := signoff/$(DESIGN).toml

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
MODEL_FILES := $(sort $(wildcard rtl/models/*.sv))
TB_FILES    := $(sort $(wildcard tb/*.sv))
SDC_FILES   := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC    := constraints/$(DESIGN).func.sdc

BENCH_TOP  := $(DESIGN)_tb
BENCH_RUNS := tb/runs.txt
export BENCH_PERIOD_NS := 0.889

STAMP := python3 scripts/stamp.py

include tools/make.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early bench sim sim-verilator sim-simulator clean FORCE

all: place

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Each stamp holds a hash of its stage's inputs and changes only with them, so
# a stage is redone when the content of its inputs changes, not their dates.
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" \
	    $(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call synthesize,$(FUNC_SDC))

synth: $(BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/pin_table.csv flow/pdn.tcl flow/scan.tcl
PLACE_SCRIPTS     := flow/setup.tcl flow/place.tcl flow/scan.tcl

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(FLOORPLAN_SCRIPTS) tools/make.mk

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.sha
	$(call route,flow/floorplan.tcl,2_floorplan)

$(STAMPS)/place_global.sha: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(PLACE_SCRIPTS) $(SDC_FILES) tools/make.mk

$(BUILD)/3_place_global.odb $(BUILD)/3_place_global.def &: $(STAMPS)/place_global.sha
	$(call route,flow/place.tcl,3_place_global,PLACE_STAGE=global)

$(STAMPS)/place_detail.sha: $(BUILD)/3_place_global.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(PLACE_SCRIPTS) $(SDC_FILES) tools/make.mk

$(BUILD)/3_place_detail.odb $(BUILD)/3_place_detail.def $(BUILD)/3_place_detail.v &: $(STAMPS)/place_detail.sha
	$(call route,flow/place.tcl,3_place_detail,PLACE_STAGE=detail)

floorplan: $(BUILD)/2_floorplan.def
place:     $(BUILD)/3_place_detail.def

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist holds scan flops and chains, so it is proved in
# functional mode against the RTL.
equivalence: $(BUILD)/3_place_detail.v $(BUILD)/1_synth.v
	$(call prove_equivalence,$(BUILD)/3_place_detail.v,$(BUILD)/1_synth_stages)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every run empties its own folder, so each kind of run has one.
early: $(BUILD)/3_place_detail.def
	signoff run $(CONFIG) --early $< --out $(SIGNOFF)/early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF)/bench

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

VERILATOR_DIR := build/sim/verilator

sim: sim-verilator sim-simulator

# The bench's long test process takes minutes to optimise and the runs are
# short, so its C++ is split and compiled without optimisation.
sim-verilator:
	rm -rf $(VERILATOR_DIR)
	mkdir -p build/sim
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) -o bench \
	    --output-split-cfuncs 1000 --output-groups $(NUM_THREADS) -j $(NUM_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(RTL_FILES) $(MODEL_FILES) $(TB_FILES) > build/sim/verilator.log 2>&1 \
	    || { tail -20 build/sim/verilator.log; exit 1; }
	scripts/bench_runs.sh $(BENCH_RUNS) build/sim/verilator_runs $(VERILATOR_DIR)/bench

sim-simulator:
	$(call simulate,build/sim/simulator_runs)

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

# build is a link into the machine's cache, so only its contents go.
clean:
	rm -rf $(BUILD) $(SIGNOFF) build/sim

FORCE:
