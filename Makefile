# Seedeater-JD block build. The tools that run each step are listed in tools/README.rst.
PROJECT_DIR := $(CURDIR)
LANES ?= 4
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEFS = $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

all: place

# RELEASE
# rtl/ and tb/ hold release 1.6's sources, built as layout R10 at the
# grade's 8.680 ns with spare cells and the identity ties of spare/design.json.
# Releases 1.3 to 1.5 (layouts R7, R7e, R8, R9 and R9m) and their ECO and
# metal-change scripts are built at commit 2d8491e, with make RELEASE=1.3,
# 1.4 or 1.5 there.
RTL_FILES ?= $(call design_files,spare/design.json)
FLOW_BUILD = $(PROJECT_DIR)/build/spare
FLOW_VARIANT = spare
FLOW_CONFIG = flow/config_spare.mk
FUNC_SDC = $(PROJECT_DIR)/flow/seedeater_func_period.sdc
SHIFT_SDC = $(PROJECT_DIR)/flow/seedeater_shift_period.sdc
CORE_PERIOD_NS = 8.680
FLOW_RTL_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
RELEASE_RTL_FILES = $(FLOW_RTL_FILES)
SIM_TB_DIR = $(PROJECT_DIR)/tb
FLOW_FLOORPLAN_FILES = flow/grade_pins.tcl
FLOW_EXTRA_STALE = pnr-spare-stale
SYNTH_IDENTITY = spare/design.json
IDENTITY_DESIGN ?= $(SYNTH_IDENTITY)
SIM_DEFINES = $(shell python3 scripts/design_defines.py $(IDENTITY_DESIGN) --rtl --bench)
EQ_DEFINES = $(shell python3 scripts/design_defines.py $(IDENTITY_DESIGN) --rtl --style dash)
SIGNOFF_CONFIG ?= signoff/seedeater_spare.toml
EARLY_CONFIG = $(SIGNOFF_CONFIG)
SYNTH_STAGES ?= $(FLOW_BUILD)/synth/block/stages
EQ_RTL_NETLIST ?= $(FLOW_BUILD)/synth/block/seedeater.v
EQ_REFERENCE_BOXES = id_straps
EQ_IDENTITY_DIR = $(FLOW_BUILD)/synth
EQ_EXTRA_INPUTS = identity-inputs
EQ_EXTRA_JOBS = identity_wrapper identity_joined
ROUTED_LAYOUT = layout
# Release 1.5's identity, which the four-state simulation must reject.
WRONG_ID_DESIGN = metal/design.json
VIEW_WAIVERS =
ROUTED_CHECKS = $(LAYOUT_CHECKS)
RELEASE_CHECKS = spare-checks four-state-wrong-id
EQ_BUILD ?= $(FLOW_BUILD)/eq
export PROJECT_DIR FLOW_BUILD FUNC_SDC CORE_PERIOD_NS

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/model.mk
include tools/spare.mk

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/seedeater.v

# FLOORPLAN
$(FLOW_BUILD)/floorplan/floorplan.mk: $(FLOW_BUILD)/synth/seedeater.v flow/floorplan.py
	python3 flow/floorplan.py --netlist $< --liberty $(STDCELL_SLOW_LIB) --lef $(SRAM_LEFS) \
	    --die 2673.12 2324.70 --out $(@D)

floorplan: pnr-floorplan

# PLACEMENT
place: pnr-place
	$(MAKE) --no-print-directory pnr-defs pnr-timing
	cp $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/placed.def

# CLOCK TREE, ROUTING, GDS
# The routed DEF, netlist and GDS are the sign-off command's inputs.
# The copies are renewed only with a new layout, since the stream step
# stamps each GDS with the time it was written.
layout: pnr-final
	if ! cmp -s $(ORFS_RESULTS)/6_final.def $(FLOW_BUILD)/6_final.def || ! cmp -s $(ORFS_RESULTS)/6_final.v $(FLOW_BUILD)/6_final.v \
	    || [ ! -f $(FLOW_BUILD)/6_final.gds ]; then \
	    cp $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_final.v $(FLOW_BUILD)/; \
	fi

