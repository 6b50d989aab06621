# WORST PATH OF EACH ELEMENT-PIPELINE STAGE
# One session at the slow corner in the func mode, on the routed layout with
# the sign-off run's slow-corner SPEF. ENDPOINTS names a file with one pin a
# line, as the balance script lists them: a register data pin for each ep
# stage, then a write-queue register or factor-bank macro pin for the path
# into the banks.
set corner slow
source [file join [file dirname [info script]] load_layout.tcl]
set ::SDC_MODE func
source $::env(FUNC_SDC)
read_spef $::env(SPEF)

# PATHS
set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] "\n"]
set report $::env(PATH_REPORT)
close [open $report w]
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        puts stderr "path report: no single pin $endpoint"
        exit 1
    }
    set out [open $report a]
    puts $out "ENDPOINT $endpoint"
    close $out
    report_checks -to $pin -path_delay max -fields {fanout cap slew} -digits 4 -format full_clock_expanded >> $report
}
