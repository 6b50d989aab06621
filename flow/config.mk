# DESIGN
export DESIGN_NAME = seedeater
export DESIGN_NICKNAME = seedeater
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# The netlist comes from the project's own synthesis step; PROJECT_DIR and
# FLOW_BUILD are set by the Makefile.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/seedeater.v
export SDC_FILE = $(PROJECT_DIR)/flow/seedeater_func.sdc
export SDC_MODE = flow

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
# Placement is judged at the slow corner.
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
    sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1

# FLOORPLAN
include $(FLOW_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/io.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Synthesis buffers are dropped; placement and repair rebuild them.
export REMOVE_ABC_BUFFERS = 1

# SCAN
# Flops become scan flops once the grid is built (an odb swap, since the
# stock replacement fails on this kit after the grid).
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# The broadcast registers are cloned from placed timing, and the chains then
# stitched by location, ahead of repair and legalization.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/place_stage.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl
export SKIP_REPORT_METRICS = 1

# CORNERS
# Setup and hold are repaired at both sign-off corners from the clock tree on.
export CORNERS = slow fast

# CLOCK TREE
# The cell library limits fanout to 8, which binds the tree's leaves too.
# The skew bound keeps the port registers near the mean arrival that the
# port budgets count from. The tree is built from buffers alone, since the
# SRAM lead walks up it through buffers.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2 -repair_clock_nets -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_stage.tcl
export FLOW_SDC = $(PROJECT_DIR)/flow/seedeater_func.sdc
# The SRAM data and mask pins need about 1 ns of hold at the slow corner; a
# small margin above zero keeps them clear after extraction.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# Fillers go in ahead of detailed routing, so that the router sees every
# row full. The kit's decap cells are left out: they break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route_stage.tcl
# The last setup and hold misses are repaired on the routed database.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/eco_stage.tcl
