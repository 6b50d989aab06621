# SYNTHESIS, LAYOUT AND SIMULATION COMMANDS
# Included by the Makefile; everything that names the team's tools stays here.
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
IMAGE_EXE ?= openroad
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
comma = ,
space = $(subst x,,x x)
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC ?= $(PROJECT_DIR)/flow/seedeater_func.sdc
SHIFT_SDC ?= $(PROJECT_DIR)/flow/seedeater_shift.sdc
FLOW_RTL_FILES ?= $(RTL_FILES)
FLOW_FLOORPLAN_FILES ?=
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/seedeater/$(FLOW_VARIANT)
ORFS_LOGS = $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/seedeater/$(FLOW_VARIANT)
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
    WORK_HOME=$(FLOW_BUILD)/orfs \
    PROJECT_DIR=$(PROJECT_DIR) FLOW_BUILD=$(FLOW_BUILD) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# SYNTHESIS
# synthesize RTL FILES, into the target's folder
define synthesize
	mkdir -p $(@D)
	SYNTH_OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LANES=$(LANES) SDC_MODE=flow \
	SYNTH_FILES="$(abspath $(1))" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(@D)/synth.log
endef

ifeq ($(SYNTH_IDENTITY),)
$(FLOW_BUILD)/synth/seedeater.v: $(FLOW_RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	$(call synthesize,$(FLOW_RTL_FILES))
else
# The block with the identity wrapper as a box, and the wrapper
# on its own with the identity of a design file. The wrapper's ties are then
# written into the block under the instance's name, since laypnr names the
# cells of a linked module with a '/' that its own SPEF cannot be read back
# by. Built with a recorded run's choices, the block comes out as that run's.
IDENTITY_RTL = $(filter %/id_straps.sv,$(FLOW_RTL_FILES))
BLOCK_RTL_FILES = $(filter-out %/id_straps.sv,$(FLOW_RTL_FILES))
IDENTITY_SCRIPTS = tools/synth.tcl tools/synth_id.tcl tools/synth_id_straps.tcl scripts/design_defines.py scripts/inline_wrapper.py
# synthesize_identity DESIGN FILE, CHOICES: into the target's folder
define synthesize_identity
	test -n "$(IDENTITY_RTL)"
	mkdir -p $(@D)/block $(@D)/wrapper
	printf '// Ports of the identity wrapper, which the block reads as a box.\nmodule id_straps (\n  output logic [31:0] id\n);\nendmodule\n' \
	    > $(@D)/block/id_straps_box.sv
	SYNTH_OUT_DIR=$(@D)/block PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_LANES=$(LANES) SDC_MODE=flow \
	SYNTH_FILES="$(abspath $(BLOCK_RTL_FILES)) $(@D)/block/id_straps_box.sv" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(2) \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth_id.tcl > $(@D)/block/synth.log 2>&1 \
	    || { tail -20 $(@D)/block/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-063|worst slack" $(@D)/block/synth.log
	SYNTH_OUT_DIR=$(@D)/wrapper PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_FILES="$(abspath $(IDENTITY_RTL))" \
	SYNTH_DEFINES="$$(python3 scripts/design_defines.py $(1) --rtl --style plain)" \
	    $(SYNTH_EXE) tools/synth_id_straps.tcl > $(@D)/wrapper/synth.log 2>&1 \
	    || { tail -20 $(@D)/wrapper/synth.log; exit 1; }
	test $$(grep -c "^  sg13g2_tie" $(@D)/wrapper/id_straps.v) -eq 64
	cat $(@D)/block/seedeater.v $(@D)/wrapper/id_straps.v > $(@D)/seedeater_modules.v
	python3 scripts/inline_wrapper.py --netlist $(@D)/seedeater_modules.v --module id_straps --out $@.new
	mv $@.new $@
endef

$(FLOW_BUILD)/synth/seedeater.v: $(FLOW_RTL_FILES) $(FUNC_SDC) $(SYNTH_IDENTITY) $(IDENTITY_SCRIPTS)
	$(call synthesize_identity,$(SYNTH_IDENTITY),)

endif

# LAYOUT STAGES
# The stock flow takes the netlist as given; its own synthesis step is skipped.
# The stock flow goes by file dates, so the copies are refreshed only when
# their content changes.
$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_BUILD)/synth/seedeater.v $(FUNC_SDC)
	mkdir -p $(@D)
	cmp -s $(FLOW_BUILD)/synth/seedeater.v $@ || cp $(FLOW_BUILD)/synth/seedeater.v $@
	cmp -s $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc || cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

# The stock flow does not know the project's hooks and generated settings.
# The grade's settings file includes release 1.3's, so a stage sees both.
# Each stage keeps a checksum of its inputs beside its database: when the
# content changes, the database is removed and the flow resumes from there.
FLOW_CONFIG_FILES = $(subst $(space),$(comma),$(sort flow/config.mk $(FLOW_CONFIG)))
STAGE_INPUTS = \
    1_synth:$(ORFS_RESULTS)/1_2_yosys.v,$(ORFS_RESULTS)/1_2_yosys.sdc \
    2_1_floorplan:$(FLOW_CONFIG_FILES),$(FLOW_BUILD)/floorplan/floorplan.mk,$(FLOW_BUILD)/floorplan/io.tcl,$(FLOW_BUILD)/floorplan/macros.tcl,$(FUNC_SDC)$(addprefix $(comma),$(FLOW_FLOORPLAN_FILES)) \
    2_3_floorplan_tapcell:flow/tapcell.tcl \
    2_4_floorplan_pdn:flow/pdn.tcl,flow/scan_replace.tcl \
    3_4_place_resized:flow/place_stage.tcl,flow/clone_broadcast.tcl,flow/broadcast_loads.tcl,flow/scan_stitch.tcl \
    3_5_place_dp:flow/repair_placed.tcl,flow/broadcast_loads.tcl \
    4_1_cts:flow/cts_stage.tcl,flow/sram_clock_lead.tcl \
    5_2_route:flow/detail_route_stage.tcl,flow/eco_stage.tcl,flow/broadcast_loads.tcl
pnr-stale:
	@mkdir -p $(ORFS_RESULTS)
	@for entry in $(STAGE_INPUTS); do \
	    stage=$${entry%%:*}; \
	    sum=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha256sum | cut -c1-64) || exit 1; \
	    if [ -f $(ORFS_RESULTS)/$$stage.odb ] && [ "$$(cat $(ORFS_RESULTS)/$$stage.inputs 2>/dev/null)" != "$$sum" ]; then \
	        echo "inputs of $$stage changed: it runs again"; rm -f $(ORFS_RESULTS)/$$stage.odb; \
	    fi; \
	    echo $$sum > $(ORFS_RESULTS)/$$stage.inputs; \
	done

