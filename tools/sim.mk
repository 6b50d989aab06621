# NETLIST SIMULATION
# Included by the Makefile after tools/flow.mk. Every target here fails when
# the netlist, the chain report or the simulator is missing.
SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
NETLIST ?= $(FLOW_BUILD)/6_final.v
CHAIN_REPORT ?= $(FLOW_BUILD)/scan_chains.rpt
SIM_BUILD ?= $(FLOW_BUILD)/sim
SIM_DIR = $(abspath $(SIM_BUILD))

# Cell and macro models from the kit, in four states without timing.
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODEL = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACRO_MODELS = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v)
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_CELL_MODEL) \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_MACRO_MODELS)
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -nospecify --timescale 1ns/1ps +define+FUNCTIONAL --seed $(SIM_SEED) $(addprefix -v ,$(SIM_MODELS))
BREAK_NETLIST = python3 $(PROJECT_DIR)/scripts/break_netlist.py --models $(SIM_CELL_MODEL) $(SIM_MACRO_MODELS)

# sim_pass TOP, DESIGN FILES, PLUSARGS, LOG, PASS LINE
define sim_pass
	cd $(SIM_DIR) && $(SIM_RUN) $(2) $(PROJECT_DIR)/tb/$(1).sv --top $(1) $(3) > $(4) 2>&1 \
	    || { tail -30 $(4); echo "$(1) failed, see $(4)"; exit 1; }
	grep -q "$(5)" $(4) || { tail -30 $(4); echo "$(1) ended without '$(5)', see $(4)"; exit 1; }
	tail -3 $(4)
endef

# sim_fail TOP, DESIGN FILES, PLUSARGS, LOG, FAIL LINE
# Passes only where the run exits with an error and the testbench says why,
# so that a copy that does not build or times out is not taken as caught.
define sim_fail
	cd $(SIM_DIR) && { $(SIM_RUN) $(2) $(PROJECT_DIR)/tb/$(1).sv --top $(1) $(3) > $(4) 2>&1; \
	    status=$$?; [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$(5)" $(4); } \
	    || { tail -30 $(4); echo "$(1) did not catch the fault in $(2), see $(4)"; exit 1; }
	grep -E "ERROR|FAIL" $(4) | grep -v "^ *Time" | head -6
endef

$(SIM_DIR):
	mkdir -p $@

# SCAN SHIFT
scan-shift: $(NETLIST) $(CHAIN_REPORT) tb/scan_shift_tb.sv | $(SIM_DIR)
	$(call sim_pass,scan_shift_tb,$(abspath $(NETLIST)),+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_shift.log,scan shift: PASS)

# One chain a flop short, and two chains with their middle links exchanged.
scan-shift-broken: $(NETLIST) $(CHAIN_REPORT) tb/scan_shift_tb.sv scripts/break_netlist.py | $(SIM_DIR)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/scan_skip_flop.v --skip-flop 3
	$(call sim_fail,scan_shift_tb,$(SIM_DIR)/scan_skip_flop.v,+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_skip_flop.log,scan shift: FAIL)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/scan_swap_links.v --swap-links 1 2
	$(call sim_fail,scan_shift_tb,$(SIM_DIR)/scan_swap_links.v,+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_swap_links.log,scan shift: FAIL)

# FOUR STATES
four-state: $(NETLIST) tb/four_state_tb.sv | $(SIM_DIR)
	$(call sim_pass,four_state_tb,$(abspath $(NETLIST)),,$(SIM_DIR)/four_state.log,four-state: PASS)

four-state-broken: $(NETLIST) tb/four_state_tb.sv scripts/break_netlist.py | $(SIM_DIR)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/free_reset.v --free-reset sym_valid
	$(call sim_fail,four_state_tb,$(SIM_DIR)/free_reset.v,,$(SIM_DIR)/four_state_broken.log,four-state: FAIL)

# The RTL's assertions are left out: in the first cycles the synchronized
# reset is still unknown, and disable iff (!rst_n) does not hold them off.
four-state-rtl: $(RTL_FILES) tb/four_state_tb.sv | $(SIM_DIR)
	test -n "$(RTL_FILES)"
	$(call sim_pass,four_state_tb,$(abspath $(RTL_FILES)),,$(SIM_DIR)/four_state_rtl.log,four-state: PASS)

.PHONY: scan-shift scan-shift-broken four-state four-state-broken four-state-rtl
