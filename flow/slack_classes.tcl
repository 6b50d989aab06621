# NEAR AND FAILING ENDPOINTS
# One session at the slow corner in the func mode, on a routed layout with
# a slow-corner SPEF, under the constraints and period of the environment.
# Every core_clk endpoint below SLACK_LIMIT is listed with its worst path's
# start point, for scripts/slack_classes.py to sort by class.
set corner slow
source [file join [file dirname [info script]] load_layout.tcl]
set ::SDC_MODE func
source $::env(FUNC_SDC)
read_spef $::env(SPEF)

# ENDPOINTS
report_worst_slack -max -digits 4
report_tns -digits 4
set out [open $::env(REPORT) w]
puts $out "period [get_property [get_clocks core_clk] period]"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SLACK_LIMIT) -sort_by_slack]
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set capture [get_property [get_property $path endpoint_clock] name]
    puts $out "[format %.4f [get_property $path slack]] [get_full_name $start] [get_full_name $end] $capture"
}
close $out
puts "slack classes: [llength $paths] endpoints below $::env(SLACK_LIMIT) ns"
