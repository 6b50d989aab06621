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
REL_FILES ?= $(RTL_FILES)
EQ_RTL_FILES ?= $(RELEASE_RTL_FILES)
EQ_DEFINES ?=
# The 1.2 sources, against which the release proofs compare
EQ_REL12_DIR ?= $(CURDIR)
REL12_RTL_FILES ?= $(abspath $(REL_FILES))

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
# Release 1.5 reads its identity wrapper as a box here, as its synthesis does.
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

# RELEASE RTL
# The RTL against that of release 1.1, from reset, in links of their own.
# A unit with more clock gates than in 1.1 is compared with its 1.1 version
# at its own level, and the rest of the block is compared on both clocks
# with the 1.1 units put back. The whole block as one job found no relation
# between the registers within 622 s. Each RTL is read by Yosys and
# flattened to generic gates, with the SRAMs and the clock gate cell as
# boxes; the release RTL is taken from git into the build folder. The
# checker takes a library clock gate for the enable of the registers behind
# it, and scan_en is held low, so a gated register loads when its gate's
# enable is high at the clock edge and holds otherwise.
EQ_RELEASE ?= 43fd97a
EQ_RELEASE_BUILD = $(EQ_BUILD)/release_rtl
EQ_RELEASE_RTL = $(EQ_RELEASE_BUILD)/rtl_$(EQ_RELEASE)
EQ_UNITS = $(EQ_RELEASE_BUILD)/units.txt
rtl_netlist = NETLIST_LIBS="$(EQ_LIBS)" NETLIST_TOP=$(1) NETLIST_FILES="$(2)" NETLIST_OUT=$(3) NETLIST_X=$(4) \
    LANES=$(LANES) TMPDIR=/tmp yosys -q -l $(basename $(3)).log -c tools/equiv/rtl_netlist.tcl > /dev/null \
    || { tail -20 $(basename $(3)).log; exit 1; }
release_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(EQ_RELEASE_RTL))
# the current RTL with the release version of each gated unit, padded
mixed_files = $$(for file in $(REL_FILES); do \
    if grep -q " $$file\$$" $(EQ_UNITS); then echo $(EQ_RELEASE_BUILD)/padded/$$(basename $$file); \
    else echo $(EQ_REL12_DIR)/$$file; fi; done)

# job $(1) for unit $(2): the padded release unit against netlist $(3),
# built from source $(4), with hints for the renamed entry registers
define release_unit_job
	$(call eq_job,$(1),release_unit)
	sed -i "s|@TOP@|$(2)|" $(EQ_BUILD)/$(1)/job.yaml
	mkdir -p $(EQ_BUILD)/$(1)/in/hints
	cp $(EQ_RELEASE_BUILD)/$(2)_$(EQ_RELEASE).v $(EQ_BUILD)/$(1)/in/release.v
	cp $(3) $(EQ_BUILD)/$(1)/in/current.v
	python3 tools/equiv/release_hints.py $(4) $(EQ_BUILD)/$(1)/in/release.v $(EQ_BUILD)/$(1)/in/current.v \
	    $(EQ_BUILD)/$(1)/in/hints/$(2).lec
endef

$(EQ_RELEASE_BUILD)/seedeater_$(EQ_RELEASE).v: tools/equiv/rtl_netlist.tcl
	rm -rf $(EQ_RELEASE_RTL) && mkdir -p $(EQ_RELEASE_RTL)
	git -C $(PROJECT_DIR) archive $(EQ_RELEASE) design.json rtl | tar -x -C $(EQ_RELEASE_RTL)
	$(call rtl_netlist,seedeater,$(release_files),$@,keep)

# Each gated unit of 1.1 takes the inputs that the current unit added,
# unread, so that it fits the current design.
$(EQ_UNITS): $(EQ_RELEASE_BUILD)/seedeater_$(EQ_RELEASE).v $(REL12_RTL_FILES) tools/equiv/release_unit.py
	python3 tools/equiv/release_unit.py gated --current $(EQ_REL12_DIR) $(EQ_RELEASE_RTL) $(REL_FILES) > $@.new
	rm -rf $(@D)/padded && mkdir -p $(@D)/padded
	while read unit file; do \
	    python3 tools/equiv/release_unit.py pad $(EQ_RELEASE_RTL)/$$file $(EQ_REL12_DIR)/$$file $(@D)/padded/$$(basename $$file) || exit 1; \
	    files=$$(for name in $(release_files); do \
	        if [ $$name = $(EQ_RELEASE_RTL)/$$file ]; then echo $(@D)/padded/$$(basename $$file); else echo $$name; fi; done); \
	    $(call rtl_netlist,$$unit,$$files,$(@D)/$${unit}_$(EQ_RELEASE).v,keep); \
	    $(call rtl_netlist,$$unit,$(REL12_RTL_FILES),$(@D)/$$unit.v,zero); \
	done < $@.new
	mv $@.new $@
	cat $@

