# Seedeater-JD block build. The tools that run each step are listed in tools/README.rst.
PROJECT_DIR := $(CURDIR)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
export PROJECT_DIR FLOW_BUILD
LANES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEFS = $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

all: place

include tools/flow.mk

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/seedeater.v

# FLOORPLAN
$(FLOW_BUILD)/floorplan/floorplan.mk: $(FLOW_BUILD)/synth/seedeater.v flow/floorplan.py
	python3 flow/floorplan.py --netlist $< --liberty $(STDCELL_SLOW_LIB) --lef $(SRAM_LEFS) --out $(@D)

floorplan: pnr-floorplan

# PLACEMENT
place: pnr-place
	$(MAKE) --no-print-directory pnr-defs pnr-timing
	cp $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/placed.def

# CHECKS
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	    --config flow/config.mk --lef $(STDCELL_LEF) $(SRAM_LEFS)

early:
	signoff run signoff/seedeater.toml --early $(FLOW_BUILD)/placed.def --out $(FLOW_BUILD)/signoff_early -j $(PNR_THREADS)

bench:
	signoff run signoff/seedeater.toml --only lock,design,bench,mutants --out $(FLOW_BUILD)/signoff_bench -j $(PNR_THREADS)

pytest:
	python3 -m pytest -q tests

# The landing test: bench, model and script tests, the flow at full size as
# far as it reaches, the early sign-off run on its placed design, and the
# floorplan check.
test: bench pytest place early check-floorplan

.PHONY: all synth floorplan place check-floorplan early bench pytest test