# SPARE CELLS
# The spares and identity pairs are checked on every stage's DEF.
spare-checks: layout
	$(MAKE) --no-print-directory pnr-spare-defs check-spares
.PHONY: spare-checks

# GDS, LEF, Liberty at each corner, routed netlist, SPEF and SDC.
views: $(ROUTED_LAYOUT)
	$(MAKE) --no-print-directory pnr-views

# Hold on the entry registers' D pins and timing at their gates' enables,
# at global route.
entry-timing: layout
	$(MAKE) --no-print-directory pnr-entry-timing

clock-report: $(ROUTED_LAYOUT)
	$(MAKE) --no-print-directory pnr-clock-report

# Five worst setup and hold paths of the sign-off run and the worst path of
# each ep stage.
path-report:
	$(MAKE) --no-print-directory pnr-path-report

# Hold from the Gram and matched-filter inputs, on the sign-off run's fast parasitics.
input-hold:
	$(MAKE) --no-print-directory pnr-input-hold
.PHONY: input-hold

# Near and failing endpoints by path class, on the sign-off run's slow parasitics.
slack-classes:
	$(MAKE) --no-print-directory pnr-slack-classes
.PHONY: slack-classes

# The grade's pins, written from release 1.3's routed R7, which is built at
# commit 2d8491e.
grade-pins:
	python3 scripts/pin_placement.py --def build/flow/6_final.def --out flow/grade_pins.tcl \
	    --source "release 1.3 (layout R7, commit f038651)"
.PHONY: grade-pins

# CHECKS
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
FLOORPLAN_DEF ?= $(LAYOUT_DEF)
check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	    --config flow/config.mk --lef $(STDCELL_LEF) $(SRAM_LEFS)

# The hand-off views against the routed layout, with a doctored abstract
# and model that must be caught. Release 1.3 waives its sym_ready hold
# arcs (flow/view_waivers.tsv); the grade's model and layout agree there,
# and a waiver that no longer matches fails the check.
check-views:
	python3 scripts/check_views.py --views $(FLOW_BUILD)/views --def $(LAYOUT_DEF) \
	    --plan $(FLOW_BUILD)/floorplan/floorplan.json --sdc $(FUNC_SDC) \
	    --work $(FLOW_BUILD)/check_views $(addprefix --waivers ,$(VIEW_WAIVERS)) --selftest
.PHONY: check-views

# The hand-off constraints of each mode, read alone and after the other
# mode's file in one session, against the block's own constraints. The
# files as first written must fail.
check-handoff-sdc:
	$(MAKE) --no-print-directory pnr-check-handoff-sdc
.PHONY: check-handoff-sdc

# The floorplan check on the placed design.
check-placed:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_BUILD)/placed.def
.PHONY: check-placed

early:
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/placed.def --out $(FLOW_BUILD)/signoff_early -j $(PNR_THREADS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FLOW_BUILD)/signoff_bench -j $(PNR_THREADS)

# The routed layout's constraints, macros, grid, wiring and timing. Known
# misses stand in signoff/pending, so the run fails only on a new one.
LAYOUT_CHECKS = sdc,constrained,exceptions,macros,grid,placement,routing,antenna,parasitics,slack,clocks,electrical,equiv
routed: $(ROUTED_LAYOUT)
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) --out $(FLOW_BUILD)/signoff_routed -j $(PNR_THREADS)

# FEED POINTS AND PICTURES
# The IR check's feed points follow the routed grid; the committed list must
# match the layout.
feed-points:
	python3 scripts/feed_points.py --def $(LAYOUT_DEF) --out signoff/feed_points.toml --check

# Each rail's drop from a sign-off run's IR folder, at the typical corner's 1.2 V.
SIGNOFF_OUT ?= $(FLOW_BUILD)/signoff
ir-map:
	python3 scripts/ir_map.py --ir-dir $(SIGNOFF_OUT)/ir --supply 1.2 --out $(FLOW_BUILD)/pictures

