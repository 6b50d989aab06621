# HOLD AT THE WEST INPUTS
# One session at the fast corner in the func mode, on the routed layout
# with the sign-off run's fast-corner SPEF: the worst hold path from the
# Gram and matched-filter inputs, against the block's worst hold.
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
set ::SDC_MODE func
source $::env(FUNC_SDC)
read_spef $::env(SPEF)

# PATHS
set west [get_ports {gram_* mf_*}]
set path [lindex [find_timing_paths -from $west -path_delay min -group_path_count 1] 0]
puts "input hold: worst from the west inputs [format %.4f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
puts "input hold: worst of the block [format %.4f [sta::worst_slack -min]] ns"
report_checks -from $west -path_delay min -format full_clock_expanded -digits 4
