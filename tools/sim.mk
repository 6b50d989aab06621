# NETLIST SIMULATION
# Included by the Makefile after tools/flow.mk. Every target here fails when
# the netlist, the chain report or the simulator is missing.
SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600
NETLIST ?= $(FLOW_BUILD)/6_final.v
CHAIN_REPORT ?= $(FLOW_BUILD)/scan_chains.rpt
SIM_RTL_FILES ?= $(RELEASE_RTL_FILES)
SIM_TB_DIR ?= $(PROJECT_DIR)/tb
SIM_BUILD ?= $(FLOW_BUILD)/sim
SIM_DIR = $(abspath $(SIM_BUILD))

# Cell and macro models from the kit, in four states without timing.
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODEL = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACRO_MODELS = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_1024x32_c2_bm_bist.v)
SIM_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_CELL_MODEL) \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_MACRO_MODELS)
# Release 1.5's RTL and bench take the identity from a design file's defines.
SIM_DEFINES ?=
SIM_RUN = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    -nospecify --timescale 1ns/1ps +define+FUNCTIONAL $(SIM_DEFINES) --seed $(SIM_SEED) $(addprefix -v ,$(SIM_MODELS))
BREAK_NETLIST = python3 $(PROJECT_DIR)/scripts/break_netlist.py --models $(SIM_CELL_MODEL) $(SIM_MACRO_MODELS)

# sim_pass TOP, DESIGN FILES, PLUSARGS, LOG, PASS LINE
define sim_pass
	cd $(SIM_DIR) && $(SIM_RUN) $(2) $(SIM_TB_DIR)/$(1).sv --top $(1) $(3) > $(4) 2>&1 \
	    || { tail -30 $(4); echo "$(1) failed, see $(4)"; exit 1; }
	grep -q "$(5)" $(4) || { tail -30 $(4); echo "$(1) ended without '$(5)', see $(4)"; exit 1; }
	tail -3 $(4)
endef