placement-picture:
	python3 scripts/placement_picture.py --def $(LAYOUT_DEF) --netlist $(NETLIST) \
	    --lef $(STDCELL_LEF) $(SRAM_LEFS) --out $(FLOW_BUILD)/pictures/placement_units.png

# SIGN-OFF
# The whole sign-off run on the routed layout, then the project's own
# checks of what the command does not measure. SIGNOFF_ARGS=--record writes
# the run's figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: place layout views
	$(MAKE) --no-print-directory feed-points
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(PNR_THREADS) $(SIGNOFF_ARGS)
	python3 scripts/balance.py $(SIGNOFF_OUT) --period $(CORE_PERIOD_NS)
	$(MAKE) --no-print-directory ir-map clock-report scan-shift four-state check-floorplan equiv-synthesis \
	    cloning-report sram-trace check-views check-handoff-sdc model-check placement-picture path-report $(RELEASE_CHECKS)

# The kit's extra DRC rules, once, on the release's GDS. Included files
# cannot override one another, so the run gets its own copy of the block
# settings with the extra rules on, and more patience for a deck that took
# three hours on one core.
DRC_EXTRA_DIR = build/drc_extra
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	grep -q "^extra_rules = false" signoff/seedeater_block.toml
	sed "s/^extra_rules = false.*/extra_rules = true/" signoff/seedeater_block.toml > $(DRC_EXTRA_DIR)/seedeater_block.toml
	sed -e "s|\"signoff/seedeater_block.toml\"|\"$(DRC_EXTRA_DIR)/seedeater_block.toml\"|" \
	    -e "/^design = /a patience = 6" $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/$(notdir $(SIGNOFF_CONFIG))
	grep -q "^patience = 6" $(DRC_EXTRA_DIR)/$(notdir $(SIGNOFF_CONFIG))
	signoff run $(DRC_EXTRA_DIR)/$(notdir $(SIGNOFF_CONFIG)) --only drc --out $(DRC_EXTRA_DIR)/signoff -j 4
.PHONY: drc-extra

# The unit tests of the older releases' ECO and metal-change scripts run
# at commit 2d8491e, with the flows that use them.
OLDER_TESTS = tests/test_eco_cones.py tests/test_frozen_table.py tests/test_metal_eco.py
pytest:
	python3 -m pytest -q tests $(addprefix --ignore=,$(OLDER_TESTS))

# The landing test. The steps that need no layout (the bench, coverage and
# mutants, the model and script tests, the four-state simulation of the
# RTL) run beside the layout steps: the flow at full size to GDS, the early
# sign-off run on the placed design, the spare and identity checks after
# every stage, the floorplan and scan check, the netlist simulations (each
# also on a broken copy or with the wrong identity expected), the
# equivalence links and the cloning report, the routed checks, the clock
# report, the views and the checks of the views and hand-off constraints.
test:
	mkdir -p build
	$(MAKE) --no-print-directory -j1 -k test-rtl > build/test_rtl.log 2>&1 & \
	previous=$$!; \
	$(MAKE) --no-print-directory -j1 -k test-layout; layout=$$?; \
	wait $$previous; rtl=$$?; \
	cat build/test_rtl.log; \
	echo "RTL steps exit $$rtl, layout steps exit $$layout"; \
	test $$rtl -eq 0 && test $$layout -eq 0

test-rtl: bench pytest model-check four-state-rtl

# The cloning report reads the equiv check of the routed run there.
test-layout: CLONING_SIGNOFF = $(FLOW_BUILD)/signoff_routed
test-layout: place early check-placed layout spare-checks check-floorplan feed-points scan-shift scan-shift-broken \
    four-state four-state-broken four-state-wrong-id sram-trace sram-trace-broken equiv-synthesis equiv-broken \
    routed cloning-report clock-report views check-views check-handoff-sdc

.PHONY: all synth floorplan place layout views entry-timing clock-report path-report check-floorplan early bench routed feed-points ir-map \
    placement-picture signoff pytest test test-rtl test-layout
