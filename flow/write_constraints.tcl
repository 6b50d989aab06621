# CONSTRAINTS AS THE TIMER HOLDS THEM
# One session: the routed layout, one constraints file in one mode, and
# the constraints written back without a timestamp, so that two files can
# be compared line by line.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SDC_MODE $::env(MODE)
if {[info exists ::env(PERIOD)]} {
    set ::CORE_PERIOD_NS $::env(PERIOD)
}
source $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUT)
