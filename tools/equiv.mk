# EQUIVALENCE AND CLONING CHECKS
# Included by the Makefile. The layout netlist is proved equal to the RTL in
# three eqcheck jobs, each a link of one chain:
#   rtl_to_synthesis    the RTL against the synthesis netlist, guided by the
#                       stages that synthesis writes
#   synthesis_to_merged the synthesis netlist against the layout netlist with
#                       its cloned registers merged back, register by register
#   merged_to_layout    that merged netlist against the layout netlist, with
#                       each clone paired with its source by hints
# Scan is held off (scan_en = 0) in the last two, and the scan outputs, which
# the RTL ties low and the layout stitches, are taken off both netlists there.
EQ_EXE ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 600
EQ_BUILD ?= $(PROJECT_DIR)/build/eq
NETLIST ?= $(FLOW_BUILD)/6_final.v
LAYOUT_DEF ?= $(FLOW_BUILD)/6_final.def
CLONE_LOG ?= $(FLOW_BUILD)/clone_broadcast.rpt
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/seedeater.v
SYNTH_STAGES ?= $(FLOW_BUILD)/synth/stages
EQ_RTL_NETLIST ?= $(SYNTH_NETLIST)
EQ_RTL_STAGES ?= $(SYNTH_STAGES)

EQ_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EQ_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(EQ_SRAMS),$(EQ_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
EQ_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,$(EQ_SRAMS),$(EQ_SRAM_DIR)/lef/$(sram).lef)
EQ_REFERENCE = $(EQ_BUILD)/reference/seedeater.v
RELEASE_RTL_FILES ?= $(RTL_FILES)
EQ_RTL_FILES ?= $(RELEASE_RTL_FILES)
EQ_DEFINES ?=

# A job folder holds its inputs in in/, as eqcheck wants them one level down.
# The job file is the template with the libraries, threads and budget filled in.
define eq_job
	rm -rf $(EQ_BUILD)/$(1)
	mkdir -p $(EQ_BUILD)/$(1)/in
	sed -e "s|@LIBRARIES@|$(shell echo $(EQ_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/equiv/$(2).yaml > $(EQ_BUILD)/$(1)/job.yaml
endef

# REFERENCE
# The RTL as word-level cells, nothing optimised.
# The identity wrapper is read as a box here, as synthesis does.
EQ_REFERENCE_BOXES ?=
$(EQ_REFERENCE): $(EQ_RTL_FILES)
	mkdir -p $(@D)
	gatesyn ref --top seedeater -G LANES=$(LANES) $(EQ_DEFINES) $(addprefix --blackbox ,$(EQ_REFERENCE_BOXES)) $(addprefix --lib ,$(EQ_LIBS)) \
	    -o $@ --findings $(@D)/findings.txt $(EQ_RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }

# EQUIVALENCE
equiv-inputs: $(EQ_REFERENCE)
	test -f $(NETLIST) && test -f $(SYNTH_NETLIST) && test -f $(EQ_RTL_NETLIST) && test -d $(EQ_RTL_STAGES)
	$(call eq_job,rtl_to_synthesis,rtl_to_synthesis)
	cp $(EQ_REFERENCE) $(EQ_REFERENCE).boxes $(EQ_BUILD)/rtl_to_synthesis/in/
	mv $(EQ_BUILD)/rtl_to_synthesis/in/seedeater.v $(EQ_BUILD)/rtl_to_synthesis/in/reference.v
	mv $(EQ_BUILD)/rtl_to_synthesis/in/seedeater.v.boxes $(EQ_BUILD)/rtl_to_synthesis/in/reference.v.boxes
	cp $(EQ_RTL_NETLIST) $(EQ_BUILD)/rtl_to_synthesis/in/synthesis.v
	cp -r $(EQ_RTL_STAGES) $(EQ_BUILD)/rtl_to_synthesis/in/stages
	$(call eq_job,synthesis_to_merged,synthesis_to_merged)
	python3 tools/equiv/strip_netlist.py $(SYNTH_NETLIST) $(EQ_BUILD)/synthesis_to_merged/in/synthesis.v --remove-port scan_out
	python3 tools/equiv/strip_netlist.py $(NETLIST) $(EQ_BUILD)/layout.v --remove-port scan_out
	python3 tools/equiv/merge_clones.py $(EQ_BUILD)/layout.v $(EQ_BUILD)/synthesis_to_merged/in/merged.v
	$(call eq_job,merged_to_layout,merged_to_layout)
	mkdir -p $(EQ_BUILD)/merged_to_layout/in/clones
	cp $(EQ_BUILD)/synthesis_to_merged/in/merged.v $(EQ_BUILD)/merged_to_layout/in/merged.v
	mv $(EQ_BUILD)/layout.v $(EQ_BUILD)/merged_to_layout/in/layout.v
	python3 tools/equiv/clone_hints.py $(EQ_BUILD)/merged_to_layout/in/layout.v $(EQ_BUILD)/merged_to_layout/in/clones/hints.lec

