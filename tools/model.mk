# REFERENCE MODEL
# Included by the Makefile after tools/sim.mk.
MODEL_LANES ?= 4 8 12
MODEL_CASES ?= $(sort $(basename $(notdir $(wildcard $(PROJECT_DIR)/tests/cases/*.hex))))
MODEL_BUILD ?= $(PROJECT_DIR)/build/model
MODEL_DIR = $(abspath $(MODEL_BUILD))
MODEL_DEFINES = $(shell python3 scripts/design_defines.py metal/design.json --rtl --bench)
MODEL_FIGURES = $(PROJECT_DIR)/tests/cases/cycle_counts.txt

# CYCLE FIGURES
# The workload test on slot 0 of every case at each lane count. The lane
# count reaches the design under the testbench through a defparam in a second
# top, because the testbench instantiates the block without parameters.
model-figures: $(RTL_FILES) tb/seedeater_tb.sv tb/seedeater_tb_tests.svh scripts/cycle_figures.py
	test -n "$(RTL_FILES)"
	rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	cd $(MODEL_DIR) && for lanes in $(MODEL_LANES); do \
	    printf 'module lanes_override;\n  defparam seedeater_tb.dut.LANES = %d;\nendmodule\n' $$lanes > lanes_$$lanes.sv; \
	    for name in $(MODEL_CASES); do \
	        $(SIM_RUN) $(MODEL_DEFINES) -I $(PROJECT_DIR)/tb $(abspath $(RTL_FILES)) $(PROJECT_DIR)/tb/seedeater_tb.sv lanes_$$lanes.sv \
	            --top seedeater_tb --top lanes_override +test=workload +slots=1 +cases=$$name \
	            +case_dir=$(PROJECT_DIR)/tests/cases > workload_$${lanes}_$$name.log 2>&1 \
	            || { tail -20 workload_$${lanes}_$$name.log; echo "run of $$name at $$lanes lanes failed"; exit 1; }; \
	        grep -h "ended:" workload_$${lanes}_$$name.log; \
	    done; \
	done
	python3 scripts/cycle_figures.py --out $(MODEL_FIGURES) $(MODEL_DIR)/workload_*.log

# The committed vectors against a fresh generation, and the schedule model
# against the committed figures.
model-check:
	python3 -m model.gen_cases --check
	python3 -m model.schedule --check $(MODEL_FIGURES)

.PHONY: model-figures model-check
