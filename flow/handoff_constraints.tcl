# HAND-OFF FORM OF THE CONSTRAINTS
# Sourced before the constraints in a write_constraints.tcl session, and
# ::handoff::finish run on the file that write_sdc wrote. The file must
# stand alone, also when it is read after the other mode's file.
namespace eval ::handoff {
    variable cases {}
}

# The comment block above the command of a frame, without section labels.
proc ::handoff::reason {frame} {
    variable files
    if {[dict get $frame type] ne "source"} {
        return ""
    }
    set file [dict get $frame file]
    if {![info exists files($file)]} {
        set channel [open $file]
        set files($file) [split [read $channel] \n]
        close $channel
    }
    set words {}
    for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $files($file) $index]]
        if {![string match "#*" $text]} {
            break
        }
        set text [string trim [string range $text 1 end]]
        if {$text eq [string toupper $text]} {
            break
        }
        set words [linsert $words 0 $text]
    }
    return [join $words " "]
}

# EXCEPTION REASONS
# write_sdc keeps no Tcl comments, but it keeps an exception's -comment,
# so each exception is given the comment block above it.
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command ::handoff::$command
    proc $command {args} [string map [list COMMAND $command] {
        set reason [::handoff::reason [info frame -1]]
        if {$reason ne "" && "-comment" ni $args} {
            set args [linsert $args 0 -comment $reason]
        }
        uplevel 1 [list ::handoff::COMMAND {*}$args]
    }]
}

# CASE ANALYSIS REASONS
# set_case_analysis has no -comment, so its reasons are put back above
# its lines once the file is written.
rename set_case_analysis ::handoff::set_case_analysis
proc set_case_analysis {value objects} {
    set reason [::handoff::reason [info frame -1]]
    if {$reason ne ""} {
        foreach object $objects {
            dict set ::handoff::cases [list $value [get_full_name $object]] $reason
        }
    }
    uplevel 1 [list ::handoff::set_case_analysis $value $objects]
}

# FINISH
# write_sdc gives every port delay -add_delay, with which a later file
# keeps the larger of its own and an earlier mode's delay at the same
# clock edge. The port's delays are therefore written without it, and a
# port with delays at more than one clock edge is refused.
proc ::handoff::finish {file} {
    variable cases
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set edges {}
    set delay_line {^set_(input|output)_delay .*-clock (\[get_clocks \{[^\}]+\}\])( -clock_fall)? .*\[get_ports \{([^\}]+)\}\]$}
    foreach line $lines {
        if {[regexp $delay_line $line -> direction clock fall port]} {
            dict set edges [list $direction $port] "$clock$fall" 1
        }
    }
    dict for {key found} $edges {
        if {[dict size $found] > 1} {
            error "[lindex $key 1] has [lindex $key 0] delays at [dict size $found] clock edges, which a hand-off file cannot replace"
        }
    }

    set out {}
    foreach line $lines {
        if {[regexp $delay_line $line]} {
            set line [string map {" -add_delay" ""} $line]
        } elseif {[regexp {^set_case_analysis (\S+) \[get_(?:ports|pins) \{(.+)\}\]$} $line -> value name]
                  && [dict exists $cases [list $value $name]]} {
            lappend out "# [dict get $cases [list $value $name]]"
        }
        lappend out $line
    }
    set channel [open $file w]
    puts $channel [join $out \n]
    close $channel
}