equiv: equiv-inputs
	status=0; \
	for job in rtl_to_synthesis synthesis_to_merged merged_to_layout; do \
	    EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/$$job || status=1; \
	done; \
	exit $$status

# The first two links alone: the RTL against synthesis, and synthesis
# against the layout netlist with its clones merged back.
equiv-synthesis: equiv-inputs $(EQ_EXTRA_INPUTS)
	status=0; \
	for job in rtl_to_synthesis synthesis_to_merged $(EQ_EXTRA_JOBS); do \
	    EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/$$job || status=1; \
	done; \
	exit $$status

# A copy of the layout netlist with one NAND turned into a NOR must fail the
# register-by-register job with a difference.
equiv-broken: equiv-inputs
	$(call eq_job,broken,synthesis_to_merged)
	cp $(EQ_BUILD)/synthesis_to_merged/in/synthesis.v $(EQ_BUILD)/broken/in/
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(EQ_BUILD)/merged_to_layout/in/layout.v > $(EQ_BUILD)/broken/layout.v
	! cmp -s $(EQ_BUILD)/broken/layout.v $(EQ_BUILD)/merged_to_layout/in/layout.v
	python3 tools/equiv/merge_clones.py $(EQ_BUILD)/broken/layout.v $(EQ_BUILD)/broken/in/merged.v
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh --expect-difference $(EQ_BUILD)/broken

# SURVIVING MUTANTS
# Each survivor of the sign-off draw is synthesized beside the RTL and the
# two netlists are compared from reset. Mutant 11, which the testbench
# catches at reg_rdata, must end with a difference.
EQ_MUTANTS ?= 19 95 102 105 106

equiv-mutants:
	status=0; \
	for mutant in $(EQ_MUTANTS); do \
	    EQ_EXE=$(EQ_EXE) EQ_LIBS="$(EQ_LIBS)" EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
	    tools/equiv/mutants/prove_mutant.sh $$mutant $(EQ_BUILD)/mutants || status=1; \
	done; \
	exit $$status

equiv-mutants-broken:
	EQ_EXE=$(EQ_EXE) EQ_LIBS="$(EQ_LIBS)" EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
	    tools/equiv/mutants/prove_mutant.sh --expect-difference 11 $(EQ_BUILD)/mutants

# CLONING REPORT
# The report also fails unless both proofs that cover the copies have passed:
# rtl_to_synthesis, and the equiv check of the sign-off run in CLONING_SIGNOFF
# from the synthesis netlist to the layout netlist on this DEF. It reads
# them and runs neither. merged_to_layout ends without an answer (exit 2),
# so it is not one of them.
CLONING_SIGNOFF ?= $(FLOW_BUILD)/signoff
cloning-report: $(EQ_REFERENCE)
	python3 scripts/cloning_report.py --def $(LAYOUT_DEF) --lef $(EQ_LEFS) --reference $(EQ_REFERENCE) \
	    --clone-log $(CLONE_LOG) --proof link:$(EQ_BUILD)/rtl_to_synthesis/report.json \
	    --proof signoff:$(CLONING_SIGNOFF)/report.json --out $(EQ_BUILD)/cloning_report.rpt

.PHONY: equiv-inputs equiv equiv-synthesis equiv-broken equiv-mutants equiv-mutants-broken cloning-report

# IDENTITY WRAPPER LINKS
# The block's synthesis reads the identity wrapper as a box, so the RTL is
# proved against the block netlist with the wrapper a box on both sides
# (rtl_to_synthesis), the wrapper's RTL against its own netlist, and the
# two modules against the netlist with the wrapper written into the block.
EQ_IDENTITY_DIR ?=
identity-inputs:
	test -f $(EQ_IDENTITY_DIR)/wrapper/id_straps.v && test -f $(EQ_IDENTITY_DIR)/seedeater_modules.v
	$(call eq_job,identity_wrapper,identity_wrapper)
	gatesyn ref --top id_straps $(EQ_DEFINES) $(addprefix --lib ,$(EQ_LIBS)) \
	    -o $(EQ_BUILD)/identity_wrapper/in/reference.v $(filter %/id_straps.sv,$(EQ_RTL_FILES)) \
	    > $(EQ_BUILD)/identity_wrapper/ref.log 2>&1 || { tail -20 $(EQ_BUILD)/identity_wrapper/ref.log; exit 1; }
	cp $(EQ_IDENTITY_DIR)/wrapper/id_straps.v $(EQ_BUILD)/identity_wrapper/in/wrapper.v
	$(call eq_job,identity_joined,synthesis_to_merged)
	cp $(EQ_IDENTITY_DIR)/seedeater_modules.v $(EQ_BUILD)/identity_joined/in/synthesis.v
	cp $(EQ_IDENTITY_DIR)/seedeater.v $(EQ_BUILD)/identity_joined/in/merged.v
.PHONY: identity-inputs
