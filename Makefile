# Seedeater-JD block build. The tools that run each step are listed in tools/README.rst.
PROJECT_DIR := $(CURDIR)
LANES ?= 4
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_FILES ?= $(call design_files,metal/design.json)
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_LEFS = $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

all: place

# RELEASES
# rtl/ and tb/ hold release 1.5's sources. RELEASE selects the build:
#   1.5  the grade with spare cells and identity ties, layout R9 from rtl/
#        at 8.680 ns, and the metal-only change of the identity on it
#        (layout R9m) (the default)
#   1.4  the 115.2 MHz grade, layout R8 from the 1.4 sources
#   1.3  layout R7 rebuilt from the 1.2 sources by the 1.2 stages, and the
#        ECO of release 1.3 on it (layout R7e)
# The 1.4 sources are a copy of rtl/ and tb/ with eco/release_1_4.patch
# applied, and the 1.2 sources that copy with eco/release_1_2.patch. The
# older releases' stages read their own constraints and settings, which
# stay as they were, since each stage is tied to the content of its inputs.
RELEASE ?= 1.5
REL14_SRC = build/rel14/src
REL12_SRC = build/rel12/src
REL_FILES = $(patsubst $(REL14_SRC)/%,%,$(call design_files,grade/design.json))
REL14_RTL_FILES = $(addprefix $(PROJECT_DIR)/$(REL14_SRC)/,$(REL_FILES))
REL12_RTL_FILES = $(addprefix $(PROJECT_DIR)/$(REL12_SRC)/,$(REL_FILES))
EQ_REL12_DIR = $(PROJECT_DIR)/$(REL12_SRC)
ECO_RTL_FILES = $(REL14_RTL_FILES)
ECO_BUILD = $(FLOW_BUILD)/eco
ifeq ($(RELEASE),1.3)
FLOW_BUILD = $(PROJECT_DIR)/build/flow
FLOW_VARIANT = base
FLOW_CONFIG = flow/config.mk
FUNC_SDC = $(PROJECT_DIR)/flow/seedeater_func.sdc
SHIFT_SDC = $(PROJECT_DIR)/flow/seedeater_shift.sdc
CORE_PERIOD_NS = 9.259
FLOW_RTL_FILES = $(REL12_RTL_FILES)
RELEASE_RTL_FILES = $(REL14_RTL_FILES)
SIM_TB_DIR = $(PROJECT_DIR)/$(REL14_SRC)/tb
NETLIST ?= $(ECO_BUILD)/6_final.v
LAYOUT_DEF ?= $(ECO_BUILD)/6_final.def
CHAIN_REPORT ?= $(ECO_BUILD)/scan_chains.rpt
SYNTH_NETLIST ?= $(ECO_BUILD)/patched/seedeater.v
EQ_RTL_NETLIST ?= $(ECO_BUILD)/synth/seedeater.v
EQ_RTL_STAGES ?= $(ECO_BUILD)/synth/stages
LAYOUT_RESULTS ?= $(ECO_RESULTS)
SIGNOFF_CONFIG ?= signoff/seedeater_eco.toml
EARLY_CONFIG = signoff/seedeater.toml
ROUTED_LAYOUT = eco
VIEW_WAIVERS = flow/view_waivers.tsv
ROUTED_CHECKS = $(LAYOUT_CHECKS),frozen
EQ_BUILD ?= $(PROJECT_DIR)/build/eq
else ifeq ($(RELEASE),1.4)
FLOW_BUILD = $(PROJECT_DIR)/build/grade
FLOW_VARIANT = grade
FLOW_CONFIG = flow/config_grade.mk
FUNC_SDC = $(PROJECT_DIR)/flow/seedeater_func_period.sdc
SHIFT_SDC = $(PROJECT_DIR)/flow/seedeater_shift_period.sdc
CORE_PERIOD_NS = 8.680
FLOW_RTL_FILES = $(REL14_RTL_FILES)
RELEASE_RTL_FILES = $(REL14_RTL_FILES)
SIM_TB_DIR = $(PROJECT_DIR)/$(REL14_SRC)/tb
FLOW_FLOORPLAN_FILES = flow/grade_pins.tcl
SIGNOFF_CONFIG ?= signoff/seedeater_grade.toml
EARLY_CONFIG = $(SIGNOFF_CONFIG)
ROUTED_LAYOUT = layout
VIEW_WAIVERS =
ROUTED_CHECKS = $(LAYOUT_CHECKS)
RELEASE_CHECKS = views-1.3 check-drop-in
EQ_BUILD ?= $(FLOW_BUILD)/eq
else ifeq ($(RELEASE),1.5)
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
# R9 is synthesized with the identity of 1.4, the metal change with 1.5's.
# IDENTITY_DESIGN names the identity that the build under test must read.
SYNTH_IDENTITY = spare/design.json
IDENTITY_DESIGN ?= metal/design.json
SIM_DEFINES = $(shell python3 scripts/design_defines.py $(IDENTITY_DESIGN) --rtl --bench)
EQ_DEFINES = $(shell python3 scripts/design_defines.py $(IDENTITY_DESIGN) --rtl --style dash)
SIGNOFF_CONFIG ?= signoff/seedeater_metal.toml
EARLY_CONFIG = signoff/seedeater_spare.toml
# The metal change moves the read pins of the identity bits that differ
# between the two design files, from one tie of their pair to the other.
METAL_START_DEF = $(FLOW_BUILD)/6_final.def
METAL_PAIRS = u_reg_port.u_id.g_bit[*].u_*
METAL_EXPECT_MOVES = $(shell python3 -c 'import json, sys; value = lambda path: int(json.load(open(path))["defines"]["SEEDEATER_ID"].split("h")[1], 16); print(bin(value(sys.argv[1]) ^ value(sys.argv[2])).count("1"))' $(SYNTH_IDENTITY) $(IDENTITY_DESIGN))
METAL_RESULTS_DIR = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/seedeater/metal15
NETLIST ?= $(METAL_RESULTS_DIR)/6_final.v
LAYOUT_DEF ?= $(FLOW_BUILD)/metal/6_final.def
SYNTH_NETLIST ?= $(FLOW_BUILD)/metal/synth/seedeater.v
SYNTH_STAGES ?= $(FLOW_BUILD)/metal/synth/block/stages
EQ_RTL_NETLIST ?= $(FLOW_BUILD)/metal/synth/block/seedeater.v
EQ_REFERENCE_BOXES = id_straps
EQ_IDENTITY_DIR = $(FLOW_BUILD)/metal/synth
EQ_EXTRA_INPUTS = identity-inputs
EQ_EXTRA_JOBS = identity_wrapper identity_joined
LAYOUT_RESULTS ?= $(METAL_RESULTS_DIR)
ROUTED_LAYOUT = metal
WRONG_ID_DESIGN = $(SYNTH_IDENTITY)
VIEW_WAIVERS =
ROUTED_CHECKS = $(LAYOUT_CHECKS),frozen
RELEASE_CHECKS = views-1.3 check-drop-in spare-checks equiv-id equiv-id-broken four-state-wrong-id
EQ_BUILD ?= $(FLOW_BUILD)/eq
else
$(error RELEASE is 1.5, 1.4 or 1.3, not $(RELEASE))
endif
export PROJECT_DIR FLOW_BUILD FUNC_SDC CORE_PERIOD_NS

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/model.mk
include tools/spare.mk
include tools/metal.mk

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

