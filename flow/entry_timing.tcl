# ENTRY GATE TIMING
# One corner a session (CORNER = slow or fast) on the global-route database:
# hold on the D pins of the gated entry registers, which the write buses
# drive without a multiplexer, and setup and hold at their gates' enables.
set corner $::env(CORNER)
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db 5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -global_routing

proc worst {pins property} {
    set low 1e9
    foreach pin $pins { set low [expr {min($low, [get_property $pin $property])}] }
    return $low
}

foreach group {g_pivot_half g_row g_column g_z} {
    set pins [get_pins -hierarchical "u_core.u_recip.${group}*/D"]
    if {![llength $pins]} { error "no D pin under u_core.u_recip.$group" }
    puts [format "%s %-13s %5d D pins, worst hold %.3f ns" $corner $group [llength $pins] [worst $pins slack_min]]
}
set gates [get_pins -hierarchical "u_core.u_recip.*u_cg.u_gate/GATE"]
if {![llength $gates]} { error "no entry gate found" }
puts [format "%s %-13s %5d GATE pins, worst setup %.3f ns, worst hold %.3f ns" $corner gates [llength $gates] \
    [worst $gates slack_max] [worst $gates slack_min]]
