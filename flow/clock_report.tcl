# CLOCK TREE REPORT
# One corner a session (CORNER = slow or fast), in the func mode, on a
# stage's database with placement estimates, or on the routed layout with
# its SPEF when SPEF is set.
set corner $::env(CORNER)
set stage $::env(STAGE)
set results $::env(RESULTS_DIR)
set report_path $::env(CLOCK_REPORT)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
set ::SDC_MODE func
source $::env(FUNC_SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# A pin's arrival is taken midway between its early and late rising edge.
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers at the ports, found from the port side through logic. Scan
# enable, test mode and the resets are static or asynchronous, so they have
# no port budget.
set timed_inputs [get_ports {gram_* mf_valid mf_last mf_slot* mf_data* sym_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set timed_outputs [get_ports {gram_ready mf_ready sym_valid sym_last sym_data* reg_ack reg_rdata* scan_out*}]
set port_registers {}
foreach cell [get_fanout -from $timed_inputs -endpoints_only -only_cells] {
    lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to $timed_outputs -startpoints_only -only_cells] {
    lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]

# TREE CELLS
# Buffers, inverters and clock gates from each clock port down to the sinks.
proc tree_cells {port} {
    set block [ord::get_db_block]
    set buffers 0
    set gates 0
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { continue }
                incr gates
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    list $gates $buffers
}

set out [open $report_path w]
proc line {text} {
    global out
    puts $out $text
    puts $text
}
line "corner $corner, stage $stage, parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne {} ? {extracted} : {placement estimate}}]"
line ""
line [format "%-9s %7s %6s %8s %9s %9s %9s %9s %11s %11s" clock sinks gates buffers min_ns mean_ns max_ns skew_ns port_regs port_worst]

set macro_lines {}
foreach clock {core_clk ctl_clk} {
    set times {}
    set macros {}
    set names {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[string match RM_IHPSG13_* $master]} {
            lappend macros [get_full_name $pin] [arrival $pin]
            continue
        }
        if {[string match sg13g2_slgcp* $master]} { continue }
        set time [arrival $pin]
        lappend times $time
        dict set names [get_full_name $cell] $time
    }
    if {![llength $times]} { error "clock $clock reaches no register" }
    set average [mean $times]
    set port_count 0
    set port_worst 0.0
    foreach name $port_registers {
        if {![dict exists $names $name]} { continue }
        incr port_count
        set port_worst [expr {max($port_worst, abs([dict get $names $name] - $average))}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lassign [tree_cells $clock] gates buffers
    line [format "%-9s %7d %6d %8d %9.3f %9.3f %9.3f %9.3f %11d %11.3f" $clock [llength $times] $gates $buffers $low $average $high \
        [expr {$high - $low}] $port_count $port_worst]
    foreach {pin time} $macros {
        lappend macro_lines [format "%-60s %-9s %9.3f %9.3f" $pin $clock $time [expr {$average - $time}]]
    }
}

# SRAM CLOCK LEAD
# The lead is the registers' mean arrival less the SRAM's own.
line ""
line [format "%-60s %-9s %9s %9s" "sram clock pin" clock arrival lead_ns]
foreach text $macro_lines { line $text }
close $out