$(EQ_RELEASE_BUILD)/mixed.v: $(EQ_UNITS)
	$(call rtl_netlist,seedeater,$(mixed_files),$@,zero)

equiv-release: $(EQ_RELEASE_BUILD)/mixed.v
	$(call eq_job,release_rest,release_rest)
	cp $(EQ_RELEASE_BUILD)/seedeater_$(EQ_RELEASE).v $(EQ_BUILD)/release_rest/in/release.v
	cp $(EQ_RELEASE_BUILD)/mixed.v $(EQ_BUILD)/release_rest/in/current.v
	while read unit file; do \
	    $(MAKE) --no-print-directory release-unit-job EQ_JOB=release_$$unit EQ_UNIT=$$unit \
	        EQ_UNIT_NETLIST=$(EQ_RELEASE_BUILD)/$$unit.v EQ_UNIT_SOURCE=$(EQ_REL12_DIR)/$$file || exit 1; \
	done < $(EQ_UNITS)
	status=0; \
	for job in release_rest $$(sed 's/^\([^ ]*\) .*/release_\1/' $(EQ_UNITS)); do \
	    EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/$$job || status=1; \
	done; \
	exit $$status

release-unit-job:
	$(call release_unit_job,$(EQ_JOB),$(EQ_UNIT),$(EQ_UNIT_NETLIST),$(EQ_UNIT_SOURCE))

# A copy of the RTL in which the gate of row entry 3 opens for row 4 must
# end with a difference at look_row in the reciprocal unit's link.
equiv-release-broken: $(EQ_UNITS)
	rm -rf $(EQ_RELEASE_BUILD)/broken && mkdir -p $(EQ_RELEASE_BUILD)/broken
	cp $(REL12_RTL_FILES) $(EQ_RELEASE_BUILD)/broken/
	sed -i "s/(row_k == 5'(entry))/(row_k == 5'(entry == 3 ? 4 : entry))/" $(EQ_RELEASE_BUILD)/broken/recip_unit.sv
	! cmp -s $(EQ_RELEASE_BUILD)/broken/recip_unit.sv $(filter %/recip_unit.sv,$(REL12_RTL_FILES))
	grep -q "^recip_unit " $(EQ_UNITS)
	$(call rtl_netlist,recip_unit,$(addprefix $(EQ_RELEASE_BUILD)/broken/,$(notdir $(REL_FILES))),$(EQ_RELEASE_BUILD)/broken.v,zero)
	$(call release_unit_job,release_broken,recip_unit,$(EQ_RELEASE_BUILD)/broken.v,$(EQ_RELEASE_BUILD)/broken/recip_unit.sv)
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh --expect-difference $(EQ_BUILD)/release_broken
	grep -q "Found difference for PO: look_row" $(EQ_BUILD)/release_broken/eqcheck.out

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

.PHONY: equiv-inputs equiv equiv-synthesis equiv-broken equiv-release release-unit-job equiv-release-broken equiv-mutants equiv-mutants-broken cloning-report

# RELEASE 1.3 RTL
# eco/proof/switch_off.patch turns the new behaviour of the 1.3 RTL off on
# a copy: the core reset mark tied low, the ID back to revision 1.2, and
# the 1.2 rule for status_dirty. That copy must equal the 1.2 RTL from
# reset, on both clocks with both resets low. As one job for the whole block it ended
# without an answer within its budget, with STATUS bit 5 left without a
# partner, so the proof is made in links as for 1.2:
#   rest      the copy with the 1.2 cdc and register port put back, padded
#             to the new port, against the 1.2 RTL (job of the release rest link)
#   cdc       the copy's cdc against the padded 1.2 cdc, from its resets
#   reg_port  the copy's register port against the padded 1.2 one, with the
#             core reset mark held low, as the copy's cdc drives it
# The padded 1.2 cdc ties the new output low and the padded register port
# leaves the new input unread.
EQ_ECO_BUILD = $(EQ_BUILD)/eco_rtl
EQ_ECO_OFF = $(EQ_ECO_BUILD)/off
EQ_ECO_UNITS = cdc reg_port
eco_files = $(addprefix $(1)/rtl/,$(notdir $(REL_FILES)))
# the RTL files of folder $(1) with the padded 1.2 units
eco_mixed_files = $(foreach file,$(notdir $(REL_FILES)),$(if $(filter $(basename $(file)),$(EQ_ECO_UNITS)),$(EQ_ECO_BUILD)/padded/$(file),$(1)/rtl/$(file)))

# job $(1) from template $(2): golden $(3) against candidate $(4)
define eco_job
	$(call eq_job,$(1),$(2))
	cp $(3) $(EQ_BUILD)/$(1)/in/release.v
	cp $(4) $(EQ_BUILD)/$(1)/in/current.v
