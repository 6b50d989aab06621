# HOLD AT THE WEST INPUTS
# One session at the fast corner in the func mode, on the routed layout
# with the sign-off run's fast-corner SPEF: the worst hold path from the
# Gram and matched-filter inputs, against the block's worst hold.
set corner fast
source [file join [file dirname [info script]] load_layout.tcl]
set ::SDC_MODE func
source $::env(FUNC_SDC)
read_spef $::env(SPEF)

# PATHS
set west [get_ports {gram_* mf_*}]
set path [lindex [find_timing_paths -from $west -path_delay min -group_path_count 1] 0]
puts "input hold: worst from the west inputs [format %.4f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
puts "input hold: worst of the block [format %.4f [sta::worst_slack -min]] ns"
report_checks -from $west -path_delay min -format full_clock_expanded -digits 4
