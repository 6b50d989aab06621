# CONSTRAINTS AS THE TIMER HOLDS THEM
# One session: the routed layout, one constraints file in one mode, and
# the constraints written back without a timestamp, so that two files can
# be compared line by line.
set corner slow
source [file join [file dirname [info script]] load_layout.tcl]
set ::SDC_MODE $::env(MODE)
if {[info exists ::env(PERIOD)]} {
    set ::CORE_PERIOD_NS $::env(PERIOD)
}
source $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUT)