FLOW_EXTRA_STALE ?=
pnr-floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/floorplan/floorplan.mk pnr-stale $(FLOW_EXTRA_STALE)
	$(ORFS_MAKE) floorplan

pnr-place: pnr-floorplan
	$(ORFS_MAKE) place

pnr-cts: pnr-place
	$(ORFS_MAKE) cts

# Global route alone, where floorplan and grid changes are judged.
pnr-grt: pnr-cts
	$(ORFS_MAKE) grt

pnr-grt-report:
	cd $(ORFS_RESULTS) && REPORT_DIR=$(FLOW_BUILD)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/report_grt.tcl \
	    > $(FLOW_BUILD)/report_grt.log 2>&1 || { tail -20 $(FLOW_BUILD)/report_grt.log; exit 1; }
	cat $(FLOW_BUILD)/reports/grt_summary.rpt

pnr-route: pnr-cts
	$(ORFS_MAKE) route

pnr-final: pnr-route
	$(ORFS_MAKE) finish

# Each stage's database is also written as DEF, which the open tools and the
# sign-off command read.
PNR_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place
pnr-defs:
	for stage in $(PNR_STAGES); do \
	    (cd $(ORFS_RESULTS) && STAGE=$$stage $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/stage_def.tcl) \
	        > $(FLOW_BUILD)/stage_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/stage_def.log; exit 1; }; \
	done

pnr-timing:
	cd $(ORFS_RESULTS) && SDC_MODE=flow REPORT_DIR=$(FLOW_BUILD)/reports PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/report_placed.tcl \
	    > $(FLOW_BUILD)/report_placed.log 2>&1 || { tail -20 $(FLOW_BUILD)/report_placed.log; exit 1; }

IMAGE_DEF ?= $(FLOW_BUILD)/6_final.def
image:
	QT_QPA_PLATFORM=offscreen DEF=$(IMAGE_DEF) IMAGE=$(FLOW_BUILD)/layout.png \
	    $(IMAGE_EXE) -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 || { tail $(FLOW_BUILD)/image.log; exit 1; }

.PHONY: pnr-entry-timing pnr-stale pnr-floorplan pnr-place pnr-cts pnr-grt pnr-grt-report pnr-route pnr-final pnr-clock-report pnr-views pnr-defs pnr-timing image

