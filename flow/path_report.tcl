# WORST PATH OF EACH ELEMENT-PIPELINE STAGE
# One session at the slow corner in the func mode, on the routed layout with
# the sign-off run's slow-corner SPEF. ENDPOINTS names a file with one
# register data pin a line, as the balance script lists them.
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
set ::clock_tree_built 1
set ::SDC_MODE func
source $::env(FUNC_SDC)
read_spef $::env(SPEF)

# PATHS
set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] "\n"]
set report $::env(PATH_REPORT)
close [open $report w]
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        puts stderr "path report: no single pin $endpoint"
        exit 1
    }
    set out [open $report a]
    puts $out "ENDPOINT $endpoint"
    close $out
    report_checks -to $pin -path_delay max -fields {fanout cap slew} -digits 4 -format full_clock_expanded >> $report
}