# RELEASE 1.5 METAL CHANGE
# The spares and identity pairs of R9 are checked on every stage's DEF. The
# metal change (R9m) takes the pin moves of the 1.5 netlist against R9's
# synthesis onto R9's routed layout; the stock flow's final report then
# extracts and streams it.
spare-checks: layout
	$(MAKE) --no-print-directory pnr-spare-defs check-spares

# The change runs again only when the content of its inputs changes.
METAL_INPUTS = $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/synth/seedeater.v $(FLOW_BUILD)/metal/synth/seedeater.v \
    flow/metal_eco.tcl flow/metal_eco_drc.tcl scripts/netlist_diff.py scripts/metal_eco_map.py scripts/metal_eco_def.py tools/metal.mk
metal: layout $(FLOW_BUILD)/metal/synth/seedeater.v
	sum=$$(cat $(METAL_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(FLOW_BUILD)/metal/6_final.gds ] && [ "$$(cat $(FLOW_BUILD)/metal/metal.inputs 2>/dev/null)" = "$$sum" ]; then \
	    echo "metal change's inputs unchanged"; \
	else \
	    rm -f $(FLOW_BUILD)/metal/metal.inputs; \
	    $(MAKE) --no-print-directory metal-eco && echo $$sum > $(FLOW_BUILD)/metal/metal.inputs || exit 1; \
	fi
	$(MAKE) --no-print-directory pnr-metal-final
.PHONY: spare-checks metal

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

# The release's abstract against release 1.3's: outline, pins and keep-out.
REFERENCE_LEF = $(PROJECT_DIR)/build/flow/views/seedeater.lef
check-drop-in:
	python3 scripts/compare_lef.py --lef $(FLOW_BUILD)/views/seedeater.lef --reference $(REFERENCE_LEF)
.PHONY: check-drop-in

# The grade's pins, written from release 1.3's routed R7.
grade-pins:
	python3 scripts/pin_placement.py --def build/flow/6_final.def --out flow/grade_pins.tcl \
	    --source "release 1.3 (layout R7, commit f038651)"
.PHONY: grade-pins

# Release 1.3's views, whose abstract the drop-in check reads.
views-1.3:
	$(MAKE) --no-print-directory views RELEASE=1.3
.PHONY: views-1.3

# The period-driven constraints at 9.259 ns against release 1.3's, on R7e.
check-sdc-period:
	$(MAKE) --no-print-directory pnr-check-sdc-period RELEASE=1.3
.PHONY: check-sdc-period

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
# The whole sign-off run on the routed layout of RELEASE, then the
# project's own checks of what the command does not measure, and the
# proofs of the RTL against releases 1.2 and 1.1. SIGNOFF_ARGS=--record
# writes the run's figures into runs/signoff.csv. make signoff judges
# release 1.5 (R9m), make signoff-1.4 and make signoff-1.3 the older
# releases, and make signoff-r9 runs the sign-off command alone on R9.
SIGNOFF_ARGS ?=
signoff: place layout $(ROUTED_LAYOUT) views
	$(MAKE) --no-print-directory feed-points
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(PNR_THREADS) $(SIGNOFF_ARGS)
	python3 scripts/balance.py $(SIGNOFF_OUT) --period $(CORE_PERIOD_NS)
	$(MAKE) --no-print-directory ir-map clock-report scan-shift four-state check-floorplan equiv-synthesis \
	    equiv-release equiv-release-broken equiv-eco equiv-eco-broken cloning-report sram-trace check-views \
	    model-check placement-picture path-report $(RELEASE_CHECKS)

signoff-1.3:
	$(MAKE) --no-print-directory signoff RELEASE=1.3

signoff-1.4:
	$(MAKE) --no-print-directory signoff RELEASE=1.4

signoff-r9: place layout
	$(MAKE) --no-print-directory feed-points LAYOUT_DEF=$(FLOW_BUILD)/6_final.def
	signoff run signoff/seedeater_spare.toml --out $(FLOW_BUILD)/signoff_r9 -j $(PNR_THREADS) $(SIGNOFF_ARGS)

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

pytest:
	python3 -m pytest -q tests

# The landing test. Releases 1.3 and 1.4 are rebuilt side by side and held
# to the checksums of their signed-off layouts (R7, R7e, R8); release 1.3's
# constraints are held to the period-driven ones, and its views give the
# drop-in reference. Beside them run release 1.5's steps that need no
# layout: the bench, coverage and mutants, the model and script tests, and
# the proofs of its RTL and of 1.3's. Release 1.5's layouts R9 and R9m are
# built after the older ones: the flow at full size to GDS, the early
# sign-off run on R9's placed design, the spare and identity checks after
# every stage, the metal change with its netlist gate and checks, the
# floorplan and scan check, the netlist simulations (each also on a broken
# copy or with the wrong identity expected), the equivalence links and the
# cloning report, the clock report, the feed points, the views and their
# checks, the drop-in comparison, and R9m's routed checks with frozen and
# equiv.
test:
	mkdir -p build
	$(MAKE) --no-print-directory -j1 -k test-release-1.3 RELEASE=1.3 > build/test_release_1.3.log 2>&1 & \
	previous13=$$!; \
	$(MAKE) --no-print-directory -j1 -k test-release-1.4 RELEASE=1.4 > build/test_release_1.4.log 2>&1 & \
	previous14=$$!; \
	$(MAKE) --no-print-directory -j1 -k test-rtl; rtl=$$?; \
	wait $$previous13; release13=$$?; wait $$previous14; release14=$$?; \
	cat build/test_release_1.3.log build/test_release_1.4.log; \
	$(MAKE) --no-print-directory -j1 -k test-layout; layout=$$?; \
	echo "release 1.3 steps exit $$release13, release 1.4 steps exit $$release14, 1.5 RTL steps exit $$rtl, 1.5 layout steps exit $$layout"; \
	test $$release13 -eq 0 && test $$release14 -eq 0 && test $$rtl -eq 0 && test $$layout -eq 0

test-release-1.3: rebuild-1.3 check-sdc-period views

test-release-1.4: rebuild-1.4

test-rtl: bench pytest model-check equiv-id equiv-id-broken equiv-eco equiv-eco-broken four-state-rtl

# The cloning report reads the equiv check of the routed run there.
test-layout: CLONING_SIGNOFF = $(FLOW_BUILD)/signoff_routed
test-layout: place early check-placed layout spare-checks metal check-floorplan feed-points scan-shift scan-shift-broken \
    four-state four-state-broken four-state-wrong-id sram-trace sram-trace-broken equiv-synthesis equiv-broken \
    routed cloning-report clock-report views check-views check-drop-in

.PHONY: all synth floorplan place layout views entry-timing clock-report path-report check-floorplan early bench routed feed-points ir-map \
    placement-picture signoff signoff-1.3 signoff-1.4 signoff-r9 pytest test test-release-1.3 test-release-1.4 test-rtl test-layout

# OLDER SOURCES
# The 1.4 sources are a copy of rtl/ and tb/ with eco/release_1_4.patch
# applied (git diff -R of the 1.5 sources against 1.4's), and the 1.2
# sources a copy of those with eco/release_1_2.patch. A file is replaced
# only when its content changes, and at once, since several releases'
# builds may ask for the sources at the same time.
# copy_sources FROM, PATCH, TO
define copy_sources
	mkdir -p $(3)
	work=$$(mktemp -d $(PROJECT_DIR)/$(3).XXXXXX) && cp -r $(1)/rtl $(1)/tb $$work/ && \
	patch -s -p1 -d $$work < $(2) && \
	cd $$work && find . -type f | while read file; do \
	    target=$(PROJECT_DIR)/$(3)/$$file; \
	    cmp -s $$file $$target || { mkdir -p $$(dirname $$target) && cp $$file $$target.$$$$ && mv $$target.$$$$ $$target; }; \
	done; \
	status=$$?; rm -rf $$work; exit $$status
endef

rel14-src:
	$(call copy_sources,.,eco/release_1_4.patch,$(REL14_SRC))

eco-src: rel14-src
	$(call copy_sources,$(REL14_SRC),eco/release_1_2.patch,$(REL12_SRC))
.PHONY: rel14-src eco-src

$(REL14_RTL_FILES) &: $(wildcard rtl/*.sv tb/*) eco/release_1_4.patch
	$(MAKE) --no-print-directory rel14-src

$(REL12_RTL_FILES) &: $(wildcard rtl/*.sv tb/*) eco/release_1_4.patch eco/release_1_2.patch
	$(MAKE) --no-print-directory eco-src

# RELEASE 1.3 ECO
# The ECO stage takes the changed register cones of the patched RTL's
# netlist into layout R7. Its layout, netlist and GDS go to build/flow/eco.
# The same cones applied to the 1.2 synthesis netlist give the netlist that
# sign-off compares the layout with: synthesis maps the two RTLs
# differently all over the block, and the prover does not decide the
# products of the fresh netlist against R7's.
ECO_LIBERTY = $(STDCELL_SLOW_LIB) $(foreach lib,$(SRAM_LEFS),$(subst /lef/,/lib/,$(lib:.lef=_slow_1p08V_125C.lib)))
ECO_CHAIN_SPREAD = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_floorplan; print(check_floorplan.CHAIN_SPREAD)')
eco: layout
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_BUILD)/synth/seedeater.v
	python3 scripts/eco_cones.py --old $(FLOW_BUILD)/synth/seedeater.v --new $(ECO_BUILD)/synth/seedeater.v --layout $(FLOW_BUILD)/6_final.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/patch.tcl.new
	cmp -s $(ECO_BUILD)/patch.tcl.new $(ECO_BUILD)/patch.tcl || mv $(ECO_BUILD)/patch.tcl.new $(ECO_BUILD)/patch.tcl
	rm -f $(ECO_BUILD)/patch.tcl.new
	mkdir -p $(ECO_BUILD)/patched
	python3 scripts/eco_cones.py --old $(FLOW_BUILD)/synth/seedeater.v --new $(ECO_BUILD)/synth/seedeater.v --layout $(FLOW_BUILD)/synth/seedeater.v \
	    --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/patched/patch.tcl --patched $(ECO_BUILD)/patched/seedeater.v
	$(MAKE) --no-print-directory pnr-eco
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/
	python3 scripts/frozen_table.py --report $(ECO_BUILD)/eco.rpt --start build/flow/6_final.def --check signoff/seedeater_eco.frozen.toml
.PHONY: eco eco-layout

# The [frozen] table of the ECO's sign-off configuration, from the stage's report.
eco-frozen:
	python3 scripts/frozen_table.py --report $(ECO_BUILD)/eco.rpt --start build/flow/6_final.def --write signoff/seedeater_eco.frozen.toml
.PHONY: eco-frozen

# RELEASE 1.3 REBUILD
# The routed DEFs of R7 and R7e must have the checksums of the layouts that
# release 1.3 signed off.
rebuild-1.3:
	$(MAKE) --no-print-directory eco RELEASE=1.3
	cd build/flow && md5sum -c $(PROJECT_DIR)/eco/layouts.md5

# RELEASE 1.4 REBUILD
rebuild-1.4:
	$(MAKE) --no-print-directory layout RELEASE=1.4
	cd build/grade && md5sum -c $(PROJECT_DIR)/eco/layout_r8.md5
.PHONY: rebuild-1.3 rebuild-1.4
