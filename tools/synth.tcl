# Synthesis of the seedeater level at the slow corner, run by tools/flow.mk.
set out_dir $::env(SYNTH_OUT_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

# LIBRARIES
# Scan flops come in at the floorplan, and latches, tri-state drivers and
# delay cells have no place in the logic.
set dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
}

# REGISTERS
# Registers keep their source names and polarity, and constant or equal ones
# stay, so that the RTL check can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top seedeater -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set_thread_count $::env(SYNTH_THREADS)
synthesize -stages $out_dir/stages
report_results
report_design_area
write_netlist $out_dir/seedeater.v
write_cell_counts -netlist $out_dir/seedeater.v -top seedeater $out_dir/cell_counts.txt