endef

eco-off-src: $(ECO_RTL_FILES)
	rm -rf $(EQ_ECO_OFF) && mkdir -p $(EQ_ECO_OFF)/rtl
	cp $(abspath $(ECO_RTL_FILES)) $(EQ_ECO_OFF)/rtl/
	patch -s -p1 -d $(EQ_ECO_OFF) < eco/proof/switch_off.patch

eco-netlists: eco-off-src $(REL12_RTL_FILES)
	rm -rf $(EQ_ECO_BUILD)/padded && mkdir -p $(EQ_ECO_BUILD)/padded
	sed -e "/^  output logic \[4:0\]  status_events,\$$/a\  output logic        status_core_reset," \
	    -e "/^endmodule/i\  assign status_core_reset = 1'b0;\n" $(EQ_REL12_DIR)/rtl/cdc.sv > $(EQ_ECO_BUILD)/padded/cdc.sv
	test $$(grep -c status_core_reset $(EQ_ECO_BUILD)/padded/cdc.sv) -eq 2
	python3 tools/equiv/release_unit.py pad $(EQ_REL12_DIR)/rtl/reg_port.sv $(EQ_ECO_OFF)/rtl/reg_port.sv $(EQ_ECO_BUILD)/padded/reg_port.sv
	$(call rtl_netlist,seedeater,$(REL12_RTL_FILES),$(EQ_ECO_BUILD)/rtl_1.2.v,keep)
	$(call rtl_netlist,seedeater,$(call eco_mixed_files,$(EQ_ECO_OFF)),$(EQ_ECO_BUILD)/mixed.v,zero)
	for unit in $(EQ_ECO_UNITS); do \
	    $(call rtl_netlist,$$unit,$(call eco_mixed_files,$(EQ_REL12_DIR)),$(EQ_ECO_BUILD)/$${unit}_1.2.v,keep); \
	    $(call rtl_netlist,$$unit,$(call eco_files,$(EQ_ECO_OFF)),$(EQ_ECO_BUILD)/$$unit.v,zero); \
	done

equiv-eco: eco-netlists
	$(call eco_job,eco_rest,release_rest,$(EQ_ECO_BUILD)/rtl_1.2.v,$(EQ_ECO_BUILD)/mixed.v)
	$(call eco_job,eco_cdc,eco_cdc,$(EQ_ECO_BUILD)/cdc_1.2.v,$(EQ_ECO_BUILD)/cdc.v)
	$(call eco_job,eco_reg_port,eco_reg_port,$(EQ_ECO_BUILD)/reg_port_1.2.v,$(EQ_ECO_BUILD)/reg_port.v)
	status=0; \
	for job in eco_rest eco_cdc eco_reg_port; do \
	    EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/$$job || status=1; \
	done; \
	exit $$status

# The whole block as one job, kept to show where it stands.
equiv-eco-block: eco-netlists
	$(call rtl_netlist,seedeater,$(call eco_files,$(EQ_ECO_OFF)),$(EQ_ECO_BUILD)/off.v,zero)
	$(call eco_job,eco_block,release_rest,$(EQ_ECO_BUILD)/rtl_1.2.v,$(EQ_ECO_BUILD)/off.v)
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/eco_block

# A copy of the switched-off RTL with two faults must end with a named
# difference in each unit link: the cdc keeps the 1.3 rule for
# status_dirty, which takes the first snapshot after the core reset
# rather than during it, and the register port keeps the 1.3 ID.
equiv-eco-broken: eco-netlists
	rm -rf $(EQ_ECO_BUILD)/broken && cp -r $(EQ_ECO_OFF) $(EQ_ECO_BUILD)/broken
	sed -i -e "s/^      status_dirty <= 1'b1;/      status_dirty <= 1'b0;/" \
	    -e "s/^\( *status_dirty <= status_dirty | (|event_in) | ts_done\);/\1 | reset_mark;/" \
	    $(EQ_ECO_BUILD)/broken/rtl/cdc.sv
	test $$(diff $(EQ_ECO_BUILD)/broken/rtl/cdc.sv $(EQ_ECO_OFF)/rtl/cdc.sv | grep -c '^[<>]') -eq 4
	sed -i "s/32'h5EED_0100;/32'h5EED_0101;/" $(EQ_ECO_BUILD)/broken/rtl/reg_port.sv
	! cmp -s $(EQ_ECO_BUILD)/broken/rtl/reg_port.sv $(EQ_ECO_OFF)/rtl/reg_port.sv
	$(call rtl_netlist,cdc,$(call eco_files,$(EQ_ECO_BUILD)/broken),$(EQ_ECO_BUILD)/broken_cdc.v,zero)
	$(call rtl_netlist,reg_port,$(call eco_files,$(EQ_ECO_BUILD)/broken),$(EQ_ECO_BUILD)/broken_reg_port.v,zero)
	$(call eco_job,eco_broken_cdc,eco_cdc,$(EQ_ECO_BUILD)/cdc_1.2.v,$(EQ_ECO_BUILD)/broken_cdc.v)
	$(call eco_job,eco_broken_reg_port,eco_reg_port,$(EQ_ECO_BUILD)/reg_port_1.2.v,$(EQ_ECO_BUILD)/broken_reg_port.v)
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh --expect-difference $(EQ_BUILD)/eco_broken_cdc
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh --expect-difference $(EQ_BUILD)/eco_broken_reg_port
	grep "Found difference for PO: status_events" $(EQ_BUILD)/eco_broken_cdc/eqcheck.out
	grep "Found difference for PO: reg_rdata\[0\]" $(EQ_BUILD)/eco_broken_reg_port/eqcheck.out

