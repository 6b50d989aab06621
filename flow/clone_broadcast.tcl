# BROADCAST CLONING
# Each bc_ register that steers the lanes is split by the places of its loads
# into copies of at most 32 load pins, counted through buffers, so that the
# tree behind each copy stays within one buffer level (fanout limit 8).
set clone_limit 32
set block [ord::get_db_block]
set report_path $::env(REPORTS_DIR)/clone_broadcast.rpt
set report [open $report_path w]

proc microns {dbu} { format %.1f [ord::dbu_to_microns $dbu] }

source $::env(PROJECT_DIR)/flow/broadcast_loads.tcl

proc pin_place {load} {
    set box [[[lindex $load 0] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits loads into groups of at most the limit by recursive bisection across
# the longer side of their spread.
proc split_loads {loads groups limit} {
    if {$groups <= 1} { return [list $loads] }
    set places [lmap load $loads { list $load {*}[pin_place $load] }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap place [lsort -integer -index $axis $places] { lindex $place 0 }]
    set low_groups [expr {$groups / 2}]
    set high_groups [expr {$groups - $low_groups}]
    set count [llength $sorted]
    set cut [expr {round(double($count) * $low_groups / $groups)}]
    set cut [expr {min($cut, $limit * $low_groups)}]
    set cut [expr {max($cut, $count - $limit * $high_groups)}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $low_groups $limit] \
        [split_loads [lrange $sorted $cut end] $high_groups $limit]
}

proc q_slack {inst} {
    set pins [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"]
    set slack [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    if {$slack eq "INF"} { return "-" }
    format %.3f $slack
}

# REGISTERS
estimate_parasitics -placement
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|\.)bc_} $name]} { continue }
    if {![[$inst getMaster] isSequential]} { continue }
    lappend registers $inst
}
set rows {}

# CLONES
# The register and its repeaters are replaced by copies that drive their
# loads straight from Q, or from Q_N where the loads took the inverted value.
set with_inverted_output {
    sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1
    sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set cloned 0
set copies_made 0
set largest_after 0
foreach inst $registers {
    set name [$inst getName]
    set repeaters {}
    set loads {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        lappend loads {*}[loads_through_repeaters [$iterm getNet] [expr {$pin eq "Q_N"}] repeaters]
    }
    set count [llength $loads]
    set slack [q_slack $inst]
    if {$count <= $clone_limit} {
        lappend rows [list $name $count 1 $count $slack [list $name]]
        set largest_after [expr {max($largest_after, $count)}]
        continue
    }
    set groups [expr {($count + $clone_limit - 1) / $clone_limit}]
    set parts [split_loads $loads $groups $clone_limit]

    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && $pin ne "SCD"} {
            lappend inputs $pin [$iterm getNet]
        }
    }
    set master_name [[$inst getMaster] getName]
    foreach load $loads { [lindex $load 0] disconnect }
    set kept_net [[$inst findITerm Q] getNet]
    set inverted_output [$inst findITerm Q_N]
    if {$inverted_output ne "NULL" && [$inverted_output getNet] ne "NULL"} {
        set old_net [$inverted_output getNet]
        $inverted_output disconnect
        odb::dbNet_destroy $old_net
    }
    foreach repeater [lsort -unique $repeaters] {
        foreach iterm [$repeater getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $repeater
    }
    odb::dbInst_destroy $inst

    set largest 0
    set index 0
    set copy_names {}
    foreach part $parts {
        set copy_name [expr {$index == 0 ? $name : "${name}_clone$index"}]
        set inverted [lsearch -all -inline -index 1 $part 1]
        set master [expr {[llength $inverted] ? [dict get $with_inverted_output $master_name] : $master_name}]
        set copy [odb::dbInst_create $block [$db findMaster $master] $copy_name]
        lappend copy_names $copy_name
        foreach {pin net} $inputs { [$copy findITerm $pin] connect $net }
        if {$index == 0 && $kept_net ne "NULL"} {
            set true_net $kept_net
        } else {
            set true_net [odb::dbNet_create $block "${copy_name}_q"]
        }
        [$copy findITerm Q] connect $true_net
        [$copy findITerm SCD] connect $true_net
        if {[llength $inverted]} {
            set inverted_net [odb::dbNet_create $block "${copy_name}_qn"]
            [$copy findITerm Q_N] connect $inverted_net
        }
        foreach load $part {
            [lindex $load 0] connect [expr {[lindex $load 1] ? $inverted_net : $true_net}]
        }
        set xs [lmap load $part { lindex [pin_place $load] 0 }]
        set ys [lmap load $part { lindex [pin_place $load] 1 }]
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set largest [expr {max($largest, [llength $part])}]
        if {$index > 0} { incr copies_made }
        incr index
    }
    set largest_after [expr {max($largest_after, $largest)}]
    incr cloned
    lappend rows [list $name $count $groups $largest $slack $copy_names]
}
global_connect

# SUMMARY
# Slack after cloning is the worst over a register's copies, before repair.
estimate_parasitics -placement
puts $report [format "%-48s %6s %6s %8s %9s %14s" register loads copies largest slack_ns slack_after_ns]
foreach row $rows {
    lassign $row name count groups largest slack copy_names
    set after [lmap copy_name $copy_names { q_slack [$block findInst $copy_name] }]
    set after [lsearch -all -inline -not $after -]
    set after [expr {[llength $after] ? [format %.3f [tcl::mathfunc::min {*}$after]] : "-"}]
    puts $report [format "%-48s %6d %6d %8d %9s %14s" $name $count $groups $largest $slack $after]
}
puts $report ""
puts $report "registers [llength $registers], cloned $cloned, copies added $copies_made"
puts $report "largest load count per copy $largest_after (limit $clone_limit)"
puts $report "worst setup slack after cloning, before repair [format %.3f [sta::worst_slack -max]] ns"
close $report
file copy -force $report_path $::env(FLOW_BUILD)/clone_broadcast.rpt
puts "clone_broadcast: $cloned registers cloned, $copies_made copies, largest $largest_after loads"
if {$largest_after > $clone_limit} {
    error "clone_broadcast: a copy drives $largest_after loads"
}