# The routed layout that the reports and views read.
LAYOUT_RESULTS ?= $(ORFS_RESULTS)

# CLOCK REPORT
# One session a corner, on the routed layout and its extracted parasitics.
pnr-clock-report:
	for corner in slow fast; do \
	    (cd $(LAYOUT_RESULTS) && CORNER=$$corner STAGE=6_final SPEF=6_final.spef RESULTS_DIR=. PLATFORM_DIR=$(PLATFORM_DIR) \
	        CLOCK_REPORT=$(FLOW_BUILD)/clock_$$corner.rpt $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/clock_report.tcl) \
	        > $(FLOW_BUILD)/clock_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/clock_$$corner.log; exit 1; }; \
	done
	cat $(FLOW_BUILD)/clock_slow.rpt $(FLOW_BUILD)/clock_fast.rpt

# ENTRY GATE TIMING
# One session a corner, on the global-route database.
pnr-entry-timing:
	for corner in slow fast; do \
	    (cd $(ORFS_RESULTS) && CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/entry_timing.tcl) \
	        > $(FLOW_BUILD)/entry_timing_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/entry_timing_$$corner.log; exit 1; }; \
	    grep " pins, " $(FLOW_BUILD)/entry_timing_$$corner.log; \
	done

# WORST PATHS
# The worst setup path of each ep stage and of the path into the factor
# banks in a session at the slow corner on the sign-off run's parasitics,
# then a summary of those and of the sign-off run's own worst setup (slow)
# and hold (fast) paths in the func mode.
PATH_DIR = $(FLOW_BUILD)/reports
SIGNOFF_TIMING = $(SIGNOFF_OUT)/timing/func
pnr-path-report:
	mkdir -p $(PATH_DIR)
	python3 scripts/balance.py $(SIGNOFF_OUT) --period $(CORE_PERIOD_NS) --endpoints $(PATH_DIR)/stage_ends.txt > $(PATH_DIR)/balance.txt || true
	test "$$(wc -l < $(PATH_DIR)/stage_ends.txt)" -eq 7 || { cat $(PATH_DIR)/balance.txt; exit 1; }
	cd $(LAYOUT_RESULTS) && RESULTS_DIR=. PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    ENDPOINTS=$(PATH_DIR)/stage_ends.txt PATH_REPORT=$(PATH_DIR)/stage_paths.rpt \
	    $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/path_report.tcl \
	    > $(FLOW_BUILD)/path_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/path_report.log; exit 1; }
	{ python3 scripts/path_summary.py $(SIGNOFF_TIMING)/slow_*/setup.rpt --group core_clk --count 5 && \
	  python3 scripts/path_summary.py $(SIGNOFF_TIMING)/fast_*/hold.rpt --count 5 && \
	  python3 scripts/path_summary.py $(PATH_DIR)/stage_paths.rpt; } > $(PATH_DIR)/worst_paths.txt \
	    || { cat $(PATH_DIR)/worst_paths.txt; exit 1; }
	cat $(PATH_DIR)/worst_paths.txt
.PHONY: pnr-path-report

# NEAR AND FAILING ENDPOINTS
# Every core_clk endpoint below SLACK_LIMIT at the slow corner, under this
# build's constraints and period, sorted by path class.
SLACK_LIMIT ?= 0.3
SLACK_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
pnr-slack-classes:
	mkdir -p $(PATH_DIR)
	cd $(LAYOUT_RESULTS) && RESULTS_DIR=. PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(SLACK_SPEF) SLACK_LIMIT=$(SLACK_LIMIT) \
	    REPORT=$(PATH_DIR)/slack_classes.txt $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/slack_classes.tcl \
	    > $(FLOW_BUILD)/slack_classes.log 2>&1 || { tail -20 $(FLOW_BUILD)/slack_classes.log; exit 1; }
	grep "^worst slack\|^tns" $(FLOW_BUILD)/slack_classes.log
	python3 scripts/slack_classes.py $(PATH_DIR)/slack_classes.txt
.PHONY: pnr-slack-classes

# HOLD AT THE WEST INPUTS
pnr-input-hold:
	cd $(LAYOUT_RESULTS) && RESULTS_DIR=. PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	    $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/input_hold.tcl \
	    > $(FLOW_BUILD)/input_hold.log 2>&1 || { tail -20 $(FLOW_BUILD)/input_hold.log; exit 1; }
	grep "^input hold: " $(FLOW_BUILD)/input_hold.log | grep -c "ns" | grep -qx 2 || { tail -20 $(FLOW_BUILD)/input_hold.log; exit 1; }
	grep "^input hold: " $(FLOW_BUILD)/input_hold.log
