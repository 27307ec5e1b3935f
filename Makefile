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
TB_FILES    := tb/cunene_fic_tb.sv
SDC_FILES   := constraints/$(DESIGN).common.sdc constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
FUNC_SDC    := constraints/$(DESIGN).func.sdc

BENCH_TOP  := $(DESIGN)_tb
BENCH_RUNS := tb/runs.txt
export BENCH_PERIOD_NS := 0.889

STAMP := python3 scripts/stamp.py

include tools/make.mk
include tools/bench.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts global-route route eco final gds equivalence early bench \
        eco-strict-src eco-strict-synth eco-strict eco-strict-frozen eco-strict-checks signoff-strict \
        clock-report-strict vt-mix-strict floorplan-check-strict scan-shift-strict four-state-strict \
        random-start-strict equivalence-strict \
        clock-report clock-groups sram-latency vt-mix floorplan-check scan-shift four-state \
        picture signoff handoff handoff-check handoff-check-views handoff-bad \
        sim sim-verilator sim-simulator sim-crossing crossing-bad random-start clean FORCE \
        grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade grade-global-route \
        clock-report-grade vt-mix-grade floorplan-check-grade scan-shift-grade four-state-grade random-start-grade \
        sram-latency-grade signoff-grade early-grade handoff-grade handoff-check-grade grade-checks \
        handoff-bad-grade grade-bad grade-bad-placed picture-grade reload-bad verdicts-bad \
        ident-src ident-synth ident-delta ident-delta-bad spare-frozen ident metal-diff metal-diff-bad mask-diff mask-diff-bad \
        clock-report-ident vt-mix-ident \
        floorplan-check-ident scan-shift-ident four-state-ident random-start-ident sram-latency-ident compare-figures-ident \
        handoff-ident handoff-check-ident model-paths model-paths-ident signoff-ident rehearsal ident-checks spare spare-flops-bad spare-report-bad spare-report clock-report-spare vt-mix-spare floorplan-check-spare \
        scan-shift-spare four-state-spare random-start-spare sram-latency-spare handoff-spare handoff-check-spare \
        picture-spare picture-release signoff-spare spare-checks \
        compact-synth compact-floorplan compact-place compact-cts compact-route compact-eco compact compact-global-route compact-band-route compact-channels picture-compact-congestion \
        clock-report-compact vt-mix-compact floorplan-check-compact floorplan-bad-compact scan-shift-compact four-state-compact \
        random-start-compact sram-latency-compact spare-report-compact signoff-compact early-compact handoff-compact \
        handoff-check-compact picture-compact compact-checks \
        wide-src wide-sim wide-sim-verilator wide-unit wide-synth wide-floorplan wide-place wide-cts wide-route wide-eco wide \
        wide-global-route wide-band-route wide-channels picture-wide-congestion floorplan-check-wide \
        floorplan-bad-wide early-wide clock-report-wide vt-mix-wide scan-shift-wide four-state-wide random-start-wide \
        sram-latency-wide spare-report-wide signoff-wide handoff-wide handoff-check-wide lef-pins-bad picture-wide wide-checks \
        signoff-chain-releases signoff-chain-derivatives signoff-checks

all: gds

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

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/vt.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/pin_table.csv flow/pdn.tcl flow/scan.tcl
PLACE_SCRIPTS     := flow/setup.tcl flow/vt.tcl flow/place.tcl flow/scan.tcl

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
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

# The routed database that is finished: 5_2_eco after an ECO round, or
# 5_route. Hold at the SRAM inputs at FF bounds the SRAM clock latency that
# the spare base on this layout tolerates: finished from 5_route, the tag
# banks tolerated 7 ps at FF, under the floor of 14 ps, so the ECO repairs
# hold at the SRAM clock pins with 16 ps more, as the derivatives' do.
FINAL_FROM  ?= 5_2_eco
RELEASE_ECO ?= ECO_SRAM_HOLD_UNCERTAINTY=24

CTS_SCRIPTS    := flow/cts.tcl flow/vt.tcl flow/modes.tcl
ROUTE_SCRIPTS  := flow/route.tcl flow/vt.tcl flow/modes.tcl
ECO_SCRIPTS    := flow/eco.tcl flow/vt.tcl flow/modes.tcl
FINAL_SCRIPTS  := flow/finish.tcl scripts/merge_gds.py

$(STAMPS)/cts.sha: $(BUILD)/3_place_detail.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "$(CTS_VARIABLES)" $< $(CTS_SCRIPTS) $(SDC_FILES) tools/make.mk

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(STAMPS)/cts.sha
	$(call route,flow/cts.tcl,4_cts,$(CTS_VARIABLES))

$(STAMPS)/route.sha: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "$(ROUTE_VARIABLES)" $< $(ROUTE_SCRIPTS) $(SDC_FILES) tools/make.mk

# The stage fails after writing its files when the router leaves markers, and
# make then removes them. Run the script by hand to look at such a route.
$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route.sha
	$(call route,flow/route.tcl,5_route,$(ROUTE_VARIABLES))

$(STAMPS)/eco.sha: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "$(ECO_VARIABLES) $(RELEASE_ECO)" $< $(ECO_SCRIPTS) $(SDC_FILES) tools/make.mk

$(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.def &: $(STAMPS)/eco.sha
	$(call route,flow/eco.tcl,5_2_eco,$(ECO_VARIABLES) $(RELEASE_ECO))

$(STAMPS)/final.sha: $(BUILD)/$(FINAL_FROM).odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "FINAL_FROM=$(FINAL_FROM)" $< $(FINAL_SCRIPTS) tools/make.mk

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=$(FINAL_FROM) $(FINAL_VARIABLES))

# The global route alone, to judge congestion and timing before detailed routing
global-route: $(BUILD)/4_cts.odb
	$(call route,flow/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1 $(ROUTE_VARIABLES))

cts:   $(BUILD)/4_cts.def
route: $(BUILD)/5_route.def
eco:   $(BUILD)/5_2_eco.def
final: $(BUILD)/6_final.def $(BUILD)/6_final.v
gds:   $(BUILD)/6_final.gds

# ------------------------------------------------------------------------------
# Strict-window ECO
# ------------------------------------------------------------------------------

