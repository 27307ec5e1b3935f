# ==============================================================================
# make.mk : tool commands of the Cunene-FIC flow
# ==============================================================================

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELL_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz     \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz     \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
KIT_LIBS       = $(KIT_CELL_LIBS) $(SYNTHESIS_MACRO_LIBS)

SYNTHESIS_VERSION   := $(shell gatesyn --version 2>&1 | head -1)
ROUTER_VERSION      := $(shell laypnr --version 2>&1 | head -1)
SIMULATOR_VERSION   := $(shell poppy --version 2>&1 | head -1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS_SCRIPT := tools/synth.tcl

# Macro views that synthesis reads after the cells, one file a master
SYNTHESIS_MACRO_LIBS ?= $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib

# $(call synthesize,SDC)
define synthesize
	mkdir -p $(LOGS)
	rm -rf $(BUILD)/1_synth_stages
	RESULTS_DIR=$(BUILD) LANES=$(LANES) NUM_THREADS=$(NUM_THREADS) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(1) SYNTH_MACRO_LIBS="$(SYNTHESIS_MACRO_LIBS)" \
	gatesyn $(SYNTHESIS_SCRIPT) > $(LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep -E "FLOW-040|Chip area" $(LOGS)/1_synth.log
endef

# ------------------------------------------------------------------------------
# Router
# ------------------------------------------------------------------------------

# $(call route,SCRIPT,LOG,VARIABLES)
define route
	mkdir -p $(LOGS)
	FLOW_BUILD=$(BUILD) FLOW_THREADS=$(NUM_THREADS) $(3) \
	laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(LOGS)/$(2).log $(1) > /dev/null 2>&1 \
	    || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

# Settings of the stages after placement, passed to their scripts
CTS_VARIABLES   ?=
ROUTE_VARIABLES ?=
ECO_VARIABLES   ?=
PYTHON_EXE      ?= python3
FINAL_VARIABLES := PYTHON_EXE=$(PYTHON_EXE)

# ------------------------------------------------------------------------------
# Open tools
# ------------------------------------------------------------------------------

# The clock report and the picture read the DEF in OpenROAD, which cannot
# read the router's databases.
# $(call clock_report,DEF)
define clock_report
	CLOCK_REPORT_DEF=$(1) CLOCK_REPORT_WORK=$(BUILD) \
	openroad -exit -no_init -no_splash scripts/clock_report.tcl
endef

# $(call draw_picture,DEF,PNG,WIDTH)
define draw_picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------------------

# The simulator runs four-state, from the same files and runs as Verilator.
# $(call simulate,LOG_DIR)
define simulate
	scripts/bench_runs.sh $(BENCH_RUNS) $(1) \
	    poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)
endef

# The reload sequence cases run one bench copy at a time with this command;
# the script appends the sources, the bench and the plusargs.
BENCH_SIMULATOR := poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1

# The wide tables' unit runs take this command; the script appends the
# sources and the plusargs.
WIDE_UNIT_SIMULATOR := poppy sim --timescale 1ns/1ps --top wide_tables_tb --seed 1

# The scan shift and four-state scripts take the simulator's command line
# from SIMULATOR: four states, with the cells' timing paths and checks off.
GATE_SIMULATOR := poppy sim --timescale 1ns/1ps --seed 1 -nospecify

# The random start runs the design in two states, with every register and
# memory at a drawn value at time zero, and checks its assertions. The script
# puts the seed of the draw in place of @SEED@.
RANDOM_START_SIMULATOR := poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 \
                          --two-state=random:@SEED@ --two-state-module $(DESIGN)

# ------------------------------------------------------------------------------
# Equivalence checker
# ------------------------------------------------------------------------------

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
EQUIVALENCE_DIR := $(shell readlink -f build)/$(DESIGN)/eqcheck

# $(call prove_equivalence,NETLIST,STAGES)
define prove_equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(KIT_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	    -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	python3 scripts/strip_ports.py $(1) $(EQUIVALENCE_DIR)/in/net.v --port scan_out --cell TAPCELL_ASAP7_75t_L
	cp -r $(2) $(EQUIVALENCE_DIR)/in/stages
	sed -e 's|@KIT_LIBS@|$(foreach lib,$(KIT_LIBS),'$(lib)',)|' -e 's|,\]|]|' \
	    -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(NUM_THREADS)|' \
	    tools/eqcheck/place.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/run.log; exit 1; }
	grep -h "Verdict" $(EQUIVALENCE_DIR)/run.log
endef

# ------------------------------------------------------------------------------
# Spare base
# ------------------------------------------------------------------------------

# The spares are placed and their tie nets routed with every other wire held.
# Where the router finds a spare's pin shut in by held wiring (DRT-0073), the
# spare's site is blocked and both steps run again.
SPARE_ROUNDS := 8

define spare_rounds
	mkdir -p $(LOGS)
	rm -f $(BUILD)/spare.blocked
	touch $(BUILD)/spare.blocked
	for round in $$(seq 1 $(SPARE_ROUNDS)); do \
	    FLOW_BUILD=$(BUILD) FLOW_THREADS=$(NUM_THREADS) SPARE_BLOCKED=$(abspath $(BUILD))/spare.blocked \
	    SPARE_RELEASE=$(abspath $(1)) PYTHON_EXE=$(PYTHON_EXE) \
	    laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(LOGS)/5_3_spare_placed.log flow/spare.tcl > /dev/null 2>&1 \
	        || { tail -30 $(LOGS)/5_3_spare_placed.log; exit 1; }; \
	    HELD_ROUTE_DEF=$(BUILD)/5_3_spare_placed.def HELD_ROUTE_SCRATCH=$(BUILD)/5_3_spare_scratch.def \
	    HELD_ROUTE_NETS='spare_*' FLOW_THREADS=$(NUM_THREADS) \
	    laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(LOGS)/5_3_spare_route.log flow/held_route.tcl > /dev/null 2>&1 \
	        && break; \
	    test $$round -lt $(SPARE_ROUNDS) || { echo "spare: tie nets still fail after $(SPARE_ROUNDS) rounds"; exit 1; }; \
	    if grep -q "DRT-0073" $(LOGS)/5_3_spare_route.log; then \
	        python3 scripts/drc_cells.py --drc /dev/null --sites $(BUILD)/spare_sites.txt --blocked $(BUILD)/spare.blocked \
	            --cells $$(grep -o "No access point for [^/ ]*" $(LOGS)/5_3_spare_route.log | sed "s/.* //" | sort -u) || exit 1; \
	    elif grep -q "held route: .* routing violations" $(LOGS)/5_3_spare_route.log; then \
	        python3 scripts/drc_cells.py --drc $(BUILD)/5_3_spare_scratch.def.drc.rpt --sites $(BUILD)/spare_sites.txt \
	            --blocked $(BUILD)/spare.blocked || exit 1; \
	    else \
	        tail -30 $(LOGS)/5_3_spare_route.log; exit 1; \
	    fi; \
	    echo "spare: round $$round, $$(wc -l < $(BUILD)/spare.blocked) sites blocked"; \
	done
	grep "spare:" $(LOGS)/5_3_spare_placed.log | tail -1
	grep "held route:" $(LOGS)/5_3_spare_route.log
endef

# $(call read_layout,DEF,ODB)
define read_layout
	READ_LAYOUT_DEF=$(1) READ_LAYOUT_DB=$(2) \
	laypnr -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(LOGS)/$(notdir $(basename $(2)))_read.log flow/read_layout.tcl > /dev/null 2>&1 \
	    || { tail -30 $(LOGS)/$(notdir $(basename $(2)))_read.log; exit 1; }
endef