# sim_fail TOP, DESIGN FILES, PLUSARGS, LOG, FAIL LINE
# Passes only where the run exits with an error and the testbench says why,
# so that a copy that does not build or times out is not taken as caught.
define sim_fail
	cd $(SIM_DIR) && { $(SIM_RUN) $(2) $(SIM_TB_DIR)/$(1).sv --top $(1) $(3) > $(4) 2>&1; \
	    status=$$?; [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$(5)" $(4); } \
	    || { tail -30 $(4); echo "$(1) did not catch the fault in $(2), see $(4)"; exit 1; }
	grep -E "ERROR|FAIL" $(4) | grep -v "^ *Time" | head -6
endef

$(SIM_DIR):
	mkdir -p $@

# SCAN SHIFT
scan-shift: $(NETLIST) $(CHAIN_REPORT) $(SIM_TB_DIR)/scan_shift_tb.sv | $(SIM_DIR)
	$(call sim_pass,scan_shift_tb,$(abspath $(NETLIST)),+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_shift.log,scan shift: PASS)

# One chain a flop short, and two chains with their middle links exchanged.
scan-shift-broken: $(NETLIST) $(CHAIN_REPORT) $(SIM_TB_DIR)/scan_shift_tb.sv scripts/break_netlist.py | $(SIM_DIR)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/scan_skip_flop.v --skip-flop 3
	$(call sim_fail,scan_shift_tb,$(SIM_DIR)/scan_skip_flop.v,+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_skip_flop.log,scan shift: FAIL)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/scan_swap_links.v --swap-links 1 2
	$(call sim_fail,scan_shift_tb,$(SIM_DIR)/scan_swap_links.v,+chain_report=$(abspath $(CHAIN_REPORT)),$(SIM_DIR)/scan_swap_links.log,scan shift: FAIL)

# FOUR STATES
four-state: $(NETLIST) $(SIM_TB_DIR)/four_state_tb.sv | $(SIM_DIR)
	$(call sim_pass,four_state_tb,$(abspath $(NETLIST)),,$(SIM_DIR)/four_state.log,four-state: PASS)

four-state-broken: $(NETLIST) $(SIM_TB_DIR)/four_state_tb.sv scripts/break_netlist.py | $(SIM_DIR)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/free_reset.v --free-reset sym_valid
	$(call sim_fail,four_state_tb,$(SIM_DIR)/free_reset.v,,$(SIM_DIR)/four_state_broken.log,four-state: FAIL)

# The netlist again, with the bench expecting the identity of another
# build's design file, must fail at the identity read.
WRONG_ID_DESIGN ?=
four-state-wrong-id: $(NETLIST) $(SIM_TB_DIR)/four_state_tb.sv | $(SIM_DIR)
	test -n "$(WRONG_ID_DESIGN)"
	$(MAKE) --no-print-directory four-state-expect-wrong-id IDENTITY_DESIGN=$(WRONG_ID_DESIGN)

four-state-expect-wrong-id:
	$(call sim_fail,four_state_tb,$(abspath $(NETLIST)),,$(SIM_DIR)/four_state_wrong_id.log,four-state: ID reads)

# The RTL's assertions are left out: in the first cycles the synchronized
# reset is still unknown, and disable iff (!rst_n) does not hold them off.
four-state-rtl: $(SIM_RTL_FILES) $(SIM_TB_DIR)/four_state_tb.sv | $(SIM_DIR)
	test -n "$(SIM_RTL_FILES)"
	$(call sim_pass,four_state_tb,$(abspath $(SIM_RTL_FILES)),,$(SIM_DIR)/four_state_rtl.log,four-state: PASS)

# SRAM PIN TRACE
# The bench's workload for two timeslots, so that both stream bank pairs are
# used, with a probe on every macro. The netlist must drive the same inputs
# into each macro as the RTL does, in every cycle.
SRAM_TRACE_MACROS = 10
SRAM_TRACE_MIN_CYCLES = 112144                  # two timeslots of 56,072 cycles at four lanes
SRAM_TRACE_PLUSARGS = +test=workload +slots=2 +case_dir=$(PROJECT_DIR)/tests/cases
SRAM_TRACE_BENCH = +incdir+$(SIM_TB_DIR) $(SIM_TB_DIR)/seedeater_tb.sv
SRAM_TRACE_RTL = $(SIM_DIR)/sram_trace_rtl.trace
COMPARE_SRAM_TRACE = python3 $(PROJECT_DIR)/scripts/compare_sram_trace.py \
    --macros $(SRAM_TRACE_MACROS) --min-cycles $(SRAM_TRACE_MIN_CYCLES)

# sram_trace NAME, DESIGN FILES: writes $(SIM_DIR)/NAME.trace
# The file is removed first, so that a run that stops early leaves none.
define sram_trace
	rm -f $(SIM_DIR)/$(1).trace
	$(call sim_pass,sram_trace_tb,$(2) $(SRAM_TRACE_BENCH),$(SRAM_TRACE_PLUSARGS) +trace=$(SIM_DIR)/$(1).trace,$(SIM_DIR)/$(1).log,BENCH PASS)
endef

# sram_trace_differs NAME: passes only where the comparison ran to its end
# and found traces that differ, so that a short or unreadable trace does not
# count as caught.
define sram_trace_differs
	$(COMPARE_SRAM_TRACE) $(SRAM_TRACE_RTL) $(SIM_DIR)/$(1).trace > $(SIM_DIR)/$(1).compare 2>&1; \
	    status=$$?; [ $$status -eq 1 ] && grep -q "instance-cycles differ" $(SIM_DIR)/$(1).compare \
	    || { cat $(SIM_DIR)/$(1).compare; echo "$(1): the trace comparison did not catch the fault"; exit 1; }
	grep -A3 "instance-cycles differ" $(SIM_DIR)/$(1).compare
endef

$(SRAM_TRACE_RTL): $(SIM_RTL_FILES) $(SIM_TB_DIR)/sram_trace_tb.sv $(SIM_TB_DIR)/seedeater_tb.sv $(SIM_TB_DIR)/seedeater_tb_tests.svh \
    tests/cases/sustained_mixed.hex | $(SIM_DIR)
	test -n "$(SIM_RTL_FILES)"
	$(call sram_trace,sram_trace_rtl,$(abspath $(SIM_RTL_FILES)))

sram-trace: $(SRAM_TRACE_RTL) $(NETLIST) scripts/compare_sram_trace.py | $(SIM_DIR)
	$(call sram_trace,sram_trace_netlist,$(abspath $(NETLIST)))
	$(COMPARE_SRAM_TRACE) $(SRAM_TRACE_RTL) $(SIM_DIR)/sram_trace_netlist.trace

# Two address bits of a factor bank exchanged, which the bench cannot see,
# because every read and write goes through the same exchange. And the
# write and chip enables of a matched-filter bank exchanged, on which the
# bench reports errors, so that run is not held to a pass.
sram-trace-broken: $(SRAM_TRACE_RTL) $(NETLIST) scripts/compare_sram_trace.py scripts/break_netlist.py | $(SIM_DIR)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/sram_swap_address.v \
	    --swap-pins 'u_core.u_factor_bank[2].u_macro' 'A_ADDR[3]' 'A_ADDR[4]'
	$(call sram_trace,sram_swap_address,$(SIM_DIR)/sram_swap_address.v)
	$(call sram_trace_differs,sram_swap_address)
	$(BREAK_NETLIST) --netlist $(NETLIST) --out $(SIM_DIR)/sram_swap_enable.v \
	    --swap-pins 'u_stream_banks.u_mf_bank[1].u_sram.u_macro' A_WEN A_MEN
	rm -f $(SIM_DIR)/sram_swap_enable.trace
	-cd $(SIM_DIR) && $(SIM_RUN) $(SIM_DIR)/sram_swap_enable.v $(SRAM_TRACE_BENCH) $(SIM_TB_DIR)/sram_trace_tb.sv \
	    --top sram_trace_tb $(SRAM_TRACE_PLUSARGS) +trace=$(SIM_DIR)/sram_swap_enable.trace > $(SIM_DIR)/sram_swap_enable.log 2>&1
	$(call sram_trace_differs,sram_swap_enable)

.PHONY: scan-shift scan-shift-broken four-state four-state-broken four-state-wrong-id four-state-expect-wrong-id four-state-rtl sram-trace sram-trace-broken
