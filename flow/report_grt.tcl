# GLOBAL-ROUTE TIMING
# One corner a session (CORNER = slow, the default, or fast), built clock
# tree, global-route parasitics. The fast corner adds its own summary.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db 5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

if {$corner eq "fast"} {
    set summary [open $report_dir/grt_fast.rpt w]
    puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]] ns (fast corner)"
    puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns (fast corner)"
    close $summary
    report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/grt_fast.rpt
    report_checks -path_delay min -digits 3 >> $report_dir/grt_fast.rpt
    return
}

set summary [open $report_dir/grt_summary.rpt w]
puts $summary "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $summary "setup TNS [format %.2f [sta::total_negative_slack -max]] ns"
puts $summary "worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# WORST ENDPOINTS BY UNIT
# The unit is the endpoint's module path, two levels at most.
puts $summary ""
puts $summary [format "%-44s %10s %8s" unit worst_ns endpoints]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    regsub {/[^/]*$} $pin {} register
    set levels [lrange [split $register .] 0 end-1]
    set unit [join [lrange $levels 0 1] .]
    if {$unit eq ""} { set unit (top) }
    regsub {\[\d+\]} $unit {[*]} unit
    set slack [get_property $path slack]
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list $slack 1]
    } else {
        lassign [dict get $worst $unit] low count
        dict set worst $unit [list [expr {min($low, $slack)}] [incr count]]
    }
}
dict for {unit entry} $worst {
    puts $summary [format "%-44s %10.3f %8d" $unit {*}$entry]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/grt_paths.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 3 >> $report_dir/grt_paths.rpt