.PHONY: eco-off-src eco-netlists equiv-eco equiv-eco-block equiv-eco-broken

# RELEASE 1.5 RTL
# The 1.5 RTL with the identity of 1.4 (spare/design.json) must equal the
# 1.4 RTL from reset on both clocks, and a copy with another identity must
# not. The 1.5 RTL with its own identity must then equal the 1.4 RTL with
# that identity written into its register port, so the two differ in the
# identity alone. The identity ties are library cells, which the checker
# reads from Liberty.
EQ_ID_BUILD = $(EQ_BUILD)/id_rtl
EQ_ID_RTL = $(filter-out %/id_straps.sv,$(REL14_RTL_FILES))
id_netlist = NETLIST_DEFINES="$$(python3 scripts/design_defines.py $(1) --rtl --style plain)" $(call rtl_netlist,seedeater,$(2),$(3),$(4))
id_value = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["SEEDEATER_ID"])' $(1))

EQ_ID_NETLISTS = $(EQ_ID_BUILD)/rtl_1.5.v
$(EQ_ID_NETLISTS): $(REL14_RTL_FILES) $(abspath $(RTL_FILES)) spare/design.json metal/design.json scripts/design_defines.py \
    tools/equiv/rtl_netlist.tcl
	rm -rf $(EQ_ID_BUILD) && mkdir -p $(EQ_ID_BUILD)/written
	$(call rtl_netlist,seedeater,$(REL14_RTL_FILES),$(EQ_ID_BUILD)/rtl_1.4.v,keep)
	$(call id_netlist,spare/design.json,$(abspath $(RTL_FILES)),$(EQ_ID_BUILD)/rtl_1.5_base.v,zero)
	cp $(REL14_RTL_FILES) $(EQ_ID_BUILD)/written/
	sed -i "s/ID_VALUE = 32'h5EED_0101;/ID_VALUE = $(call id_value,metal/design.json);/" $(EQ_ID_BUILD)/written/reg_port.sv
	test $$(diff $(EQ_ID_BUILD)/written/reg_port.sv $(filter %/reg_port.sv,$(REL14_RTL_FILES)) | grep -c '^[<>]') -eq 2
	$(call rtl_netlist,seedeater,$(addprefix $(EQ_ID_BUILD)/written/,$(notdir $(REL_FILES))),$(EQ_ID_BUILD)/rtl_1.4_written.v,keep)
	$(call id_netlist,metal/design.json,$(abspath $(RTL_FILES)),$(EQ_ID_BUILD)/rtl_1.5.v,zero)

equiv-id: $(EQ_ID_NETLISTS)
	$(call eco_job,id_base,release_rest,$(EQ_ID_BUILD)/rtl_1.4.v,$(EQ_ID_BUILD)/rtl_1.5_base.v)
	$(call eco_job,id_value,release_rest,$(EQ_ID_BUILD)/rtl_1.4_written.v,$(EQ_ID_BUILD)/rtl_1.5.v)
	status=0; \
	for job in id_base id_value; do \
	    EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh $(EQ_BUILD)/$$job || status=1; \
	done; \
	exit $$status

# The 1.5 RTL with its own identity against the 1.4 RTL must end with a
# difference at the read data.
equiv-id-broken: $(EQ_ID_NETLISTS)
	$(call eco_job,id_broken,release_rest,$(EQ_ID_BUILD)/rtl_1.4.v,$(EQ_ID_BUILD)/rtl_1.5.v)
	EQ_EXE=$(EQ_EXE) tools/equiv/prove.sh --expect-difference $(EQ_BUILD)/id_broken
	grep "Found difference for PO: reg_rdata" $(EQ_BUILD)/id_broken/eqcheck.out

.PHONY: equiv-id equiv-id-broken

# RELEASE 1.5 SYNTHESIS LINKS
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
