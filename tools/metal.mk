# METAL-ONLY ECO
# Included by the Makefile after tools/flow.mk. The change comes as two
# synthesis netlists (the base layout's and the new one, held against it);
# their comparison is a gate that allows only moves between the two ties of
# one pair. The moves are mapped onto cells of the routed start layout, the
# router takes only the changed nets with every other wire held, and the
# result is checked against the start and streamed to GDS.
METAL_BUILD ?= $(PROJECT_DIR)/build/metal
METAL_START_DEF ?= $(FLOW_BUILD)/6_final.def
METAL_OLD_NETLIST ?= $(FLOW_BUILD)/synth/seedeater.v
METAL_NEW_NETLIST ?= $(METAL_BUILD)/synth/seedeater.v
METAL_PAIRS ?= u_reg_port.u_id.g_bit[*].u_*
METAL_EXPECT_MOVES ?=
METAL_PATCH ?= $(METAL_BUILD)/patch.json
METAL_SPARES ?= spare_*
METAL_REACH ?= 50
METAL_LAYERS ?= Metal2-Metal3
METAL_MASKS ?= Metal1 Via1 Metal2 Via2 Metal3
METAL_THREADS ?= 4
METAL_DRC_MARGIN ?= 10
METAL_PNR_EXE ?= $(PNR_EXE)
METAL_SRAM_LEFS = $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
METAL_SRAM_GDS = $(subst /lef/,/gds/,$(METAL_SRAM_LEFS:.lef=.gds))
METAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(METAL_SRAM_LEFS)
METAL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
metal_session = cd $(METAL_BUILD) && env PLATFORM_DIR=$(PLATFORM_DIR) METAL_LEFS="$(METAL_SRAM_LEFS)" \
    METAL_EDITS=$(METAL_BUILD)/edits.tcl METAL_THREADS=$(METAL_THREADS) $(1) \
    $(METAL_PNR_EXE) -threads $(METAL_THREADS) -exit $(PROJECT_DIR)/flow/$(2) > $(METAL_BUILD)/$(3).log 2>&1 \
    || { tail -20 $(METAL_BUILD)/$(3).log; exit 1; }

# NETLIST GATE
# Every difference but a pin's move within a pair fails.
metal-diff:
	mkdir -p $(METAL_BUILD)
	python3 scripts/netlist_diff.py --old $(METAL_OLD_NETLIST) --new $(METAL_NEW_NETLIST) --lef $(METAL_LEFS) \
	    --allow-moves-within '$(METAL_PAIRS)' $(if $(METAL_EXPECT_MOVES),--expect-moves $(METAL_EXPECT_MOVES)) \
	    --patch $(METAL_PATCH) > $(METAL_BUILD)/diff.txt || { cat $(METAL_BUILD)/diff.txt; exit 1; }
	cat $(METAL_BUILD)/diff.txt

# MAPPING
metal-map:
	mkdir -p $(METAL_BUILD)
	python3 scripts/metal_eco_map.py --patch $(METAL_PATCH) --def $(METAL_START_DEF) --lef $(METAL_LEFS) \
	    --reach $(METAL_REACH) $(addprefix --spare-pattern ,$(METAL_SPARES)) \
	    --tcl $(METAL_BUILD)/edits.tcl --record $(METAL_BUILD)/map.json

# STAGE
# The router's scratch session holds every other net as special wiring;
# only the changed nets are spliced from it into the start DEF. Its own DRC
# report is judged on the changed nets alone, since held wiring cut into
# special shapes reads as many min-area and spacing faults that the real
# layout does not have.
metal-stage:
	rm -f $(METAL_BUILD)/scratch_routed.def $(METAL_BUILD)/6_final.def $(METAL_BUILD)/route_drc.rpt
	$(call metal_session,METAL_START=$(METAL_START_DEF) METAL_OUT=$(METAL_BUILD) METAL_LAYERS=$(METAL_LAYERS),metal_eco.tcl,stage)
	grep "^metal eco: " $(METAL_BUILD)/stage.log
	python3 scripts/metal_eco_def.py splice --start $(METAL_START_DEF) --routed $(METAL_BUILD)/scratch_routed.def \
	    --nets $(METAL_BUILD)/changed_nets.txt --out $(METAL_BUILD)/6_final.def
	rm -f $(METAL_BUILD)/scratch_routed.def
	sed 's/^/net:/' $(METAL_BUILD)/changed_nets.txt > $(METAL_BUILD)/changed_sources.txt
	test -f $(METAL_BUILD)/route_drc.rpt && count=$$(grep "srcs:" $(METAL_BUILD)/route_drc.rpt | tr ' \t' '\n\n' | grep -c -x -F -f $(METAL_BUILD)/changed_sources.txt); \
	echo "router violations on the changed nets: $$count"; rm -f $(METAL_BUILD)/route_drc.rpt; test "$$count" -eq 0

