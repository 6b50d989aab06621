# SPARE CELLS AND ID TIES
# Layout R9's own stage inputs and the check of its spares and ID pairs
# after each stage. Included by the Makefile after tools/flow.mk.
SPARE_DIR = $(FLOW_BUILD)/spares
SPARE_ID_BITS ?= 32

# The stage checksums of tools/flow.mk do not list R9's own hooks, so they
# are kept here beside them under a name of their own.
SPARE_STAGE_INPUTS = \
    2_1_floorplan:flow/config_grade.mk,flow/config_spare.mk,flow/spare_id_ties.tcl \
    3_4_place_resized:flow/spare_stage.tcl,flow/spare_cells.tcl,scripts/spare_plan.py
pnr-spare-stale:
	@mkdir -p $(ORFS_RESULTS)
	@for entry in $(SPARE_STAGE_INPUTS); do \
	    stage=$${entry%%:*}; \
	    sum=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha256sum | cut -c1-64) || exit 1; \
	    if [ -f $(ORFS_RESULTS)/$$stage.odb ] && [ "$$(cat $(ORFS_RESULTS)/$$stage.spare_inputs 2>/dev/null)" != "$$sum" ]; then \
	        echo "spare inputs of $$stage changed: it runs again"; rm -f $(ORFS_RESULTS)/$$stage.odb; \
	    fi; \
	    echo $$sum > $(ORFS_RESULTS)/$$stage.spare_inputs; \
	done

# Stage databases as DEF, for the check.
SPARE_DEF_STAGES = 2_floorplan 3_place 4_cts 5_route
pnr-spare-defs:
	for stage in $(SPARE_DEF_STAGES); do \
	    [ -f $(ORFS_RESULTS)/$$stage.odb ] || continue; \
	    (cd $(ORFS_RESULTS) && STAGE=$$stage $(PNR_EXE) -threads $(PNR_THREADS) -exit $(PROJECT_DIR)/flow/stage_def.tcl) \
	        > $(FLOW_BUILD)/stage_def.log 2>&1 || { tail -20 $(FLOW_BUILD)/stage_def.log; exit 1; }; \
	done

# check-spares-floorplan, -place, -cts, -route and -final each read their
# stage's DEF; a DEF that is missing fails the check.
spare_def_floorplan = $(FLOW_BUILD)/2_floorplan.def
spare_def_place = $(FLOW_BUILD)/3_place.def
spare_def_cts = $(FLOW_BUILD)/4_cts.def
spare_def_route = $(FLOW_BUILD)/5_route.def
spare_def_final = $(ORFS_RESULTS)/6_final.def
check-spares-%:
	python3 scripts/check_spares.py --stage $* --def $(spare_def_$*) --id-bits $(SPARE_ID_BITS) \
	    $(if $(filter-out floorplan,$*),--manifest $(SPARE_DIR)/manifest.txt --chains $(FLOW_BUILD)/scan_chains.rpt) \
	    --lef $(STDCELL_LEF) $(SRAM_LEFS) | tee $(FLOW_BUILD)/check_spares_$*.txt

check-spares: check-spares-floorplan check-spares-place check-spares-cts check-spares-route check-spares-final
.PHONY: pnr-spare-stale pnr-spare-defs check-spares