# Release 1.1 is the patch in eco/ applied to a copy of the sources. The copy
# is synthesized on its own, and its changed cones go into the final layout of
# release 1.0, which stays as it is in $(BUILD).
STRICT         := build/eco
STRICT_HANDOFF := build/handoff_strict
RELEASE        := $(BUILD)
STRICT_SRC     := $(STRICT)/src
STRICT_STAMPS  := $(STRICT)/stamps
STRICT_PATCH   := eco/strict.patch
STRICT_SOURCES := $(RTL_FILES) $(MODEL_FILES) \
                  $(filter-out %/__pycache__,$(sort $(wildcard model/*.py tb/* tests/*.py tests/cases/*)))
STRICT_RTL      = $(sort $(shell ls $(STRICT_SRC)/rtl/*.sv))
STRICT_SCRIPTS := flow/eco_strict.tcl scripts/eco_cones.py

$(STRICT_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ $(STRICT_PATCH) $(STRICT_SOURCES)

# The patch must apply exactly, without fuzz.
$(STRICT_SRC)/patched: $(STRICT_STAMPS)/src.sha
	rm -rf $(STRICT_SRC)
	mkdir -p $(STRICT_SRC)
	cp -r rtl model tb tests $(STRICT_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(STRICT_SRC) -i $(abspath $(STRICT_PATCH))
	sha256sum $(STRICT_PATCH) > $@

$(STRICT_STAMPS)/synth.sha: $(STRICT_SRC)/patched FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" \
	    $(STRICT_RTL) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(STRICT)/1_synth.v: private BUILD := $(STRICT)
$(STRICT)/1_synth.v: private LOGS := $(STRICT)/logs
$(STRICT)/1_synth.v: private RTL_FILES = $(STRICT_RTL)
$(STRICT)/1_synth.v: $(STRICT_STAMPS)/synth.sha
	$(call synthesize,$(FUNC_SDC))

# The ECO starts from the final layout of release 1.0, which is also the start
# of the frozen check, so that every filler it keeps keeps its name.
STRICT_INPUTS := $(STRICT)/1_synth.v $(RELEASE)/1_synth.v $(RELEASE)/6_final.odb $(RELEASE)/6_final.v

$(STRICT_STAMPS)/eco.sha: $(STRICT_INPUTS) FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "$(ECO_VARIABLES)" \
	    $(STRICT_INPUTS) $(STRICT_SCRIPTS) $(SDC_FILES) tools/make.mk

$(STRICT)/5_2_strict.odb $(STRICT)/5_2_strict.def $(STRICT)/5_2_strict.scan.rpt $(STRICT)/5_2_strict.frozen.toml &: private BUILD := $(STRICT)
$(STRICT)/5_2_strict.odb $(STRICT)/5_2_strict.def $(STRICT)/5_2_strict.scan.rpt $(STRICT)/5_2_strict.frozen.toml &: private LOGS := $(STRICT)/logs
$(STRICT)/5_2_strict.odb $(STRICT)/5_2_strict.def $(STRICT)/5_2_strict.scan.rpt $(STRICT)/5_2_strict.frozen.toml &: $(STRICT_STAMPS)/eco.sha
	$(call route,flow/eco_strict.tcl,5_2_strict,ECO_RELEASE=$(RELEASE) $(ECO_VARIABLES))

$(STRICT_STAMPS)/final.sha: $(STRICT)/5_2_strict.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(FINAL_SCRIPTS) tools/make.mk

$(STRICT)/6_final.odb $(STRICT)/6_final.def $(STRICT)/6_final.v $(STRICT)/6_final.gds &: private BUILD := $(STRICT)
$(STRICT)/6_final.odb $(STRICT)/6_final.def $(STRICT)/6_final.v $(STRICT)/6_final.gds &: private LOGS := $(STRICT)/logs
$(STRICT)/6_final.odb $(STRICT)/6_final.def $(STRICT)/6_final.v $(STRICT)/6_final.gds &: $(STRICT_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=5_2_strict $(FINAL_VARIABLES))

eco-strict-src:   $(STRICT_SRC)/patched
eco-strict-synth: $(STRICT)/1_synth.v
eco-strict:       $(STRICT)/6_final.gds

# The sign-off of the ECO reads the list of frozen cells from a committed copy,
# which it compares with the one that the ECO wrote.
eco-strict-frozen: $(STRICT)/5_2_strict.frozen.toml
	cp $< signoff/$(DESIGN)_strict.frozen.toml

# Project checks of the ECO layout, with its own chain table and the patched
# RTL, and its own sign-off run
STRICT_CONFIG := signoff/$(DESIGN)_strict.toml
STRICT_CHECKS := clock-report-strict vt-mix-strict floorplan-check-strict scan-shift-strict four-state-strict \
                 random-start-strict

clock-report-strict: private BUILD := $(STRICT)
clock-report-strict: $(STRICT)/6_final.def
	$(call clock_report,$<)

vt-mix-strict: $(STRICT)/6_final.def
	python3 scripts/vt_mix.py $<

# The ECO keeps the floorplan of release 1.0, and its final DEF holds the
# pins, macros and the chains that it stitched.
floorplan-check-strict: $(BUILD)/2_floorplan.def $(STRICT)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(STRICT)/6_final.def

random-start-strict: $(STRICT_SRC)/patched
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(STRICT_SRC)/tb/runs.txt $(STRICT)/random_start $(STRICT_RTL) \
	    $(sort $(wildcard $(STRICT_SRC)/rtl/models/*.sv)) $(STRICT_SRC)/tb/cunene_fic_tb.sv

scan-shift-strict: $(STRICT)/6_final.v $(STRICT)/5_2_strict.scan.rpt
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $^

four-state-strict: $(STRICT)/6_final.v $(STRICT_SRC)/patched
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(STRICT_SRC)/rtl $<

# The ECO netlist against the patched RTL, in functional mode as for release 1.0
equivalence-strict: private RTL_FILES = $(STRICT_RTL)
equivalence-strict: private EQUIVALENCE_DIR := $(shell readlink -f build)/eco/equivalence
equivalence-strict: $(STRICT)/6_final.v $(STRICT)/1_synth.v $(STRICT_SRC)/patched
	$(call prove_equivalence,$(STRICT)/6_final.v,$(STRICT)/1_synth_stages)

signoff-strict: $(STRICT)/6_final.gds
	signoff run $(STRICT_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/strict

# Every check runs even after one has failed, and the target fails if any did
# make passes no -o to a nested make, so each check holds both layouts itself.
eco-strict-checks: $(STRICT)/6_final.gds
	@failed=""; \
	for check in $(STRICT_CHECKS); do \
	    $(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks passed"

# ------------------------------------------------------------------------------
# 1.333 GHz grade (release 1.2)
# ------------------------------------------------------------------------------

# Release 1.1's patched sources, implemented afresh at 750 ps in a build
# folder of its own: synthesis, floorplan, scan, placement, tree, routing and
# ECO. The flow reads LVT and SLVT cells, and setup repair may choose SLVT by
# slack; hold repair also reads the shift constraints.
GRADE           := build/$(DESIGN)_1333
GRADE_STAMPS    := $(GRADE)/stamps
GRADE_FUNC_SDC  := constraints/$(DESIGN)_1333.func.sdc
GRADE_SHIFT_SDC := constraints/$(DESIGN)_1333.shift.sdc
GRADE_SDC_FILES := constraints/$(DESIGN).common.sdc $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)
GRADE_VTS       := L SL
GRADE_VT_SETUP  := SL
# The slot select logic is held between the bitmap banks and the branch
# verdict registers at their pins, and the enable fan-out of fill_valid takes
# SLVT at the ECO stage, apart from the data leg with its hold delay (G2).
GRADE_SLOT_GUIDE ?= 1
# Router options that keep the flavour repair to the paths that miss
ROUTER_REPAIR_SETTINGS := tools/repair.tcl
# SLVT repair aims at this setup margin, in ps, on the cones still short of it
GRADE_VT_MARGIN  ?= 60
# Data ports whose registers' enable muxes are held, so that hold delay goes
# on the data leg ahead of the mux (G2)
GRADE_DATA_LEGS  ?= fill_data* fill_addr* fill_id* br_target* br_tag*
GRADE_VT_CONE    ?= FLOW_VT_CONE_PORTS=fill_valid FLOW_VT_CONE_EXCLUDE="fill_data* fill_addr* fill_id*" FLOW_VT_CONE_FLAVOUR=SL
GRADE_SETTINGS   = FLOW_SDC=$(abspath $(GRADE_FUNC_SDC)) FLOW_SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC)) \
                   FLOW_VTS="$(GRADE_VTS)" FLOW_VT_SETUP="$(GRADE_VT_SETUP)" FLOW_SLOT_GUIDE=$(GRADE_SLOT_GUIDE) VT_SETUP_MARGIN=$(GRADE_VT_MARGIN) \
                   FLOW_PORT_DATA_LEGS="$(GRADE_DATA_LEGS)" $(GRADE_VT_CONE) \
                   ROUTER_REPAIR_SETTINGS=$(abspath $(ROUTER_REPAIR_SETTINGS))
GRADE_CTS       ?=
GRADE_ROUTE     ?=
# Hold at the SRAM inputs at FF bounds the SRAM clock latency tolerated:
# with the constraints' 8 ps alone the grade's tag banks tolerated 10 ps and
# its bitmap banks 8 ps, under the floors of 14 and 10 ps, so the ECO repairs
# hold at the SRAM clock pins with 16 ps more, as release 1.0's does.
GRADE_ECO       ?= ECO_SRAM_HOLD_UNCERTAINTY=24
GRADE_FINAL_FROM ?= 5_2_eco

$(GRADE)/%: private BUILD := $(GRADE)
$(GRADE)/%: private LOGS  := $(GRADE)/logs

$(GRADE_STAMPS)/synth.sha: $(STRICT_SRC)/patched FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" \
	    $(STRICT_RTL) $(GRADE_SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(GRADE)/1_synth.v: private RTL_FILES = $(STRICT_RTL)
$(GRADE)/1_synth.v: $(GRADE_STAMPS)/synth.sha
	$(call synthesize,$(GRADE_FUNC_SDC))

$(GRADE_STAMPS)/floorplan.sha: $(GRADE)/1_synth.v FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS)' $< $(FLOORPLAN_SCRIPTS) tools/make.mk

$(GRADE)/2_floorplan.odb $(GRADE)/2_floorplan.def &: $(GRADE_STAMPS)/floorplan.sha
	$(call route,flow/floorplan.tcl,2_floorplan,$(GRADE_SETTINGS))

$(GRADE_STAMPS)/place_global.sha: $(GRADE)/2_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS)' $< $(PLACE_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTER_REPAIR_SETTINGS) tools/make.mk

$(GRADE)/3_place_global.odb $(GRADE)/3_place_global.def &: $(GRADE_STAMPS)/place_global.sha
	$(call route,flow/place.tcl,3_place_global,PLACE_STAGE=global $(GRADE_SETTINGS))

$(GRADE_STAMPS)/place_detail.sha: $(GRADE)/3_place_global.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS)' $< $(PLACE_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTER_REPAIR_SETTINGS) tools/make.mk

$(GRADE)/3_place_detail.odb $(GRADE)/3_place_detail.def $(GRADE)/3_place_detail.v &: $(GRADE_STAMPS)/place_detail.sha
	$(call route,flow/place.tcl,3_place_detail,PLACE_STAGE=detail $(GRADE_SETTINGS))

$(GRADE_STAMPS)/cts.sha: $(GRADE)/3_place_detail.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS) $(GRADE_CTS)' $< $(CTS_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTER_REPAIR_SETTINGS) tools/make.mk

$(GRADE)/4_cts.odb $(GRADE)/4_cts.def &: $(GRADE_STAMPS)/cts.sha
	$(call route,flow/cts.tcl,4_cts,$(GRADE_SETTINGS) $(GRADE_CTS))

$(GRADE_STAMPS)/route.sha: $(GRADE)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS) $(GRADE_ROUTE)' $< $(ROUTE_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTER_REPAIR_SETTINGS) tools/make.mk

$(GRADE)/5_route.odb $(GRADE)/5_route.def &: $(GRADE_STAMPS)/route.sha
	$(call route,flow/route.tcl,5_route,$(GRADE_SETTINGS) $(GRADE_ROUTE))

$(GRADE_STAMPS)/eco.sha: $(GRADE)/5_route.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(GRADE_SETTINGS) $(GRADE_ECO)' $< $(ECO_SCRIPTS) $(GRADE_SDC_FILES) $(ROUTER_REPAIR_SETTINGS) tools/make.mk

$(GRADE)/5_2_eco.odb $(GRADE)/5_2_eco.def &: $(GRADE_STAMPS)/eco.sha
	$(call route,flow/eco.tcl,5_2_eco,$(GRADE_SETTINGS) $(GRADE_ECO))

$(GRADE_STAMPS)/final.sha: $(GRADE)/$(GRADE_FINAL_FROM).odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "FINAL_FROM=$(GRADE_FINAL_FROM)" $< $(FINAL_SCRIPTS) tools/make.mk

$(GRADE)/6_final.odb $(GRADE)/6_final.def $(GRADE)/6_final.v $(GRADE)/6_final.gds &: $(GRADE_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=$(GRADE_FINAL_FROM) $(FINAL_VARIABLES))

grade-synth:        $(GRADE)/1_synth.v
grade-floorplan:    $(GRADE)/2_floorplan.def
grade-place:        $(GRADE)/3_place_detail.def
grade-cts:          $(GRADE)/4_cts.def
grade-route:        $(GRADE)/5_route.def
grade-eco:          $(GRADE)/5_2_eco.def
grade:              $(GRADE)/6_final.gds

# The global route alone, to judge congestion and timing before detailed routing
grade-global-route: private BUILD := $(GRADE)
grade-global-route: private LOGS  := $(GRADE)/logs
grade-global-route: $(GRADE)/4_cts.odb
	$(call route,flow/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1 $(GRADE_SETTINGS) $(GRADE_ROUTE))

# Project checks of the grade's layout, with its own chain table, its
# constraints and the patched RTL, and its own sign-off run
GRADE_CONFIG  := signoff/$(DESIGN)_1333.toml
GRADE_HANDOFF := build/handoff_1333
GRADE_CHECKS  := clock-report-grade vt-mix-grade floorplan-check-grade scan-shift-grade four-state-grade \
                 random-start-grade sram-latency-grade
GRADE_HELD    := $(foreach file,2_floorplan.def 3_place_global.scan.rpt 3_place_detail.def 6_final.def 6_final.v 6_final.odb 6_final.gds,-o $(GRADE)/$(file))

# The tolerated SRAM clock latency has a floor in the grade (tag and bitmap
# banks), where release 1.0 only records it
GRADE_SRAM_FLOOR := fakeram_256x128 14 fakeram_256x64 10

# Hand-off views and reports of the grade, written as for the releases
GRADE_HANDOFF_SETTINGS = HANDOFF=$(GRADE_HANDOFF) HANDOFF_SOURCE=$(GRADE) HANDOFF_SDC_NAME=$(DESIGN)_1333 \
                         HANDOFF_SDC_FILES="$(GRADE_SDC_FILES)" HANDOFF_FUNC_SDC=$(GRADE_FUNC_SDC) \
                         HANDOFF_MAIN_PERIOD=750 HANDOFF_REFERENCE=$(SIGNOFF)/grade \
                         SRAM_LATENCY_FLOOR="$(GRADE_SRAM_FLOOR)"

clock-report-grade: private BUILD := $(GRADE)
clock-report-grade: $(GRADE)/6_final.def
	CLOCK_REPORT_SDC=$(GRADE_FUNC_SDC) $(call clock_report,$<)

vt-mix-grade: $(GRADE)/6_final.def
	python3 scripts/vt_mix.py $<

floorplan-check-grade: $(GRADE)/2_floorplan.def $(GRADE)/3_place_detail.def
	python3 scripts/check_floorplan.py --floorplan $(GRADE)/2_floorplan.def --placed $(GRADE)/3_place_detail.def

scan-shift-grade: $(GRADE)/6_final.v
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $< $(GRADE)/3_place_global.scan.rpt

four-state-grade: $(GRADE)/6_final.v $(STRICT_SRC)/patched
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(STRICT_SRC)/rtl $<

random-start-grade: $(STRICT_SRC)/patched
	BENCH_PERIOD_NS=0.750 SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(STRICT_SRC)/tb/runs.txt $(GRADE)/random_start $(STRICT_RTL) \
	    $(sort $(wildcard $(STRICT_SRC)/rtl/models/*.sv)) $(STRICT_SRC)/tb/cunene_fic_tb.sv

# The latency search with its floor, on the grade's routed layout
sram-latency-grade: $(GRADE)/6_final.def
	$(MAKE) --no-print-directory $(GRADE_HELD) sram-latency $(GRADE_HANDOFF_SETTINGS)

signoff-grade: $(GRADE)/6_final.gds
	signoff run $(GRADE_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/grade

early-grade: $(GRADE)/3_place_detail.def
	signoff run $(GRADE_CONFIG) --early $< --out $(SIGNOFF)/early_grade

handoff-grade: $(GRADE)/6_final.gds
	$(call fresh_views,$(GRADE_HANDOFF),$(GRADE))
	$(MAKE) --no-print-directory $(GRADE_HELD) handoff $(GRADE_HANDOFF_SETTINGS)

picture-grade: private LOGS := $(GRADE)/logs
picture-grade: $(GRADE)/6_final.def
	$(call draw_picture,$<,doc/layout_1333.png,800)

handoff-bad-grade:
	$(MAKE) --no-print-directory $(GRADE_HELD) handoff-bad $(GRADE_HANDOFF_SETTINGS)

# The grade's changed checks against one bad input each, on its placed
# layout, and with the SRAM latency floor on its routed layout
# The reload test's sequence checks against bad inputs, at 0.750 and 0.889 ns,
# on release 1.0's bench and on the patched copy of release 1.1 and the grade
reload-bad: $(STRICT_SRC)/patched
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" python3 tests/cases/reload_sequence_bad.py $(TB_FILES) $(RTL_FILES) $(MODEL_FILES)
	BENCH_SIMULATOR="$(BENCH_SIMULATOR)" python3 tests/cases/reload_sequence_bad.py $(STRICT_SRC)/tb/cunene_fic_tb.sv \
	    $(STRICT_RTL) $(sort $(wildcard $(STRICT_SRC)/rtl/models/*.sv))

# The verdict check of make signoff against bad reports
verdicts-bad:
	python3 tests/cases/verdicts_bad.py

grade-bad-placed: $(GRADE)/3_place_detail.def $(STRICT_SRC)/patched
	GATE_SIMULATOR="$(GATE_SIMULATOR)" RANDOM_START_SIMULATOR="$(RANDOM_START_SIMULATOR)" \
	    python3 tests/cases/grade_bad.py

grade-bad: $(GRADE)/6_final.def $(STRICT_SRC)/patched
	GATE_SIMULATOR="$(GATE_SIMULATOR)" RANDOM_START_SIMULATOR="$(RANDOM_START_SIMULATOR)" \
	    python3 tests/cases/grade_bad.py --routed

handoff-check-grade:
	$(MAKE) --no-print-directory $(GRADE_HELD) handoff-check-views $(GRADE_HANDOFF_SETTINGS)

# Every check runs even after one has failed, and the target fails if any did
grade-checks: $(GRADE)/6_final.gds
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(GRADE_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Grade checks failed:$$failed"; exit 1; fi; \
	echo "Grade checks passed"

# ------------------------------------------------------------------------------
# Release 1.3: spare base and metal revision
# ------------------------------------------------------------------------------

# The identity patch applies to release 1.1's patched sources, in a copy of
# its own. Its synthesis is the reference of the metal revision; the layouts
# themselves are ECOs on release 1.1's routed database.
SPARE          := build/spare
SPARE_HANDOFF  := build/handoff_spare

SPARE_STAMPS   := $(SPARE)/stamps
SPARE_SCRIPTS  := flow/spare.tcl flow/held_route.tcl flow/read_layout.tcl scripts/spare_plan.py scripts/splice_routes.py

# The spare base starts from release 1.1's final layout. The spares' tie nets
# are routed in a scratch session with every other wire held, and spliced in.
$(SPARE_STAMPS)/spare.sha: $(STRICT)/6_final.odb $(STRICT)/6_final.def FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $(STRICT)/6_final.odb $(STRICT)/6_final.def $(SPARE_SCRIPTS) tools/make.mk

SPARE_OUTPUTS := $(SPARE)/5_3_spare.odb $(SPARE)/5_3_spare.def $(SPARE)/spare_cells.rpt $(SPARE)/5_3_spare.frozen.toml

$(SPARE_OUTPUTS) &: private BUILD := $(SPARE)
$(SPARE_OUTPUTS) &: private LOGS := $(SPARE)/logs
$(SPARE_OUTPUTS) &: $(SPARE_STAMPS)/spare.sha
	$(call spare_rounds,$(STRICT))
	python3 scripts/splice_routes.py --layout $(SPARE)/5_3_spare_placed.def --routed $(SPARE)/5_3_spare_scratch.def \
	    --nets 'spare_*' --out $(SPARE)/5_3_spare.def
	$(call read_layout,$(SPARE)/5_3_spare.def,$(SPARE)/5_3_spare.odb)

$(SPARE_STAMPS)/final.sha: $(SPARE)/5_3_spare.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(FINAL_SCRIPTS) tools/make.mk

$(SPARE)/6_final.odb $(SPARE)/6_final.def $(SPARE)/6_final.v $(SPARE)/6_final.gds &: private BUILD := $(SPARE)
$(SPARE)/6_final.odb $(SPARE)/6_final.def $(SPARE)/6_final.v $(SPARE)/6_final.gds &: private LOGS := $(SPARE)/logs
$(SPARE)/6_final.odb $(SPARE)/6_final.def $(SPARE)/6_final.v $(SPARE)/6_final.gds &: $(SPARE_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=5_3_spare $(FINAL_VARIABLES))

spare: $(SPARE)/6_final.gds

# The sign-off of the spare base reads the list of frozen cells from a
# committed copy, which it compares with the one that the stage wrote.
spare-frozen: $(SPARE)/5_3_spare.frozen.toml
	cp $< signoff/$(DESIGN)_spare.frozen.toml

# Project checks of the spare base, with release 1.1's chain table and RTL,
# and its own sign-off run
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_HELD   := $(foreach file,6_final.def 6_final.v 6_final.odb 6_final.gds spare_cells.rpt,-o $(SPARE)/$(file))
SPARE_CHECKS := clock-report-spare vt-mix-spare floorplan-check-spare scan-shift-spare four-state-spare \
                random-start-spare sram-latency-spare spare-report
SPARE_REPORT := $(SPARE_HANDOFF)/spare/$(DESIGN)_spare_report.txt
SRAM_FLOOR   := fakeram_256x128 14 fakeram_256x64 10
SPARE_HANDOFF_SETTINGS = HANDOFF=$(SPARE_HANDOFF) HANDOFF_SOURCE=$(SPARE) HANDOFF_REFERENCE=$(SIGNOFF)/spare \
                         SRAM_LATENCY_FLOOR="$(SRAM_FLOOR)"

# The spare report is a hand-off view, and it fails when a group is short of
# its mix, the count is short or a cell lies too far from a spare
$(SPARE_REPORT): $(SPARE)/6_final.def scripts/spare_report.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --report $@

spare-report: $(SPARE_REPORT)

# The tree of release 1.1 at SS (Run 031), to 2 ps
SPARE_CLOCK_MATCH := SS 250.1 42.5 2.0

clock-report-spare: private BUILD := $(SPARE)
clock-report-spare: $(SPARE)/6_final.def
	CLOCK_REPORT_MATCH="$(SPARE_CLOCK_MATCH)" $(call clock_report,$<)

vt-mix-spare: $(SPARE)/6_final.def
	python3 scripts/vt_mix.py $<

floorplan-check-spare: $(BUILD)/2_floorplan.def $(SPARE)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(SPARE)/6_final.def

scan-shift-spare: $(SPARE)/6_final.v $(STRICT)/5_2_strict.scan.rpt
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $^

four-state-spare: $(SPARE)/6_final.v $(STRICT_SRC)/patched
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(STRICT_SRC)/rtl $<

random-start-spare: $(STRICT_SRC)/patched
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(STRICT_SRC)/tb/runs.txt $(SPARE)/random_start $(STRICT_RTL) \
	    $(sort $(wildcard $(STRICT_SRC)/rtl/models/*.sv)) $(STRICT_SRC)/tb/cunene_fic_tb.sv

sram-latency-spare: $(SPARE)/6_final.def
	$(MAKE) --no-print-directory $(SPARE_HELD) sram-latency $(SPARE_HANDOFF_SETTINGS)

# The scan checks against a spare flop whose scan enable is not tied
spare-flops-bad: $(SPARE)/6_final.def $(SPARE)/6_final.v $(BUILD)/2_floorplan.def $(STRICT)/5_2_strict.scan.rpt
	GATE_SIMULATOR="$(GATE_SIMULATOR)" python3 tests/cases/spare_flops_bad.py

# The spare report against bad inputs, made from release 1.1's final DEF
spare-report-bad: $(STRICT)/6_final.def
	python3 tests/cases/spare_report_bad.py $(STRICT)/6_final.def --out $(SPARE)/report_bad

handoff-spare: $(SPARE)/6_final.gds
	$(call fresh_views,$(SPARE_HANDOFF),$(SPARE))
	$(MAKE) --no-print-directory $(SPARE_HELD) handoff $(SPARE_REPORT) $(SPARE_HANDOFF_SETTINGS)

handoff-check-spare:
	$(MAKE) --no-print-directory $(SPARE_HELD) handoff-check-views $(SPARE_HANDOFF_SETTINGS)

# The released block of release 1.3 for the README, small, with its wiring
picture-release: private LOGS := $(SPARE)/logs
picture-release: $(SPARE)/6_final.def
	$(call draw_picture,$<,doc/layout_release.png,480)

picture-spare: private LOGS := $(SPARE)/logs
picture-spare: $(SPARE)/6_final.def
	PICTURE_SPARES=1 $(call draw_picture,$<,doc/layout_spare.png,800)

signoff-spare: $(SPARE)/6_final.gds
	signoff run $(SPARE_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/spare

spare-checks: $(SPARE)/6_final.gds
	@failed=""; \
	for check in $(SPARE_CHECKS); do \
	    $(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(SPARE_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Spare base checks failed:$$failed"; exit 1; fi; \
	echo "Spare base checks passed"

# The revision byte of the metal revision. Another value, for the rehearsal
# of a later metal revision, builds in a folder of its own.
IDENT_REVISION ?= 11
IDENT          := build/ident$(if $(filter 11,$(IDENT_REVISION)),,_r$(IDENT_REVISION))
IDENT_HANDOFF  := build/handoff_ident
IDENT_SRC      := $(IDENT)/src
IDENT_STAMPS   := $(IDENT)/stamps
IDENT_PATCH    := eco/ident.patch
IDENT_RTL       = $(sort $(shell ls $(IDENT_SRC)/rtl/*.sv))

$(IDENT_STAMPS)/src.sha: FORCE
	@$(STAMP) $@ --text "REVISION=$(IDENT_REVISION)" $(STRICT_PATCH) $(IDENT_PATCH) $(STRICT_SOURCES)

$(IDENT_SRC)/patched: $(IDENT_STAMPS)/src.sha
	rm -rf $(IDENT_SRC)
	mkdir -p $(IDENT_SRC)
	cp -r rtl model tb tests $(IDENT_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(IDENT_SRC) -i $(abspath $(STRICT_PATCH))
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(IDENT_SRC) -i $(abspath $(IDENT_PATCH))
	sed -i "s/REVISION = 8'h11/REVISION = 8'h$(IDENT_REVISION)/" $(IDENT_SRC)/rtl/cunene_fic.sv $(IDENT_SRC)/rtl/fic_ring_node.sv \
	    $(IDENT_SRC)/tb/cunene_fic_tb.sv
	grep -q "REVISION = 8'h$(IDENT_REVISION)" $(IDENT_SRC)/rtl/cunene_fic.sv
	sha256sum $(STRICT_PATCH) $(IDENT_PATCH) > $@

$(IDENT_STAMPS)/synth.sha: $(IDENT_SRC)/patched FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" \
	    $(IDENT_RTL) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(IDENT)/1_synth.v: private BUILD := $(IDENT)
$(IDENT)/1_synth.v: private LOGS := $(IDENT)/logs
$(IDENT)/1_synth.v: private RTL_FILES = $(IDENT_RTL)
$(IDENT)/1_synth.v: $(IDENT_STAMPS)/synth.sha
	$(call synthesize,$(FUNC_SDC))

# The netlist delta of the metal revision in spare types, placed on spare
# instances of the spare base and proved against the revision's synthesis
IDENT_PLAN := $(IDENT)/ident.plan

$(IDENT_PLAN): $(IDENT)/1_synth.v $(SPARE)/6_final.v $(SPARE)/6_final.def $(SPARE)/spare_cells.rpt eco/ident.delta \
               scripts/ident_delta.py scripts/eco_cones.py
	python3 scripts/ident_delta.py --revision $(IDENT_REVISION) --reference $(IDENT)/1_synth.v \
	    --plan $@ --netlist $(IDENT)/ident_delta.v

ident-delta: $(IDENT_PLAN)

# The metal revision: the plan's connections made on the spare base's
# database, the changed nets cut or taken up, and routed on M2 to M4 with
# every other net held. Nets whose wiring lies on M2 to M4 alone are routed
# anew; a net with wiring above M4 is cut at its M2 to M4 branch to a lost
# pin, and a gained pin reaches it through a tap.
IDENT_SCRIPTS := flow/ident.tcl flow/held_route.tcl flow/read_layout.tcl scripts/ident_wires.py \
                 scripts/tap_violations.py scripts/splice_routes.py
IDENT_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

$(IDENT_STAMPS)/eco.sha: $(IDENT_PLAN) $(SPARE)/6_final.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $(IDENT_PLAN) $(SPARE)/6_final.odb $(IDENT_SCRIPTS) tools/make.mk

$(IDENT)/5_4_ident.odb $(IDENT)/5_4_ident.def &: private BUILD := $(IDENT)
$(IDENT)/5_4_ident.odb $(IDENT)/5_4_ident.def &: private LOGS := $(IDENT)/logs
$(IDENT)/5_4_ident.odb $(IDENT)/5_4_ident.def &: $(IDENT_STAMPS)/eco.sha
	$(call route,flow/ident.tcl,5_4_ident_connected,IDENT_BASE=$(abspath $(SPARE)) IDENT_PLAN=$(abspath $(IDENT_PLAN)))
	python3 scripts/ident_wires.py --def $(IDENT)/5_4_ident_connected.def $(foreach lef,$(IDENT_LEFS),--lef $(lef)) \
	    --changes $(IDENT)/ident_changes.txt --out $(IDENT)/5_4_ident_cut.def --nets $(IDENT)/ident_nets.txt \
	    --taps $(IDENT)/ident_taps.txt --report $(IDENT)/ident_wires.rpt
	$(call route,flow/held_route.tcl,5_4_ident_route,HELD_ROUTE_DEF=$(IDENT)/5_4_ident_cut.def \
	    HELD_ROUTE_SCRATCH=$(IDENT)/5_4_ident_scratch.def HELD_ROUTE_NET_LIST=$(IDENT)/ident_nets.txt \
	    HELD_ROUTE_TAPS=$(IDENT)/ident_taps.txt)
	python3 scripts/tap_violations.py --drc $(IDENT)/5_4_ident_scratch.def.drc.rpt --taps $(IDENT)/ident_taps.txt
	python3 scripts/splice_routes.py --layout $(IDENT)/5_4_ident_cut.def --routed $(IDENT)/5_4_ident_scratch.def \
	    --net-list $(IDENT)/ident_nets.txt --taps $(IDENT)/ident_taps.txt --out $(IDENT)/5_4_ident.def
	$(call read_layout,$(IDENT)/5_4_ident.def,$(IDENT)/5_4_ident.odb)

$(IDENT_STAMPS)/final.sha: $(IDENT)/5_4_ident.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" $< $(FINAL_SCRIPTS) tools/make.mk

$(IDENT)/6_final.odb $(IDENT)/6_final.def $(IDENT)/6_final.v $(IDENT)/6_final.gds &: private BUILD := $(IDENT)
$(IDENT)/6_final.odb $(IDENT)/6_final.def $(IDENT)/6_final.v $(IDENT)/6_final.gds &: private LOGS := $(IDENT)/logs
$(IDENT)/6_final.odb $(IDENT)/6_final.def $(IDENT)/6_final.v $(IDENT)/6_final.gds &: $(IDENT_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=5_4_ident $(FINAL_VARIABLES))

ident: $(IDENT)/6_final.gds

# The layers and nets that the metal revision changed, against the spare
# base: only V1 to M4 may change. It goes out with the revision's views.
IDENT_METAL_REPORT := $(IDENT_HANDOFF)/metal/$(DESIGN)_metal_revision.txt

$(IDENT_METAL_REPORT): $(SPARE)/6_final.def $(IDENT)/6_final.def scripts/metal_diff.py
	mkdir -p $(@D)
	python3 scripts/metal_diff.py --base $(SPARE)/6_final.def --revision $(IDENT)/6_final.def \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --report $@

metal-diff: $(IDENT_METAL_REPORT)

# The masks that the metal revision changes, from the two GDS files with the
# cells flattened: every layer of the kit's layer map, XOR of the merged
# shapes. Only V1 to M4 may differ. It goes out with the revision's views.
MASK_LAYER_MAP    := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
IDENT_MASK_REPORT := $(IDENT_HANDOFF)/metal/$(DESIGN)_masks.txt

# The GDS merge writes the DEF region ring_west as a box on 31/0, which the
# kit's layer map does not name and no mask takes. It is named here and
# compared as a held layer.
MASK_EXTRA_LAYERS := --extra-layer 31/0=REGIONS

define mask_diff
	$(PYTHON_EXE) scripts/mask_diff.py --base $(1) --revision $(2) --layer-map $(MASK_LAYER_MAP) \
	    $(MASK_EXTRA_LAYERS) --threads $(NUM_THREADS) --report $(3)
endef

$(IDENT_MASK_REPORT): $(SPARE)/6_final.gds $(IDENT)/6_final.gds scripts/mask_diff.py
	mkdir -p $(@D)
	$(call mask_diff,$(SPARE)/6_final.gds,$(IDENT)/6_final.gds,$@)

mask-diff: $(IDENT_MASK_REPORT)

# Project checks of the metal revision, with release 1.1's chain table and
# the identity RTL, and its own sign-off run
IDENT_CONFIG := signoff/$(DESIGN)_ident.toml
IDENT_HELD   := $(foreach file,6_final.def 6_final.v 6_final.odb 6_final.gds,-o $(IDENT)/$(file))
IDENT_CHECKS := clock-report-ident vt-mix-ident floorplan-check-ident scan-shift-ident four-state-ident \
                random-start-ident sram-latency-ident metal-diff mask-diff compare-figures-ident
IDENT_HANDOFF_SETTINGS = HANDOFF=$(IDENT_HANDOFF) HANDOFF_SOURCE=$(IDENT) HANDOFF_REFERENCE=$(SIGNOFF)/ident \
                         SRAM_LATENCY_FLOOR="$(SRAM_FLOOR)" HANDOFF_SETUP_MARGINS="$(IDENT_SETUP_MARGINS)"

# The worst ring input paths end through a revision bit gate whose tie input
# is 0, which holds off the arcs of its select input. The sign-off timer
# still takes the slew of those arcs at the gate's output, and the router's
# timer, which writes the models, does not, so the models read these paths
# up to 2.1 ps short (Run 024). Their setup tables carry 2.5 ps more.
IDENT_SETUP_MARGINS := --setup-margin ring_in=2.5 --setup-margin ring_in_valid=2.5 --setup-margin ring_node_id=2.5

clock-report-ident: private BUILD := $(IDENT)
clock-report-ident: $(IDENT)/6_final.def
	CLOCK_REPORT_MATCH="$(SPARE_CLOCK_MATCH)" $(call clock_report,$<)

vt-mix-ident: $(IDENT)/6_final.def
	python3 scripts/vt_mix.py $<

floorplan-check-ident: $(BUILD)/2_floorplan.def $(IDENT)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(IDENT)/6_final.def

scan-shift-ident: $(IDENT)/6_final.v $(STRICT)/5_2_strict.scan.rpt
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $^

four-state-ident: $(IDENT)/6_final.v $(IDENT_SRC)/patched
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(IDENT_SRC)/rtl $<

random-start-ident: $(IDENT_SRC)/patched
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(IDENT_SRC)/tb/runs.txt $(IDENT)/random_start $(IDENT_RTL) \
	    $(sort $(wildcard $(IDENT_SRC)/rtl/models/*.sv)) $(IDENT_SRC)/tb/cunene_fic_tb.sv

sram-latency-ident: $(IDENT)/6_final.def
	$(MAKE) --no-print-directory $(IDENT_HELD) sram-latency $(IDENT_HANDOFF_SETTINGS)

# The main domain's slacks and clock figures equal the spare base's to 2 ps
compare-figures-ident:
	python3 scripts/compare_figures.py $(SIGNOFF)/spare/report.json $(SIGNOFF)/ident/report.json

# The revision's spare report counts the spares that it uses, which its plan
# names, as spares still
IDENT_SPARE_REPORT := $(IDENT_HANDOFF)/spare/$(DESIGN)_spare_report.txt

$(IDENT_SPARE_REPORT): $(IDENT)/6_final.def scripts/spare_report.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --report $@

handoff-ident: $(IDENT)/6_final.gds
	$(call fresh_views,$(IDENT_HANDOFF),$(IDENT))
	$(MAKE) --no-print-directory $(IDENT_HELD) handoff $(IDENT_METAL_REPORT) $(IDENT_MASK_REPORT) $(IDENT_SPARE_REPORT) \
	    $(IDENT_HANDOFF_SETTINGS)

handoff-check-ident:
	$(MAKE) --no-print-directory $(IDENT_HELD) handoff-check-views $(IDENT_HANDOFF_SETTINGS)

# The ring inputs' worst paths in the model session and in OpenROAD
model-paths-ident:
	$(MAKE) --no-print-directory $(IDENT_HELD) model-paths $(IDENT_HANDOFF_SETTINGS) \
	    MODEL_PATH_PORTS="ring_in ring_in_valid ring_node_id" MODEL_PATH_CELLS="spare_g10_aoi22_1 spare_g08_inv1_0"

signoff-ident: $(IDENT)/6_final.gds
	signoff run $(IDENT_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/ident

# A later metal revision rehearsed with another revision byte, flipping one
# 0 bit and one 1 bit: its layout, the frozen and equivalence checks, and its
# masks against the spare base and against the first revision
REHEARSAL := build/ident_r12

rehearsal:
	$(MAKE) --no-print-directory ident
	$(MAKE) --no-print-directory ident IDENT_REVISION=12
	signoff run $(IDENT_CONFIG) -D ident=$(REHEARSAL) --only frozen,equiv -j $(NUM_THREADS) \
	    --out $(SIGNOFF)/rehearsal
	python3 scripts/checks_passed.py --pending signoff/pending $(SIGNOFF)/rehearsal frozen equiv
	$(call mask_diff,$(SPARE)/6_final.gds,$(REHEARSAL)/6_final.gds,$(REHEARSAL)/masks_spare.txt)
	$(call mask_diff,build/ident/6_final.gds,$(REHEARSAL)/6_final.gds,$(REHEARSAL)/masks_ident.txt)

ident-checks: $(IDENT)/6_final.gds
	@failed=""; \
	for check in $(IDENT_CHECKS); do \
	    $(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(SPARE_HELD) $(IDENT_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Metal revision checks failed:$$failed"; exit 1; fi; \
	echo "Metal revision checks passed"

metal-diff-bad: $(SPARE)/6_final.def $(IDENT)/6_final.def
	python3 tests/cases/metal_diff_bad.py --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# The mask comparison against an M1 rectangle added and an M5 shape moved
mask-diff-bad: $(SPARE)/6_final.gds $(IDENT)/6_final.gds
	$(PYTHON_EXE) tests/cases/mask_diff_bad.py --base $(SPARE)/6_final.gds --revision $(IDENT)/6_final.gds \
	    --layer-map $(MASK_LAYER_MAP) $(MASK_EXTRA_LAYERS) --threads $(NUM_THREADS)

# The delta's proof against bad deltas, at both revisions
ident-delta-bad: $(IDENT)/1_synth.v $(SPARE)/6_final.v
	$(MAKE) --no-print-directory ident-synth IDENT_REVISION=12
	python3 tests/cases/ident_delta_bad.py --reference-12 build/ident_r12/1_synth.v

ident-src:   $(IDENT_SRC)/patched
ident-synth: $(IDENT)/1_synth.v

# ------------------------------------------------------------------------------
# Compact derivative (release 1.4)
# ------------------------------------------------------------------------------

# Release 1.1's patched sources, implemented afresh at 889 ps on the compact
# outline of flow/compact.tcl in a build folder of its own: synthesis,
# floorplan, a trial placement for the spare plan, the spare groups as fixed
# cells, placement, scan, tree, routing, ECO and finish. Hold repair also
# reads the shift constraints after the tree, after global routing and in
# the ECO stage.
COMPACT          := build/$(DESIGN)_compact
COMPACT_STAMPS   := $(COMPACT)/stamps
COMPACT_OUTLINE  := flow/compact.tcl
COMPACT_SETTINGS  = FLOW_OUTLINE=$(notdir $(COMPACT_OUTLINE)) FLOW_SHIFT_SDC=$(abspath constraints/$(DESIGN).shift.sdc)
COMPACT_PLAN     := $(COMPACT)/spare.plan
# The spare base's 42 um grid gave 38 groups (1.54% of the logic cells) on
# release 1.1's 44,026 um2 die. The same logic on the compact die needs as
# many groups, which a 35 um grid gives; the reach and the mix are the base's.
COMPACT_SPARE_PITCH := 35
COMPACT_SPARE_SCRIPTS := flow/spare_fixed.tcl scripts/spare_plan.py scripts/spare_report.py
COMPACT_CTS      ?=
COMPACT_ROUTE    ?=
# Hold at the SRAM inputs at FF bounds the SRAM clock latency tolerated: at
# the constraints' 8 ps the tag banks tolerated 13 ps, under the floor of
# 14 ps, so the ECO repairs hold at the SRAM clock pins with 16 ps more.
COMPACT_ECO      ?= ECO_SRAM_HOLD_UNCERTAINTY=24
COMPACT_FINAL_FROM ?= 5_2_eco

$(COMPACT)/%: private BUILD := $(COMPACT)
$(COMPACT)/%: private LOGS  := $(COMPACT)/logs

$(COMPACT_STAMPS)/synth.sha: $(STRICT_SRC)/patched FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" \
	    $(STRICT_RTL) $(SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(COMPACT)/1_synth.v: private RTL_FILES = $(STRICT_RTL)
$(COMPACT)/1_synth.v: $(COMPACT_STAMPS)/synth.sha
	$(call synthesize,$(FUNC_SDC))

$(COMPACT_STAMPS)/floorplan.sha: $(COMPACT)/1_synth.v FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS)' $< $(FLOORPLAN_SCRIPTS) $(COMPACT_OUTLINE) tools/make.mk

$(COMPACT)/2_floorplan.odb $(COMPACT)/2_floorplan.def &: $(COMPACT_STAMPS)/floorplan.sha
	$(call route,flow/floorplan.tcl,2_floorplan,$(COMPACT_SETTINGS))

# The spare plan comes from a trial placement without spares, and the
# groups then stand as fixed cells before the real global placement.
$(COMPACT_STAMPS)/spare_trial.sha: $(COMPACT)/2_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS)' $< $(PLACE_SCRIPTS) $(COMPACT_OUTLINE) $(SDC_FILES) tools/make.mk

$(COMPACT)/3_spare_trial.def: $(COMPACT_STAMPS)/spare_trial.sha
	$(call route,flow/place.tcl,3_spare_trial,PLACE_STAGE=trial $(COMPACT_SETTINGS))

# The trial placement leaves cells inside the macro band, among them the
# tag table's write enable registers, so they count outside the macros.
$(COMPACT_STAMPS)/spare_plan.sha: $(COMPACT)/3_spare_trial.def FORCE
	@$(STAMP) $@ --text "PITCH=$(COMPACT_SPARE_PITCH) --outside-macros" $< scripts/spare_plan.py scripts/spare_report.py

$(COMPACT_PLAN): $(COMPACT_STAMPS)/spare_plan.sha
	python3 scripts/spare_plan.py --early --outside-macros --pitch $(COMPACT_SPARE_PITCH) --def $(COMPACT)/3_spare_trial.def --plan $@ \
	    $(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef))

$(COMPACT_STAMPS)/place_global.sha: $(COMPACT)/2_floorplan.odb $(COMPACT_PLAN) FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS)' $< $(COMPACT_PLAN) $(PLACE_SCRIPTS) \
	    $(COMPACT_OUTLINE) $(COMPACT_SPARE_SCRIPTS) $(SDC_FILES) tools/make.mk

$(COMPACT)/3_place_global.odb $(COMPACT)/3_place_global.def &: $(COMPACT_STAMPS)/place_global.sha
	$(call route,flow/place.tcl,3_place_global,PLACE_STAGE=global FLOW_SPARE_PLAN=$(abspath $(COMPACT_PLAN)) $(COMPACT_SETTINGS))

$(COMPACT_STAMPS)/place_detail.sha: $(COMPACT)/3_place_global.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS)' $< $(PLACE_SCRIPTS) $(COMPACT_OUTLINE) $(SDC_FILES) tools/make.mk

$(COMPACT)/3_place_detail.odb $(COMPACT)/3_place_detail.def $(COMPACT)/3_place_detail.v &: $(COMPACT_STAMPS)/place_detail.sha
	$(call route,flow/place.tcl,3_place_detail,PLACE_STAGE=detail $(COMPACT_SETTINGS))

$(COMPACT_STAMPS)/cts.sha: $(COMPACT)/3_place_detail.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS) $(COMPACT_CTS)' $< $(CTS_SCRIPTS) $(COMPACT_OUTLINE) $(SDC_FILES) tools/make.mk

$(COMPACT)/4_cts.odb $(COMPACT)/4_cts.def &: $(COMPACT_STAMPS)/cts.sha
	$(call route,flow/cts.tcl,4_cts,$(COMPACT_SETTINGS) $(COMPACT_CTS))

$(COMPACT_STAMPS)/route.sha: $(COMPACT)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS) $(COMPACT_ROUTE)' $< $(ROUTE_SCRIPTS) $(COMPACT_OUTLINE) $(SDC_FILES) tools/make.mk

$(COMPACT)/5_route.odb $(COMPACT)/5_route.def &: $(COMPACT_STAMPS)/route.sha
	$(call route,flow/route.tcl,5_route,$(COMPACT_SETTINGS) $(COMPACT_ROUTE))

$(COMPACT_STAMPS)/eco.sha: $(COMPACT)/5_route.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(COMPACT_SETTINGS) $(COMPACT_ECO)' $< $(ECO_SCRIPTS) $(COMPACT_OUTLINE) $(SDC_FILES) tools/make.mk

$(COMPACT)/5_2_eco.odb $(COMPACT)/5_2_eco.def &: $(COMPACT_STAMPS)/eco.sha
	$(call route,flow/eco.tcl,5_2_eco,$(COMPACT_SETTINGS) $(COMPACT_ECO))

$(COMPACT_STAMPS)/final.sha: $(COMPACT)/$(COMPACT_FINAL_FROM).odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "FINAL_FROM=$(COMPACT_FINAL_FROM)" $< $(FINAL_SCRIPTS) tools/make.mk

$(COMPACT)/6_final.odb $(COMPACT)/6_final.def $(COMPACT)/6_final.v $(COMPACT)/6_final.gds &: $(COMPACT_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=$(COMPACT_FINAL_FROM) $(FINAL_VARIABLES))

compact-synth:     $(COMPACT)/1_synth.v
compact-floorplan: $(COMPACT)/2_floorplan.def
compact-place:     $(COMPACT)/3_place_detail.def
compact-cts:       $(COMPACT)/4_cts.def
compact-route:     $(COMPACT)/5_route.def
compact-eco:       $(COMPACT)/5_2_eco.def
compact:           $(COMPACT)/6_final.gds

# The global route alone, to judge congestion and timing before detailed routing
compact-global-route: private BUILD := $(COMPACT)
compact-global-route: private LOGS  := $(COMPACT)/logs
compact-global-route: $(COMPACT)/4_cts.odb
	$(call route,flow/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1 $(COMPACT_SETTINGS) $(COMPACT_ROUTE))

# The macro band alone in detailed routing, after the global route and its
# repair, with its router markers and global route edges counted by pin
# channel: a floorplan is judged by it before the whole block is routed.
compact-band-route: private BUILD := $(COMPACT)
compact-band-route: private LOGS  := $(COMPACT)/logs
compact-band-route: compact-global-route
	$(call route,flow/band_route.tcl,5_band_route,$(COMPACT_SETTINGS))
	python3 scripts/channel_report.py --def $(COMPACT)/5_1_grt.def --congestion $(COMPACT)/5_1_grt_congestion.rpt \
	    --drc $(COMPACT)/5_band_route_drc.rpt --report $(COMPACT)/channels_band.txt

# Each pin channel after the route stage: its cells and density, the macro
# pins that face it, the global route's edges over capacity after repair and
# the router's markers. It reads the database that the route stage writes
# before its detailed route, so it also reports a route that failed.
compact-channels:
	python3 scripts/channel_report.py --def $(COMPACT)/5_1_grt.def --congestion $(COMPACT)/5_1_grt_congestion.rpt \
	    --drc $(COMPACT)/5_route_drc.rpt --report $(COMPACT)/channels.txt

# The congestion picture of a floorplan: OpenROAD's estimate of routing
# congestion (RUDY) over the clock-tree DEF, as a heat map
picture-compact-congestion: private LOGS := $(COMPACT)/logs
picture-compact-congestion: $(COMPACT)/4_cts.def
	PICTURE_CONGESTION=1 $(call draw_picture,$<,$(COMPACT)/congestion.png,717)

# Project checks of the derivative's layout, with its own floorplan outline,
# chain table and spare report, release 1.1's patched RTL, and its own
# sign-off run
COMPACT_CONFIG  := signoff/$(DESIGN)_compact.toml
COMPACT_HANDOFF := build/handoff_compact
COMPACT_CHECKS  := clock-report-compact vt-mix-compact floorplan-check-compact scan-shift-compact four-state-compact \
                   random-start-compact sram-latency-compact spare-report-compact
COMPACT_HELD    := $(foreach file,2_floorplan.def 3_place_global.scan.rpt 3_place_detail.def 6_final.def 6_final.v 6_final.odb 6_final.gds,-o $(COMPACT)/$(file))
COMPACT_SPARE_REPORT := $(COMPACT_HANDOFF)/spare/$(DESIGN)_spare_report.txt

COMPACT_HANDOFF_SETTINGS = HANDOFF=$(COMPACT_HANDOFF) HANDOFF_SOURCE=$(COMPACT) HANDOFF_REFERENCE=$(SIGNOFF)/compact \
                           SRAM_LATENCY_FLOOR="$(SRAM_FLOOR)"

clock-report-compact: private BUILD := $(COMPACT)
clock-report-compact: $(COMPACT)/6_final.def
	$(call clock_report,$<)

vt-mix-compact: $(COMPACT)/6_final.def
	python3 scripts/vt_mix.py $<

# The floorplan check holds the compact outline, and the channel straps
floorplan-check-compact: $(COMPACT)/2_floorplan.def $(COMPACT)/3_place_detail.def
	python3 scripts/check_floorplan.py --outline compact --floorplan $(COMPACT)/2_floorplan.def --placed $(COMPACT)/3_place_detail.def

# The floorplan check against a moved pin, a grown outline and the straps of
# release 1.1's pitch on the compact core
floorplan-bad-compact: $(COMPACT)/2_floorplan.def $(COMPACT)/3_place_detail.def
	python3 tests/cases/floorplan_bad.py --outline compact --floorplan $(COMPACT)/2_floorplan.def \
	    --placed $(COMPACT)/3_place_detail.def --out $(COMPACT)/tests

scan-shift-compact: $(COMPACT)/6_final.v
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $< $(COMPACT)/3_place_global.scan.rpt

four-state-compact: $(COMPACT)/6_final.v $(STRICT_SRC)/patched
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(STRICT_SRC)/rtl $<

random-start-compact: $(STRICT_SRC)/patched
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(STRICT_SRC)/tb/runs.txt $(COMPACT)/random_start $(STRICT_RTL) \
	    $(sort $(wildcard $(STRICT_SRC)/rtl/models/*.sv)) $(STRICT_SRC)/tb/cunene_fic_tb.sv

sram-latency-compact: $(COMPACT)/6_final.def
	$(MAKE) --no-print-directory $(COMPACT_HELD) sram-latency $(COMPACT_HANDOFF_SETTINGS)

# The spare report of the derivative is a hand-off view
$(COMPACT_SPARE_REPORT): $(COMPACT)/6_final.def scripts/spare_report.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --report $@

spare-report-compact: $(COMPACT_SPARE_REPORT)

signoff-compact: $(COMPACT)/6_final.gds
	signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/compact

early-compact: $(COMPACT)/3_place_detail.def
	signoff run $(COMPACT_CONFIG) --early $< --out $(SIGNOFF)/early_compact

handoff-compact: $(COMPACT)/6_final.gds
	$(call fresh_views,$(COMPACT_HANDOFF),$(COMPACT))
	$(MAKE) --no-print-directory $(COMPACT_HELD) handoff $(COMPACT_SPARE_REPORT) $(COMPACT_HANDOFF_SETTINGS)

handoff-check-compact:
	$(MAKE) --no-print-directory $(COMPACT_HELD) handoff-check-views $(COMPACT_HANDOFF_SETTINGS)

# The derivative at the scale of release 1.1's picture (800 px for 264.7 um)
picture-compact: private LOGS := $(COMPACT)/logs
picture-compact: $(COMPACT)/6_final.def
	$(call draw_picture,$<,doc/layout_compact.png,717)

compact-checks: $(COMPACT)/6_final.gds
	@failed=""; \
	for check in $(COMPACT_CHECKS); do \
	    $(MAKE) --no-print-directory $(STRICT_HELD) $(COMPACT_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Compact derivative checks failed:$$failed"; exit 1; fi; \
	echo "Compact derivative checks passed"

# ------------------------------------------------------------------------------
# Wide-word derivative (release 1.5)
# ------------------------------------------------------------------------------

# Release 1.1's patched sources with the tag table, the branch checker and the
# memory wrapper of rtl/wide in place of the 256 x 128 and 256 x 64 ones, and
# six 256 x 256 macros, implemented afresh at 889 ps on release 1.1's outline
# in a build folder of its own.
WIDE            := build/$(DESIGN)_wide
WIDE_STAMPS     := $(WIDE)/stamps
WIDE_SRC        := build/wide/src
WIDE_OWN_RTL    := $(sort $(wildcard rtl/wide/*.sv))
WIDE_OWN_MODELS := $(sort $(wildcard rtl/wide/models/*.sv))
WIDE_REPLACED   := fic_tag_table.sv fic_branch_checker.sv fic_sram_256x128.sv fic_sram_256x64.sv \
                   models/fakeram_256x128.sv models/fakeram_256x64.sv
WIDE_RTL         = $(sort $(shell ls $(WIDE_SRC)/rtl/*.sv))
WIDE_MODELS      = $(sort $(shell ls $(WIDE_SRC)/rtl/models/*.sv))
WIDE_TB         := $(STRICT_SRC)/tb/cunene_fic_tb.sv
WIDE_RUNS       := $(STRICT_SRC)/tb/runs.txt
WIDE_MACROS     := fakeram7_256x256
WIDE_MACRO_LIBS := $(foreach macro,$(WIDE_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
WIDE_FUNC_SDC   := constraints/$(DESIGN)_wide.func.sdc
WIDE_SHIFT_SDC  := constraints/$(DESIGN)_wide.shift.sdc
WIDE_SDC_FILES  := $(SDC_FILES) $(WIDE_FUNC_SDC) $(WIDE_SHIFT_SDC)

$(WIDE)/%: private BUILD := $(WIDE)
$(WIDE)/%: private LOGS  := $(WIDE)/logs

# The patched copy's marker holds only the patch's digest, so the sources
# behind it are hashed here, or an RTL change would leave the copy stale.
$(WIDE_STAMPS)/src.sha: $(STRICT_SRC)/patched FORCE
	@$(STAMP) $@ $(STRICT_PATCH) $(STRICT_SOURCES) $(WIDE_OWN_RTL) $(WIDE_OWN_MODELS)

$(WIDE_SRC)/assembled: $(WIDE_STAMPS)/src.sha
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)/rtl/models
	cp $(STRICT_SRC)/rtl/*.sv $(WIDE_SRC)/rtl/
	cp $(STRICT_SRC)/rtl/models/*.sv $(WIDE_SRC)/rtl/models/
	rm $(addprefix $(WIDE_SRC)/rtl/,$(WIDE_REPLACED))
	cp $(WIDE_OWN_RTL) $(WIDE_SRC)/rtl/
	cp $(WIDE_OWN_MODELS) $(WIDE_SRC)/rtl/models/
	cat $< > $@

wide-src: $(WIDE_SRC)/assembled

# The locked bench of release 1.1 on the derivative's RTL, in the simulator
# and in Verilator, with the assertions of the RTL
wide-sim: $(WIDE_SRC)/assembled
	scripts/bench_runs.sh $(WIDE_RUNS) $(WIDE)/sim/simulator_runs \
	    $(BENCH_SIMULATOR) $(WIDE_RTL) $(WIDE_MODELS) $(WIDE_TB)

wide-sim-verilator: $(WIDE_SRC)/assembled
	rm -rf $(WIDE)/sim/verilator
	mkdir -p $(WIDE)/sim
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $(WIDE)/sim/verilator -o bench \
	    --output-split-cfuncs 1000 --output-groups $(NUM_THREADS) -j $(NUM_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(WIDE_RTL) $(WIDE_MODELS) $(WIDE_TB) > $(WIDE)/sim/verilator.log 2>&1 \
	    || { tail -20 $(WIDE)/sim/verilator.log; exit 1; }
	scripts/bench_runs.sh $(WIDE_RUNS) $(WIDE)/sim/verilator_runs $(WIDE)/sim/verilator/bench

# Unit runs of the wide tag table and branch checker, with their bad cases,
# in the simulator and in Verilator
wide-unit: $(WIDE_SRC)/assembled
	SIMULATOR="$(WIDE_UNIT_SIMULATOR)" NUM_THREADS=$(NUM_THREADS) tests/wide/run_wide_tables.sh

$(WIDE_STAMPS)/synth.sha: $(WIDE_SRC)/assembled FORCE
	@$(STAMP) $@ --text "LANES=$(LANES)" --text "$(SYNTHESIS_VERSION)" --text "MACROS=$(WIDE_MACROS)" \
	    $(WIDE_RTL) $(WIDE_MODELS) $(WIDE_SDC_FILES) $(SYNTHESIS_SCRIPT) tools/make.mk

$(WIDE)/1_synth.v: private RTL_FILES = $(WIDE_RTL)
$(WIDE)/1_synth.v: private SYNTHESIS_MACRO_LIBS = $(WIDE_MACRO_LIBS)
$(WIDE)/1_synth.v: $(WIDE_STAMPS)/synth.sha
	$(call synthesize,$(WIDE_FUNC_SDC))

wide-synth: $(WIDE)/1_synth.v

# The derivative's flow keeps release 1.1's outline, pin table and grid, with
# the band script of flow/macros_wide.tcl named by flow/wide.tcl: synthesis,
# floorplan, a trial placement for the spare plan, the spare groups as fixed
# cells, placement, scan, tree, routing, ECO and finish. Hold
# repair also reads the shift constraints after the tree, after global
# routing and in the ECO stage.
WIDE_OUTLINE  := flow/wide.tcl
WIDE_BAND     := flow/macros_wide.tcl
WIDE_SETTINGS  = FLOW_OUTLINE=$(notdir $(WIDE_OUTLINE)) FLOW_MACROS="$(WIDE_MACROS)" \
                 FLOW_SDC=$(abspath $(WIDE_FUNC_SDC)) FLOW_SHIFT_SDC=$(abspath $(WIDE_SHIFT_SDC))
WIDE_PLAN     := $(WIDE)/spare.plan
# The trial placement leaves cells inside the macros that stand back to
# back, which the plan counts outside them. The spare base's 42 um grid then
# gives 27 groups (513 spares, 1.18% of the trial's logic cells), and the
# compact derivative's 35 um gives 35, whose 665 spares were 1.38% of the
# 48,227 logic cells at sign-off. A 32 um grid gives 37 groups.
WIDE_SPARE_PITCH   := 32
WIDE_SPARE_SCRIPTS := flow/spare_fixed.tcl scripts/spare_plan.py scripts/spare_report.py
WIDE_CTS      ?=
WIDE_ROUTE    ?=
# Hold at the SRAM inputs at FF bounds the SRAM clock latency tolerated, so
# the ECO repairs hold at the SRAM clock pins with 16 ps more, as the compact
# derivative's did.
WIDE_ECO      ?= ECO_SRAM_HOLD_UNCERTAINTY=24
WIDE_FINAL_FROM ?= 5_2_eco

$(WIDE_STAMPS)/floorplan.sha: $(WIDE)/1_synth.v FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS)' $< $(FLOORPLAN_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) tools/make.mk

$(WIDE)/2_floorplan.odb $(WIDE)/2_floorplan.def &: $(WIDE_STAMPS)/floorplan.sha
	$(call route,flow/floorplan.tcl,2_floorplan,$(WIDE_SETTINGS))

# The spare plan comes from a trial placement without spares, and the
# groups then stand as fixed cells before the real global placement.
$(WIDE_STAMPS)/spare_trial.sha: $(WIDE)/2_floorplan.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS)' $< $(PLACE_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/3_spare_trial.def: $(WIDE_STAMPS)/spare_trial.sha
	$(call route,flow/place.tcl,3_spare_trial,PLACE_STAGE=trial $(WIDE_SETTINGS))

$(WIDE_STAMPS)/spare_plan.sha: $(WIDE)/3_spare_trial.def FORCE
	@$(STAMP) $@ --text "PITCH=$(WIDE_SPARE_PITCH)" $< scripts/spare_plan.py scripts/spare_report.py

$(WIDE_PLAN): $(WIDE_STAMPS)/spare_plan.sha
	python3 scripts/spare_plan.py --early --outside-macros --pitch $(WIDE_SPARE_PITCH) --def $(WIDE)/3_spare_trial.def --plan $@ \
	    $(foreach lef,asap7sc7p5t_28_L_1x_220121a.lef $(WIDE_MACROS:=.lef),--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef))

$(WIDE_STAMPS)/place_global.sha: $(WIDE)/2_floorplan.odb $(WIDE_PLAN) FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS)' $< $(WIDE_PLAN) $(PLACE_SCRIPTS) \
	    $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SPARE_SCRIPTS) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/3_place_global.odb $(WIDE)/3_place_global.def &: $(WIDE_STAMPS)/place_global.sha
	$(call route,flow/place.tcl,3_place_global,PLACE_STAGE=global FLOW_SPARE_PLAN=$(abspath $(WIDE_PLAN)) $(WIDE_SETTINGS))

$(WIDE_STAMPS)/place_detail.sha: $(WIDE)/3_place_global.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS)' $< $(PLACE_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/3_place_detail.odb $(WIDE)/3_place_detail.def $(WIDE)/3_place_detail.v &: $(WIDE_STAMPS)/place_detail.sha
	$(call route,flow/place.tcl,3_place_detail,PLACE_STAGE=detail $(WIDE_SETTINGS))

$(WIDE_STAMPS)/cts.sha: $(WIDE)/3_place_detail.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS) $(WIDE_CTS)' $< $(CTS_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/4_cts.odb $(WIDE)/4_cts.def &: $(WIDE_STAMPS)/cts.sha
	$(call route,flow/cts.tcl,4_cts,$(WIDE_SETTINGS) $(WIDE_CTS))

$(WIDE_STAMPS)/route.sha: $(WIDE)/4_cts.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS) $(WIDE_ROUTE)' $< $(ROUTE_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/5_route.odb $(WIDE)/5_route.def &: $(WIDE_STAMPS)/route.sha
	$(call route,flow/route.tcl,5_route,$(WIDE_SETTINGS) $(WIDE_ROUTE))

$(WIDE_STAMPS)/eco.sha: $(WIDE)/5_route.odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text '$(WIDE_SETTINGS) $(WIDE_ECO)' $< $(ECO_SCRIPTS) $(WIDE_OUTLINE) $(WIDE_BAND) $(WIDE_SDC_FILES) tools/make.mk

$(WIDE)/5_2_eco.odb $(WIDE)/5_2_eco.def &: $(WIDE_STAMPS)/eco.sha
	$(call route,flow/eco.tcl,5_2_eco,$(WIDE_SETTINGS) $(WIDE_ECO))

$(WIDE_STAMPS)/final.sha: $(WIDE)/$(WIDE_FINAL_FROM).odb FORCE
	@$(STAMP) $@ --text "$(ROUTER_VERSION)" --text "FINAL_FROM=$(WIDE_FINAL_FROM)" $< $(FINAL_SCRIPTS) tools/make.mk

$(WIDE)/6_final.odb $(WIDE)/6_final.def $(WIDE)/6_final.v $(WIDE)/6_final.gds &: $(WIDE_STAMPS)/final.sha
	$(call route,flow/finish.tcl,6_final,FINISH_FROM=$(WIDE_FINAL_FROM) $(FINAL_VARIABLES))

wide-synth:     $(WIDE)/1_synth.v
wide-floorplan: $(WIDE)/2_floorplan.def
wide-place:     $(WIDE)/3_place_detail.def
wide-cts:       $(WIDE)/4_cts.def
wide-route:     $(WIDE)/5_route.def
wide-eco:       $(WIDE)/5_2_eco.def
wide:           $(WIDE)/6_final.gds

# The global route alone, to judge congestion and timing before detailed routing
wide-global-route: private BUILD := $(WIDE)
wide-global-route: private LOGS  := $(WIDE)/logs
wide-global-route: $(WIDE)/4_cts.odb
	$(call route,flow/route.tcl,5_1_grt,GLOBAL_ROUTE_ONLY=1 $(WIDE_SETTINGS) $(WIDE_ROUTE))

# The macro band alone in detailed routing, after the global route and its
# repair, with its router markers and global route edges counted by pin
# channel: a floorplan is judged by it before the whole block is routed.
WIDE_CHANNEL_OPTIONS := --macros 6 --max-channel 25
wide-band-route: private BUILD := $(WIDE)
wide-band-route: private LOGS  := $(WIDE)/logs
wide-band-route: wide-global-route
	$(call route,flow/band_route.tcl,5_band_route,$(WIDE_SETTINGS))
	python3 scripts/channel_report.py --def $(WIDE)/5_1_grt.def --congestion $(WIDE)/5_1_grt_congestion.rpt \
	    --drc $(WIDE)/5_band_route_drc.rpt --report $(WIDE)/channels_band.txt $(WIDE_CHANNEL_OPTIONS)

# Each pin channel after the route stage: its cells and density, the macro
# pins that face it, the global route's edges over capacity after repair and
# the router's markers. It reads the database that the route stage writes
# before its detailed route, so it also reports a route that failed.
wide-channels:
	python3 scripts/channel_report.py --def $(WIDE)/5_1_grt.def --congestion $(WIDE)/5_1_grt_congestion.rpt \
	    --drc $(WIDE)/5_route_drc.rpt --report $(WIDE)/channels.txt $(WIDE_CHANNEL_OPTIONS)

# The congestion picture of a floorplan: OpenROAD's estimate of routing
# congestion (RUDY) over the clock-tree DEF, as a heat map
picture-wide-congestion: private LOGS := $(WIDE)/logs
picture-wide-congestion: $(WIDE)/4_cts.def
	PICTURE_CONGESTION=1 $(call draw_picture,$<,$(WIDE)/congestion.png,800)

# Project checks of the derivative's layout, with release 1.1's outline and
# the derivative's band, its own chain table, spare report and RTL, and its
# own sign-off run
WIDE_CONFIG  := signoff/$(DESIGN)_wide.toml
WIDE_HANDOFF := build/handoff_wide

# The floorplan check holds release 1.1's outline with the derivative's band
floorplan-check-wide: $(WIDE)/2_floorplan.def $(WIDE)/3_place_detail.def
	python3 scripts/check_floorplan.py --outline wide --floorplan $(WIDE)/2_floorplan.def --placed $(WIDE)/3_place_detail.def

# The floorplan check against a moved pin, a grown outline and a strap moved
# onto the end of a macro's supply bars
floorplan-bad-wide: $(WIDE)/2_floorplan.def $(WIDE)/3_place_detail.def
	python3 tests/cases/floorplan_bad.py --outline wide --floorplan $(WIDE)/2_floorplan.def \
	    --placed $(WIDE)/3_place_detail.def --out $(WIDE)/tests

early-wide: $(WIDE)/3_place_detail.def
	signoff run $(WIDE_CONFIG) --early $< --out $(SIGNOFF)/early_wide

# One master serves both tables, so the clock report, the clock groups and
# the latency search take the tag and bitmap macros by instance, each with
# its own floor.
WIDE_SRAM_GROUPS := u_tag_table.* {tag macros} u_branch.* {bitmap macros}
WIDE_SRAM_FLOOR  := u_tag_table.* 14 u_branch.* 10
WIDE_CHECKS      := clock-report-wide vt-mix-wide floorplan-check-wide scan-shift-wide four-state-wide \
                    random-start-wide sram-latency-wide spare-report-wide
WIDE_HELD        := $(foreach file,2_floorplan.def 3_place_global.scan.rpt 3_place_detail.def 6_final.def 6_final.v 6_final.odb 6_final.gds,-o $(WIDE)/$(file))
WIDE_SPARE_REPORT := $(WIDE_HANDOFF)/spare/$(DESIGN)_spare_report.txt
WIDE_HANDOFF_SETTINGS = HANDOFF=$(WIDE_HANDOFF) HANDOFF_SOURCE=$(WIDE) HANDOFF_REFERENCE=$(SIGNOFF)/wide \
                        HANDOFF_SDC_NAME=$(DESIGN)_wide HANDOFF_SDC_FILES="$(WIDE_SDC_FILES)" \
                        HANDOFF_FUNC_SDC=$(WIDE_FUNC_SDC) FLOW_MACROS="$(WIDE_MACROS)" \
                        SRAM_GROUPS='$(WIDE_SRAM_GROUPS)' SRAM_LATENCY_FLOOR='$(WIDE_SRAM_FLOOR)'

clock-report-wide: private BUILD := $(WIDE)
clock-report-wide: $(WIDE)/6_final.def
	CLOCK_REPORT_SDC=$(WIDE_FUNC_SDC) SRAM_GROUPS='$(WIDE_SRAM_GROUPS)' $(call clock_report,$<)

vt-mix-wide: $(WIDE)/6_final.def
	python3 scripts/vt_mix.py $<

scan-shift-wide: $(WIDE)/6_final.v $(WIDE_SRC)/assembled
	SIMULATOR="$(GATE_SIMULATOR)" SCAN_SHIFT_MODELS=$(WIDE_SRC)/rtl/models \
	    scripts/scan_shift.sh $< $(WIDE)/3_place_global.scan.rpt

four-state-wide: $(WIDE)/6_final.v $(WIDE_SRC)/assembled
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh --rtl $(WIDE_SRC)/rtl $<

random-start-wide: $(WIDE_SRC)/assembled
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(WIDE_RUNS) $(WIDE)/random_start $(WIDE_RTL) $(WIDE_MODELS) $(WIDE_TB)

sram-latency-wide: $(WIDE)/6_final.def
	$(MAKE) --no-print-directory $(WIDE_HELD) sram-latency $(WIDE_HANDOFF_SETTINGS)

# The spare report of the derivative is a hand-off view
$(WIDE_SPARE_REPORT): $(WIDE)/6_final.def scripts/spare_report.py
	mkdir -p $(@D)
	python3 scripts/spare_report.py $< --report $@

spare-report-wide: $(WIDE_SPARE_REPORT)

signoff-wide: $(WIDE)/6_final.gds
	signoff run $(WIDE_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF)/wide

handoff-wide: $(WIDE)/6_final.gds
	$(call fresh_views,$(WIDE_HANDOFF),$(WIDE))
	$(MAKE) --no-print-directory $(WIDE_HELD) handoff $(WIDE_SPARE_REPORT) $(WIDE_HANDOFF_SETTINGS)

# The views against the derivative's own sign-off, and its abstract's pin
# blocks against release 1.1's, whose place in the chip floorplan it takes
handoff-check-wide:
	@failed=""; \
	$(MAKE) --no-print-directory $(WIDE_HELD) handoff-check-views $(WIDE_HANDOFF_SETTINGS) || failed="$$failed views"; \
	python3 scripts/compare_lef_pins.py --reference views/$(DESIGN).lef --lef $(WIDE_HANDOFF)/lef/$(DESIGN).lef \
	    || failed="$$failed lef-pins"; \
	if [ -n "$$failed" ]; then echo "Hand-off checks of the wide-word derivative failed:$$failed"; exit 1; fi; \
	echo "Hand-off checks of the wide-word derivative passed"

# The pin comparison against a moved pin and a swapped pin order
lef-pins-bad:
	python3 tests/cases/lef_pins_bad.py --reference views/$(DESIGN).lef --out build/lef_pins_bad

# The derivative at the scale of release 1.1's picture
picture-wide: private LOGS := $(WIDE)/logs
picture-wide: $(WIDE)/6_final.def
	$(call draw_picture,$<,doc/layout_wide.png,800)

wide-checks: $(WIDE)/6_final.gds
	@failed=""; \
	for check in $(WIDE_CHECKS); do \
	    $(MAKE) --no-print-directory $(STRICT_HELD) $(WIDE_HELD) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Wide-word derivative checks failed:$$failed"; exit 1; fi; \
	echo "Wide-word derivative checks passed"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist holds scan flops and chains, so it is proved in
# functional mode against the RTL.
equivalence: $(BUILD)/3_place_detail.v $(BUILD)/1_synth.v
	$(call prove_equivalence,$(BUILD)/3_place_detail.v,$(BUILD)/1_synth_stages)

# ------------------------------------------------------------------------------
# Project checks of the layout
# ------------------------------------------------------------------------------

clock-report: $(BUILD)/6_final.def
	$(call clock_report,$<)

vt-mix: $(BUILD)/6_final.def
	python3 scripts/vt_mix.py $<

floorplan-check: $(BUILD)/2_floorplan.def $(BUILD)/3_place_detail.def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place_detail.def

# A missing script is a failed check, not a skipped one.
scan-shift: $(BUILD)/6_final.v
	@test -x scripts/scan_shift.sh || { echo "scan shift: scripts/scan_shift.sh is missing"; exit 1; }
	SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $< $(BUILD)/3_place_global.scan.rpt

four-state: $(BUILD)/6_final.v
	@test -x scripts/four_state.sh || { echo "four-state check: scripts/four_state.sh is missing"; exit 1; }
	SIMULATOR="$(GATE_SIMULATOR)" scripts/four_state.sh $<

picture: $(BUILD)/6_final.def
	$(call draw_picture,$<,doc/layout.png,800)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every run empties its own folder, so each kind of run has one.
early: $(BUILD)/3_place_detail.def
	signoff run $(CONFIG) --early $< --out $(SIGNOFF)/early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF)/bench

# The whole sign-off starts from an empty build folder and builds the
# hand-off views too, which it compares with the committed ones. Every check
# runs even after one has failed, and the target fails if any of them did.
# The layout is held with -o, so that a source edited during the run cannot
# rebuild it under the project checks.
SIGNOFF_CHECKS := clock-report vt-mix floorplan-check scan-shift four-state
HELD_LAYOUT    := $(foreach file,2_floorplan.def 3_place_detail.def 6_final.def 6_final.v,-o $(BUILD)/$(file))

# Release 1.0 is rebuilt and signed off, and release 1.1 is made from it by
# the ECO and signed off with its own configuration. Release 1.3's spare
# base and metal revision are ECOs on release 1.1's layout. The 1.333 GHz
# grade of release 1.2, the compact derivative of release 1.4 and the
# wide-word derivative of release 1.5 are built afresh from release 1.1's
# sources. Each has its own configuration and views. The sign-off command
# exits 0 on OPEN, so the target reads each verdict and fails unless all
# seven are SIGNOFF PASS.
STRICT_HELD := $(foreach file,6_final.def 6_final.v 6_final.odb 6_final.gds 5_2_strict.scan.rpt,-o $(STRICT)/$(file))

# The seven sign-off runs go two at a time, each with NUM_THREADS, and every
# run is made even when another fails.
SIGNOFF_JOBS    ?= 2
SIGNOFF_CONFIGS := full:$(CONFIG) strict:$(STRICT_CONFIG) grade:$(GRADE_CONFIG) spare:$(SPARE_CONFIG) \
                   ident:$(IDENT_CONFIG) compact:$(COMPACT_CONFIG) wide:$(WIDE_CONFIG)
SIGNOFF_RUNS    := $(foreach pair,$(SIGNOFF_CONFIGS),signoff-run-$(word 1,$(subst :, ,$(pair))))

signoff-run-%:
	@mkdir -p $(SIGNOFF)
	signoff run $(word 2,$(subst :, ,$(filter $*:%,$(SIGNOFF_CONFIGS)))) -j $(NUM_THREADS) --out $(SIGNOFF)/$* \
	    > $(SIGNOFF)/$*.log 2>&1; status=$$?; tail -1 $(SIGNOFF)/$*.log; exit $$status

# The layouts are built in two chains at once, each with NUM_THREADS and each
# step after the last: release 1.0 and the ECOs that follow from it, and the
# layouts built afresh from release 1.1's sources. The inputs that both read
# are made before them, and each chain's sub-makes run one job at a time.
SIGNOFF_SHARED  = $(STRICT_SRC)/patched $(WIDE_SRC)/assembled $(TIMER_LIBS)

signoff-chain-releases:
	@mkdir -p $(SIGNOFF)
	{ $(MAKE) -j1 gds && \
	  $(MAKE) -j1 handoff && \
	  $(MAKE) -j1 eco-strict && \
	  $(MAKE) -j1 handoff HANDOFF=$(STRICT_HANDOFF) HANDOFF_SOURCE=$(STRICT) && \
	  $(MAKE) -j1 spare && \
	  $(MAKE) -j1 handoff-spare && \
	  $(MAKE) -j1 ident && \
	  $(MAKE) -j1 handoff-ident; } > $(SIGNOFF)/chain_releases.log 2>&1 \
	    || { tail -30 $(SIGNOFF)/chain_releases.log; exit 1; }
	@echo "Layouts of releases 1.0, 1.1 and 1.3 built, with their views"

signoff-chain-derivatives:
	@mkdir -p $(SIGNOFF)
	{ $(MAKE) -j1 grade && \
	  $(MAKE) -j1 handoff-grade && \
	  $(MAKE) -j1 compact && \
	  $(MAKE) -j1 handoff-compact && \
	  $(MAKE) -j1 wide && \
	  $(MAKE) -j1 handoff-wide; } > $(SIGNOFF)/chain_derivatives.log 2>&1 \
	    || { tail -30 $(SIGNOFF)/chain_derivatives.log; exit 1; }
	@echo "Layouts of the grade and the two derivatives built, with their views"

signoff:
	$(MAKE) clean
	$(MAKE) -j1 $(SIGNOFF_SHARED)
	$(MAKE) -j 2 signoff-chain-releases signoff-chain-derivatives
	@failed=""; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_RUNS) || failed="$$failed signoff-runs"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed project-checks"; \
	python3 scripts/signoff_verdicts.py $(foreach pair,$(SIGNOFF_CONFIGS),$(SIGNOFF)/$(word 1,$(subst :, ,$(pair)))) \
	    || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "Sign-off failed:$$failed"; exit 1; fi; \
	echo "Sign-off and project checks passed, and all seven configurations are signed off"

# The project's checks of all seven built layouts, each layout held, after
# their sign-off runs, whose folders some checks read
signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $(HELD_LAYOUT) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) eco-strict-checks || failed="$$failed eco-strict-checks"; \
	$(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(GRADE_HELD) grade-checks || failed="$$failed grade-checks"; \
	$(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(SPARE_HELD) spare-checks || failed="$$failed spare-checks"; \
	$(MAKE) --no-print-directory $(HELD_LAYOUT) $(STRICT_HELD) $(SPARE_HELD) $(IDENT_HELD) ident-checks \
	    || failed="$$failed ident-checks"; \
	$(MAKE) --no-print-directory $(STRICT_HELD) $(COMPACT_HELD) compact-checks || failed="$$failed compact-checks"; \
	$(MAKE) --no-print-directory $(STRICT_HELD) $(WIDE_HELD) wide-checks || failed="$$failed wide-checks"; \
	if [ -n "$$failed" ]; then echo "Project checks failed:$$failed"; exit 1; fi; \
	echo "Project checks passed on all seven layouts"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are written from the finished layout in HANDOFF_SOURCE.
HANDOFF         ?= build/handoff
HANDOFF_SOURCE  ?= $(BUILD)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SDC_NAME  ?= $(DESIGN)
HANDOFF_SDC_FILES ?= $(SDC_FILES)
HANDOFF_FUNC_SDC  ?= $(FUNC_SDC)
HANDOFF_SCRIPTS    = flow/handoff.tcl $(HANDOFF_SDC_FILES)
TIMER_LIB_DIR   := build/timer_lib
TIMER_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),$(TIMER_LIB_DIR)/$(corner).done)

# Router timer settings of the model sessions
ROUTER_TIMER_SETTINGS := tools/timer.tcl

HANDOFF_GDS     := $(HANDOFF)/gds/$(DESIGN).gds
HANDOFF_LEF     := $(HANDOFF)/lef/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF)/netlist/$(DESIGN).v
HANDOFF_SPEF    := $(HANDOFF)/spef/$(DESIGN).spef
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS   := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
FLOW_MACROS     ?=
SRAM_GROUPS     ?=
HANDOFF_SETTINGS = FLOW_BUILD=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF) HANDOFF_TIMER_LIBS=$(abspath $(TIMER_LIB_DIR)) \
                   HANDOFF_SDC_NAME=$(HANDOFF_SDC_NAME) FLOW_MACROS="$(FLOW_MACROS)"

# Reports that go out with the views, as make targets of their own
HANDOFF_REPORTS  = $(CLOCK_GROUPS_REPORT) $(SRAM_LATENCY_REPORT)

# Each set of views keeps the logs of its sessions beside it.
$(HANDOFF)/%: private LOGS := $(HANDOFF)/logs

# A configuration's views are made in a sub-make that holds its layout, and
# such a make remakes nothing on account of a changed layout. The views'
# folder is therefore emptied when the layout's content differs from the
# one its views were made from: $(call fresh_views,HANDOFF,LAYOUT_FOLDER)
define fresh_views
	@sum=$$(cat $(2)/6_final.def $(2)/6_final.v $(2)/6_final.gds | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(2)/stamps/views.sha 2>/dev/null)" != "$$sum" ]; then \
	    rm -rf $(1); mkdir -p $(2)/stamps; echo $$sum > $(2)/stamps/views.sha; \
	    echo "Views of $(2) are made afresh in $(1)"; fi
endef

# OpenROAD session of the hand-off: $(call handoff_session,LOG,VARIABLES)
define handoff_session
	mkdir -p $(LOGS)
	$(HANDOFF_SETTINGS) FLOW_THREADS=$(NUM_THREADS) $(2) \
	openroad -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(LOGS)/$(1).log flow/handoff.tcl > /dev/null 2>&1 \
	    || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# The kit's register view of each corner as the sign-off timer reads it
$(TIMER_LIB_DIR)/%.done: scripts/timer_liberty.py
	python3 scripts/timer_liberty.py $* $(TIMER_LIB_DIR)
	touch $@

$(HANDOFF_GDS): $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST): $(HANDOFF_SOURCE)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LEF): $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_SCRIPTS) $(TIMER_LIBS) flow/pin_table.csv scripts/order_lef_pins.py
	$(call route,flow/handoff.tcl,7_handoff,$(HANDOFF_SETTINGS) HANDOFF_STEP=abstract)
	python3 scripts/order_lef_pins.py $(HANDOFF)/lef/$(DESIGN).abstract.lef flow/pin_table.csv $(HANDOFF_LEF)
	rm $(HANDOFF)/lef/$(DESIGN).abstract.lef

$(HANDOFF_SPEF): $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_SCRIPTS)
	$(call handoff_session,7_handoff_parasitics,HANDOFF_STEP=parasitics)

# Each mode and corner, and each timing model, has a session of its own, so
# that no other corner's Liberty is loaded beside it.
$(HANDOFF)/sdc/$(DESIGN)_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS) $(TIMER_LIBS)
	$(call handoff_session,7_handoff_$*,HANDOFF_STEP=constraints \
	    HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)))

# The router's timer and the sign-off timer read the same parasitics up to
# 0.12 ps apart on the port checks (Run 012), so every setup and hold table
# of a model gets a margin that keeps it on the pessimistic side.
MODEL_MARGIN := 0.25
HANDOFF_SETUP_MARGINS ?=

$(HANDOFF)/lib/$(DESIGN)_%.lib: $(HANDOFF)/sdc/$(DESIGN)_func_%.sdc $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS) $(TIMER_LIBS) \
                                $(ROUTER_TIMER_SETTINGS) scripts/model_margin.py
	$(call route,flow/handoff.tcl,7_handoff_model_$*,$(HANDOFF_SETTINGS) HANDOFF_STEP=model HANDOFF_CORNER=$* \
	    ROUTER_TIMER_SETTINGS=$(abspath $(ROUTER_TIMER_SETTINGS)))
	python3 scripts/model_margin.py $@ --margin $(MODEL_MARGIN) $(HANDOFF_SETUP_MARGINS)

# The worst path from each port of MODEL_PATH_PORTS at each corner, as the
# router's timer reads it in the model session and as OpenROAD reads it,
# side by side stage by stage: the cause of a model margin. The cells of
# MODEL_PATH_CELLS get their slews, held arcs and arc delays as well.
MODEL_PATH_PORTS ?=
MODEL_PATH_CELLS ?=

MODEL_PATH_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/paths_router_$(corner).txt \
                                                         $(HANDOFF)/checks/paths_flat_$(corner).txt)

$(HANDOFF)/checks/paths_router_%.txt: $(HANDOFF)/lib/$(DESIGN)_%.lib FORCE
	@test -n "$(MODEL_PATH_PORTS)" || { echo "model-paths: MODEL_PATH_PORTS names no port"; exit 1; }
	$(call route,flow/handoff.tcl,7_handoff_paths_router_$*,$(HANDOFF_SETTINGS) HANDOFF_STEP=paths \
	    HANDOFF_PATHS_FROM=db HANDOFF_CORNER=$* HANDOFF_PATHS_PORTS="$(MODEL_PATH_PORTS)" \
	    HANDOFF_PATHS_CELLS="$(MODEL_PATH_CELLS)" HANDOFF_PATHS_REPORT=$(abspath $@) ROUTER_TIMER_SETTINGS=$(abspath $(ROUTER_TIMER_SETTINGS)))

$(HANDOFF)/checks/paths_flat_%.txt: $(HANDOFF)/lib/$(DESIGN)_%.lib FORCE
	@test -n "$(MODEL_PATH_PORTS)" || { echo "model-paths: MODEL_PATH_PORTS names no port"; exit 1; }
	$(call handoff_session,7_handoff_paths_flat_$*,HANDOFF_STEP=paths HANDOFF_CORNER=$* \
	    HANDOFF_PATHS_PORTS="$(MODEL_PATH_PORTS)" HANDOFF_PATHS_CELLS="$(MODEL_PATH_CELLS)" \
	    HANDOFF_PATHS_REPORT=$(abspath $@))

model-paths: $(MODEL_PATH_TABLES)
	python3 scripts/model_paths.py $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	    $(HANDOFF)/checks/paths_router_$(corner).txt $(HANDOFF)/checks/paths_flat_$(corner).txt) \
	    --table $(HANDOFF)/checks/paths.txt

# Clock figures of the tag and bitmap banks at each corner
CLOCK_GROUPS_REPORT := $(HANDOFF)/clock/$(DESIGN)_clock_groups.rpt

$(CLOCK_GROUPS_REPORT): $(HANDOFF_SOURCE)/6_final.def scripts/clock_groups.tcl scripts/clock_session.tcl $(HANDOFF_FUNC_SDC)
	CLOCK_GROUPS_DEF=$< CLOCK_GROUPS_REPORT=$@ CLOCK_GROUPS_WORK=$(HANDOFF_SOURCE) CLOCK_GROUPS_SDC=$(HANDOFF_FUNC_SDC) \
	SRAM_GROUPS='$(SRAM_GROUPS)' \
	openroad -exit -no_init -no_splash scripts/clock_groups.tcl

clock-groups: $(CLOCK_GROUPS_REPORT)

# The latency tolerance rests on the typical-only SRAM views and is an
# estimate, so it is a record for the integration notes and not a check.
# SRAM_LATENCY_SPEF_DIR=DIR reads DIR/SS.spef and DIR/FF.spef, such as the
# parasitics of a sign-off run, in place of its own extraction.
SRAM_LATENCY_REPORT := $(HANDOFF)/clock/$(DESIGN)_sram_latency.rpt

$(SRAM_LATENCY_REPORT): $(HANDOFF_SOURCE)/6_final.def scripts/sram_latency.tcl scripts/clock_session.tcl $(HANDOFF_FUNC_SDC)
	SRAM_LATENCY_DEF=$< SRAM_LATENCY_WORK=$(HANDOFF_SOURCE) SRAM_LATENCY_REPORT=$@ SRAM_LATENCY_SDC=$(HANDOFF_FUNC_SDC) \
	SRAM_LATENCY_FLOOR="$(SRAM_LATENCY_FLOOR)" SRAM_GROUPS='$(SRAM_GROUPS)' \
	SRAM_LATENCY_THREADS=$(NUM_THREADS) openroad -exit -no_init -no_splash scripts/sram_latency.tcl

sram-latency: $(SRAM_LATENCY_REPORT)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@find $(HANDOFF) -type f | sort

# The mode constraints against the port slacks of the whole sign-off, and
# each timing model against flat timing, at every corner. Both run even when
# the first fails.
HANDOFF_REFERENCE   ?= $(SIGNOFF)/full
HANDOFF_MAIN_PERIOD ?= 889

handoff-check-views: handoff
	@mkdir -p $(HANDOFF)/checks
	@failed=""; \
	python3 scripts/check_handoff_sdc.py --netlist $(HANDOFF_NETLIST) --spef $(HANDOFF_SPEF) \
	    --signoff $(HANDOFF_REFERENCE) --timer-libs $(TIMER_LIB_DIR) --table $(HANDOFF)/checks/constraints.txt \
	    $(HANDOFF_SDC) || failed="$$failed constraints"; \
	python3 scripts/check_timing_model.py --handoff $(HANDOFF) --corners $(HANDOFF_CORNERS) --main-period $(HANDOFF_MAIN_PERIOD) \
	    --timer-libs $(TIMER_LIB_DIR) --table $(HANDOFF)/checks/models.txt || failed="$$failed models"; \
	if [ -n "$$failed" ]; then echo "Hand-off checks of $(HANDOFF) failed:$$failed"; exit 1; fi; \
	echo "Hand-off checks of $(HANDOFF) passed"

# The views of release 1.0 against its sign-off, those of release 1.1
# against the sign-off of the ECO, and those of the 1.333 GHz grade, the
# spare base, the metal revision and the two derivatives against their own
# sign-offs, with the wide-word derivative's pins against release 1.1's
handoff-check:
	@failed=""; \
	$(MAKE) --no-print-directory handoff-check-views || failed="$$failed release-1.0"; \
	$(MAKE) --no-print-directory handoff-check-views HANDOFF=$(STRICT_HANDOFF) HANDOFF_SOURCE=$(STRICT) \
	    HANDOFF_REFERENCE=$(SIGNOFF)/strict || failed="$$failed release-1.1"; \
	$(MAKE) --no-print-directory handoff-check-grade || failed="$$failed grade-1333"; \
	$(MAKE) --no-print-directory handoff-check-spare || failed="$$failed spare-base"; \
	$(MAKE) --no-print-directory handoff-check-ident || failed="$$failed metal-revision"; \
	$(MAKE) --no-print-directory handoff-check-compact || failed="$$failed compact"; \
	$(MAKE) --no-print-directory handoff-check-wide || failed="$$failed wide"; \
	if [ -n "$$failed" ]; then echo "Hand-off checks failed:$$failed"; exit 1; fi; \
	echo "Hand-off checks passed"

# Both hand-off checks against a shifted port delay, an optimistic model arc
# and a clocked reset arc
handoff-bad: handoff
	python3 tests/cases/handoff_bad.py --handoff $(HANDOFF) --signoff $(HANDOFF_REFERENCE) --timer-libs $(TIMER_LIB_DIR)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

VERILATOR_DIR := build/sim/verilator

# The ring crossing bench has a top and a run list of its own, because the
# main bench is held as it is
CROSSING_TOP   := ring_crossing_tb
CROSSING_FILES := tb/ring_crossing_tb.sv
CROSSING_RUNS  := tb/crossing_runs.txt
CROSSING_DIR   := build/sim/crossing_verilator

sim: sim-verilator sim-simulator sim-crossing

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

sim-crossing:
	rm -rf $(CROSSING_DIR)
	mkdir -p build/sim
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	    --top-module $(CROSSING_TOP) -Mdir $(CROSSING_DIR) -o bench -j $(NUM_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(RTL_FILES) $(MODEL_FILES) $(CROSSING_FILES) > build/sim/crossing_verilator.log 2>&1 \
	    || { tail -20 build/sim/crossing_verilator.log; exit 1; }
	scripts/bench_runs.sh $(CROSSING_RUNS) build/sim/crossing_verilator_runs $(CROSSING_DIR)/bench
	scripts/bench_runs.sh $(CROSSING_RUNS) build/sim/crossing_simulator_runs \
	    $(CROSSING_SIMULATOR) $(RTL_FILES) $(MODEL_FILES) $(CROSSING_FILES)

# Every run of the crossing bench must fail on a copy of the RTL with the
# three faults that it was written for put back, and the held table run on a
# copy that keeps a held table write through a ring reset
crossing-bad:
	python3 tests/cases/crossing_bad.py --simulator "$(CROSSING_SIMULATOR)" --threads $(NUM_THREADS)

# Every register and memory of the design starts at a drawn value, and the
# bench then applies the resets as at power-up. The seeds are fixed so that
# a failure repeats.
RANDOM_START_SEEDS ?= 1 2 3

random-start:
	@test -x scripts/random_start.sh || { echo "random start: scripts/random_start.sh is missing"; exit 1; }
	SIMULATOR="$(RANDOM_START_SIMULATOR)" RANDOM_START_SEEDS="$(RANDOM_START_SEEDS)" \
	    scripts/random_start.sh $(BENCH_RUNS) build/random_start $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

# build is a link into the machine's cache, so only its contents go.
clean:
	rm -rf $(BUILD) $(SIGNOFF) $(HANDOFF) $(STRICT) $(STRICT_HANDOFF) $(GRADE) $(GRADE_HANDOFF) $(TIMER_LIB_DIR) \
	    $(SPARE) $(SPARE_HANDOFF) build/ident* $(IDENT_HANDOFF) $(COMPACT) $(COMPACT_HANDOFF) \
	    $(WIDE) $(WIDE_HANDOFF) build/wide build/wide_unit build/lef_pins_bad build/sim build/random_start

FORCE:
