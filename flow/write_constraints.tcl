# CONSTRAINTS AS THE TIMER HOLDS THEM
# One session: the routed layout, one constraints file in one mode, and
# the constraints written back without a timestamp, so that two files can
# be compared line by line. With HANDOFF set they are written in the form
# of the hand-off views.
set corner slow
source [file join [file dirname [info script]] load_layout.tcl]

# PARASITICS
# The port budgets count from the mean clock arrival, which the routed
# parasitics move.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

if {[info exists ::env(HANDOFF)]} {
    source [file join [file dirname [info script]] handoff_constraints.tcl]
}
set ::SDC_MODE $::env(MODE)
if {[info exists ::env(PERIOD)]} {
    set ::CORE_PERIOD_NS $::env(PERIOD)
}
source $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUT)
if {[info exists ::env(HANDOFF)]} {
    ::handoff::finish $::env(OUT)
}
