fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set signoff $::env(SIGNOFF_DIR)
set out $::env(CLOCK_ZERO_OUT)

# SAME SESSION AS THE SIGN-OFF POWER RUN
foreach lib [list /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $signoff/power/macro0.lib $signoff/power/macro1.lib $signoff/power/macro2.lib] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl

# FLOPS AT WORKLOAD ACTIVITY
set flops {}
foreach inst [sta::network_leaf_instances] {
    if {[string match sg13g2_sdfrbp* [get_property $inst ref_name]]} { lappend flops $inst }
}
set full [dict create]
foreach inst $flops {
    dict set full $inst [sta::instance_power $inst [sta::cmd_scene]]
}

# CLOCK PINS STOPPED
# The duty of the stopped pin is left at its workload value so that only the toggles change.
foreach inst $flops {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0.5
    if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tzero_internal_w\tzero_switching_w\tzero_leakage_w\tzero_total_w"
foreach inst $flops {
    set zero [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[dict get $full $inst] {*}$zero] \t]
}
close $table
puts "FLOPS [llength $flops]"
puts "SCRIPT FINISHED"
