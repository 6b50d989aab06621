# LOAD
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(METAL_LEFS) { read_lef $lef }
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
source $::env(METAL_EDITS)
set_thread_count $::env(METAL_THREADS)

# WINDOWS
# One window an edit, around the read pin's cell and both drivers, so that
# the start and the patched layout are checked on the same boxes.
set margin [expr {int($::env(METAL_DRC_MARGIN) * [$block getDbUnitsPerMicron])}]
set report [open $::env(METAL_DRC_REPORT) w]
set total 0
set index 0
foreach edit $metal_edits {
    set boxes {}
    foreach key {instance old_instance new_instance} {
        if {[dict get $edit $key] eq ""} { continue }
        set inst [$block findInst [dict get $edit $key]]
        if {$inst eq "NULL"} { error "metal eco drc: no instance [dict get $edit $key]" }
        lappend boxes [$inst getBBox]
    }
    set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
    set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
    set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
    set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
    set file $::env(METAL_DRC_REPORT).[incr index]
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $file
    set count 0
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[string match "violation type:*" $line]} { incr count }
        }
        close $channel
    }
    incr total $count
    puts $report "window $index [dict get $edit instance] $x1 $y1 $x2 $y2 violations $count"
}
puts $report "total $total"
close $report
puts "metal eco drc: $total violations in $index windows"