.PHONY: pnr-input-hold

# HAND-OFF VIEWS
# Each corner's parasitics, timing model and (at the slow corner) abstract are
# written in a laypnr session of its own, since with both corners loaded the
# fast model takes the slow clock-to-output times. The models are written
# from the constraints as scripts/model_sdc.py copies them, with the resets
# and test controls as clocked checks. The abstract is then opened over the
# process monitor keep-out.
VIEW_DIR = $(FLOW_BUILD)/views
VIEW_WORK = $(FLOW_BUILD)/view_sessions
# Each mode's hand-off constraints are the block's constraints as the timer
# holds them after reading them in that mode at the build's period, with
# the port budgets taken on the slow view's parasitics. So each file sets
# its own mode and period and reads no variable or helper. laypnr's banner
# line goes, as it names the build the tool came from.
HANDOFF_SDC = for mode in func shift; do \
	    (cd $(VIEW_WORK) && env RESULTS_DIR=$(LAYOUT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(VIEW_DIR)/seedeater_slow.spef HANDOFF=1 \
	        MODE=$$mode SDC=$(FUNC_SDC) PERIOD=$(CORE_PERIOD_NS) OUT=$(VIEW_WORK)/seedeater_$$mode.sdc \
	        $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/write_constraints.tcl) \
	        > $(VIEW_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEW_WORK)/sdc_$$mode.log; exit 1; }; \
	    grep -v "^\# generated-by: " $(VIEW_WORK)/seedeater_$$mode.sdc > $(VIEW_DIR)/seedeater_$$mode.sdc || exit 1; \
	done
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
pnr-views:
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	python3 scripts/model_sdc.py --sdc $(FUNC_SDC) --out $(VIEW_WORK)/model.sdc
	for corner in slow fast; do \
	    rules=$$(if [ $$corner = slow ]; then echo max; else echo min; fi); \
	    python3 scripts/corner_rules.py --nominal $(PLATFORM_DIR)/rcx_patterns.rules \
	        --kit-nominal $(KIT_RULES)/ihp-sg13g2.nom.magic.rules --kit-corner $(KIT_RULES)/ihp-sg13g2.$$rules.magic.rules \
	        --out $(VIEW_WORK)/$$corner.rules || exit 1; \
	    lef=$$(if [ $$corner = slow ]; then echo ABSTRACT_LEF=$(VIEW_WORK)/seedeater.lef; fi); \
	    env CORNER=$$corner VIEW_DIR=$(VIEW_DIR) RESULTS_DIR=$(LAYOUT_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	        EXTRACTION_RULES=$(VIEW_WORK)/$$corner.rules MODEL_SDC=$(VIEW_WORK)/model.sdc $$lef \
	        $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/write_views.tcl \
	        > $(VIEW_WORK)/$$corner.log 2>&1 || { tail -20 $(VIEW_WORK)/$$corner.log; exit 1; }; \
	done
	python3 scripts/lef_keepout.py --lef $(VIEW_WORK)/seedeater.lef --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	    --out $(VIEW_DIR)/seedeater.lef
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEW_DIR)/seedeater.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEW_DIR)/seedeater.v
	$(HANDOFF_SDC)
	ls -l $(VIEW_DIR)

# HAND-OFF CONSTRAINTS CHECK
# The views' constraints of each mode, read alone and after the other
# mode's file in one session, against the block's constraints sourced in
# that mode, on the slow view's parasitics. The files as first written,
# with the period and mode set ahead of the block's constraints, must fail.
HANDOFF_CHECK_DIR = $(FLOW_BUILD)/check_handoff_sdc
pnr-check-handoff-sdc:
	python3 scripts/check_handoff_sdc.py --func $(VIEW_DIR)/seedeater_func.sdc --shift $(VIEW_DIR)/seedeater_shift.sdc \
	    --source $(FUNC_SDC) --period $(CORE_PERIOD_NS) --layout $(LAYOUT_RESULTS) --spef $(VIEW_DIR)/seedeater_slow.spef \
	    --platform $(PLATFORM_DIR) --timer "$(PNR_EXE)" --threads $(PNR_THREADS) --work $(HANDOFF_CHECK_DIR) --selftest
.PHONY: pnr-check-handoff-sdc

# TOOL CHECK
check-tools:
	for tool in gatesyn laypnr poppy eqcheck openroad klayout signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
.PHONY: check-tools