# CHECKS
# Start against end: cells, fillers, nets and masks; then the router's DRC
# in a window around each edit, on both layouts. A short added to the first
# changed net must show in the same windows.
metal-check:
	python3 scripts/metal_eco_def.py check --start $(METAL_START_DEF) --end $(METAL_BUILD)/6_final.def \
	    --record $(METAL_BUILD)/map.json --lef $(METAL_LEFS) --allowed-masks $(METAL_MASKS) --report $(METAL_BUILD)/check.json
	$(call metal_session,METAL_DEF=$(METAL_START_DEF) METAL_DRC_MARGIN=$(METAL_DRC_MARGIN) METAL_DRC_REPORT=$(METAL_BUILD)/drc_start.rpt,metal_eco_drc.tcl,drc_start)
	$(call metal_session,METAL_DEF=$(METAL_BUILD)/6_final.def METAL_DRC_MARGIN=$(METAL_DRC_MARGIN) METAL_DRC_REPORT=$(METAL_BUILD)/drc_end.rpt,metal_eco_drc.tcl,drc_end)
	start=$$(awk '/^total/ {print $$2}' $(METAL_BUILD)/drc_start.rpt); end=$$(awk '/^total/ {print $$2}' $(METAL_BUILD)/drc_end.rpt); \
	echo "router DRC around the edits: $$start at the start, $$end after"; test -n "$$end" && test "$$end" -le "$$start"
	python3 scripts/metal_eco_def.py short --def $(METAL_BUILD)/6_final.def --nets $(METAL_BUILD)/changed_nets.txt --out $(METAL_BUILD)/short.def
	$(call metal_session,METAL_DEF=$(METAL_BUILD)/short.def METAL_DRC_MARGIN=$(METAL_DRC_MARGIN) METAL_DRC_REPORT=$(METAL_BUILD)/drc_short.rpt,metal_eco_drc.tcl,drc_short)
	short=$$(awk '/^total/ {print $$2}' $(METAL_BUILD)/drc_short.rpt); start=$$(awk '/^total/ {print $$2}' $(METAL_BUILD)/drc_start.rpt); \
	echo "router DRC with a short added: $$short"; test "$$short" -gt "$$start"
	rm -f $(METAL_BUILD)/short.def $(METAL_BUILD)/drc_*.rpt.*

# GDS
# Streamed as the stock flow streams 6_final.gds. The technology file names
# its LEFs relative to the DEF's folder. The SRAMs' bit-cell masters have no
# layout of their own, as the platform allows.
METAL_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
metal-gds:
	cp $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(METAL_BUILD)/klayout_tech.lef
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(METAL_BUILD)/klayout.lyt --lef-files $(METAL_BUILD)/klayout_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(METAL_SRAM_LEFS) \
	    --reference-dir $(METAL_BUILD) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	cd $(METAL_BUILD) && GDS_ALLOW_EMPTY='$(METAL_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=seedeater -rd in_def=$(METAL_BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(METAL_SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(METAL_BUILD)/6_final.gds -rd tech_file=$(METAL_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(METAL_BUILD)/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	grep -q "No orphan cells" $(METAL_BUILD)/gds.log || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }
	ls -l $(METAL_BUILD)/6_final.gds

# The whole ECO from the two netlists; metal-patched starts from a patch.
metal-eco: metal-diff
	$(METAL_MAKE) metal-patched
metal-patched: metal-map
	$(METAL_MAKE) metal-stage
	$(METAL_MAKE) metal-check metal-gds

# DEVELOPMENT VEHICLE
# Three tie-driven pins of release 1.4's routed R8 move to a tie of the other
# polarity nearby.
METAL_DEV_START ?= $(PROJECT_DIR)/build/grade/6_final.def
metal-dev:
	$(METAL_MAKE) metal-patched METAL_BUILD=$(PROJECT_DIR)/build/metal_dev \
	    METAL_START_DEF=$(METAL_DEV_START) METAL_PATCH=$(PROJECT_DIR)/tests/cases/metal_eco/r8_tie_moves.json METAL_REACH=20
.PHONY: metal-diff metal-map metal-stage metal-check metal-gds metal-eco metal-patched metal-dev
