# CONSTRAINTS AS READ, AND THEIR TIMING
# One session on the routed layout and its parasitics. READ_SDC lists
# constraint files that are read in turn into this one session; without
# it, SDC is sourced in MODE as the flow sources it. REPORT gets the
# clocks, the case analysis on the inputs and the timing that two
# sessions are compared by.
set corner slow
source [file join [file dirname [info script]] load_layout.tcl]
read_spef $::env(SPEF)

# CONSTRAINTS
if {[info exists ::env(READ_SDC)]} {
    foreach file $::env(READ_SDC) {
        read_sdc $file
    }
} else {
    set ::SDC_MODE $::env(MODE)
    if {[info exists ::env(PERIOD)]} {
        set ::CORE_PERIOD_NS $::env(PERIOD)
    }
    source $::env(SDC)
}

# CLOCKS AND CASES
set report [open $::env(REPORT) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $report [format "clock %s period %.4f" $clock [get_property [get_clocks $clock] period]]
}
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value ne "X"} {
        puts $report "case $port $value"
    }
}

# TIMING
# Every section is written, empty or not, so that a missing one shows.
set sections {
    clocks {report_clock_properties}
    setup_endpoints {report_checks -path_delay max -group_path_count 200 -format end -digits 4}
    hold_endpoints {report_checks -path_delay min -group_path_count 200 -format end -digits 4}
    worst {report_worst_slack -max -digits 4; report_worst_slack -min -digits 4; report_tns -digits 4}
    inputs_setup {report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -digits 4}
    inputs_hold {report_checks -path_delay min -from [all_inputs] -format full_clock_expanded -digits 4}
    outputs_setup {report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 4}
    outputs_hold {report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 4}
    core_to_ctl {report_checks -path_delay min_max -from [get_clocks core_clk] -to [get_clocks ctl_clk] -format full_clock_expanded -digits 4}
    ctl_to_core {report_checks -path_delay min_max -from [get_clocks ctl_clk] -to [get_clocks core_clk] -format full_clock_expanded -digits 4}
    resets {report_checks -path_delay min_max -from [get_ports {core_rst_n ctl_rst_n}] -format full_clock_expanded -digits 4}
    electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
    setup_check {check_setup -verbose}
}
foreach {name command} $sections {
    puts $report "section $name"
    with_output_to_variable text $command
    puts $report $text
}
puts $report "end"
close $report
