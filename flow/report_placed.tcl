# PLACED TIMING
# Slow corner with ideal clocks, placement parasitics, scan flops, clock
# gates, 5% OCV and setup uncertainty (3% of the period rounded up to the
# picosecond, at least 0.278 ns), as the SDC sets them.
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db 3_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set summary [open $report_dir/placed_summary.rpt w]
proc note {text} {
    global summary
    puts $summary $text
    puts $text
}
note "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
note "setup TNS [format %.2f [sta::total_negative_slack -max]] ns"
note "worst hold slack [format %.3f [sta::worst_slack -min]] ns (ideal clocks, before repair)"

# ELEMENT PIPELINE STAGES
note ""
note [format "%-8s %8s %12s %12s" stage flops worst_ns path_ns]
# Without CORE_PERIOD_NS the period is release 1.3's 9.259 ns.
set period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 9.259}]
set usable [expr {$period - max(ceil(30.0 * $period) / 1000.0, 0.278)}]
foreach stage {ep01 ep02 ep03 ep04 ep05 ep06} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet *${stage}_*] -filter "direction == input && is_clock == 0"]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */SC?]
    set pins [lsearch -all -inline -not -glob $pins */RESET_B]
    if {![llength $pins]} {
        note [format "%-8s %8d %12s %12s" $stage 0 - -]
        continue
    }
    set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] slack_max }]]
    set flops [llength [get_cells -quiet *${stage}_*]]
    note [format "%-8s %8d %12.3f %12.3f" $stage $flops $worst [expr {$usable - $worst}]]
}

# The path into the factor banks is the last stage: the write queues and the
# macros' write pins.
set queues [get_cells -quiet -hierarchical {*u_queue.queue_data* *u_queue.queue_addr* *u_queue.queue_half*}]
set pins [get_pins -quiet -of_objects $queues -filter "direction == input && is_clock == 0"]
set pins [lsearch -all -inline -not -glob [lmap pin $pins { get_full_name $pin }] */SC?]
set pins [lsearch -all -inline -not -glob $pins */RESET_B]
foreach name {A_DIN* A_ADDR* A_BM* A_MEN A_WEN A_REN} {
    lappend pins {*}[lmap pin [get_pins -quiet u_core.u_factor_bank*.u_macro/$name] { get_full_name $pin }]
}
if {[llength $pins]} {
    set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property [get_pins $pin] slack_max }]]
    note [format "%-8s %8d %12.3f %12.3f" banks [llength $queues] $worst [expr {$usable - $worst}]]
} else {
    note [format "%-8s %8d %12s %12s" banks 0 - -]
}

# BROADCAST LOADS
# Counted through buffers and inverters alike.
proc loads_through_buffers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getName] in {SCD SCE}} { continue }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr count [loads_through_buffers [$out getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}
set largest 0
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|\.)bc_} [$inst getName]] || ![[$inst getMaster] isSequential]} { continue }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} { continue }
    set largest [expr {max($largest, [loads_through_buffers [$q getNet]])}]
    incr copies
}
note ""
note "broadcast registers and copies $copies, largest load count $largest (limit 32)"

# WORST PATHS
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
    > $report_dir/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/placed_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt

# FAILING ENDPOINTS BY UNIT
# Units are the first two levels of the register's path, for the RTL owners.
proc unit_of {pin} {
    set name [get_full_name $pin]
    set parts [split [regsub {/[^/]*$} $name ""] .]
    if {[llength $parts] > 2} { set parts [lrange $parts 0 1] } else { set parts [lrange $parts 0 end-1] }
    expr {[llength $parts] ? [join $parts .] : "(top)"}
}
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path_end slack]
    set from [unit_of [get_property $path_end startpoint]]
    set to [unit_of [get_property $path_end endpoint]]
    set key "$from -> $to"
    if {![dict exists $units $key]} { dict set units $key [list 0 $slack] }
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
set by_unit [open $report_dir/placed_failing_units.rpt w]
puts $by_unit [format "%-70s %8s %10s" "start unit -> end unit" endpoints worst_ns]
set rows [lmap key [dict keys $units] { list $key {*}[dict get $units $key] }]
foreach row [lsort -real -index 2 $rows] {
    puts $by_unit [format "%-70s %8d %10.3f" {*}$row]
}
close $by_unit
