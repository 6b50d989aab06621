# ROUTED LAYOUT AT ONE CORNER
# The cell and SRAM views of $corner (slow or fast) and the routed database
# in RESULTS_DIR, with the clock tree taken as built.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
