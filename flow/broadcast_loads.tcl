# BROADCAST LOADS
# Load pins of a broadcast register, counted through buffers and inverters,
# and the limit of 32 load pins a copy, held again after each repair that can
# rebuild logic on a copy's loads.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return buffer }
    if {[string match sg13g2_inv_* $master]} { return inverter }
    return ""
}

proc is_scan_pin {iterm} {
    expr {[[$iterm getMTerm] getName] in {SCD SCE}}
}

# Load pins behind a net, through buffers and inverters, each with the
# polarity at which it sees the register (0 true, 1 inverted); the repeaters
# met on the way are noted too.
proc loads_through_repeaters {net polarity repeaters_name} {
    upvar $repeaters_name repeaters
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_pin $iterm]} { continue }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} {
            lappend loads [list $iterm $polarity]
            continue
        }
        lappend repeaters $inst
        set next [expr {$kind eq "inverter" ? !$polarity : $polarity}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend loads {*}[loads_through_repeaters [$out getNet] $next repeaters]
            }
        }
    }
    return $loads
}

proc broadcast_copy_trees {inst} {
    # Each net of a copy's tree with its polarity and its sink count.
    set trees {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set pending [list [list [$iterm getNet] [expr {$pin eq "Q_N"}]]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net polarity
            set pending [lrange $pending 1 end]
            set sinks 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} { continue }
                incr sinks
                set kind [repeater_kind [$load getInst]]
                if {$kind eq ""} { continue }
                foreach out [[$load getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] [expr {$kind eq "inverter" ? !$polarity : $polarity}]]
                    }
                }
            }
            lappend trees [list $net $polarity $sinks]
        }
    }
    return $trees
}

# Antenna diodes have no output and are no load.
proc broadcast_copy_loads {inst} {
    set loads {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        set repeaters {}
        foreach load [loads_through_repeaters [$iterm getNet] [expr {$pin eq "Q_N"}] repeaters] {
            set outputs [lmap term [[[lindex $load 0] getInst] getITerms] { expr {[$term isOutputSignal] ? 1 : 0} }]
            if {1 in $outputs} { lappend loads $load }
        }
    }
    return $loads
}

proc broadcast_copies {} {
    set copies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|\.)bc_} [$inst getName]] && [[$inst getMaster] isSequential]} { lappend copies $inst }
    }
    return $copies
}

proc broadcast_over_limit {limit} {
    set over 0
    foreach copy [broadcast_copies] {
        if {[llength [broadcast_copy_loads $copy]] > $limit} { incr over }
    }
    return $over
}

proc broadcast_distance {iterm net} {
    # Manhattan distance from a pin to the driver of a net, in database units.
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lassign [[$driver getInst] getLocation] dx dy
            return [expr {abs($dx - $x) + abs($dy - $y)}]
        }
    }
    return 0
}

# A copy over the limit hands its loads farthest from it to the copies of the
# same register bit that have room, each to the net of the right polarity in
# that copy's tree with the fewest sinks under 8, nearest the load. Returns
# the nets whose pins changed.
proc limit_broadcast_loads {limit} {
    set groups [dict create]
    foreach inst [broadcast_copies] {
        regsub {(_clone\d+)+(_\d+)*$} [$inst getName] "" bit
        dict lappend groups $bit $inst
    }
    set changed {}
    set moved 0
    dict for {bit copies} $groups {
        set counts [dict create]
        foreach copy $copies { dict set counts [$copy getName] [llength [broadcast_copy_loads $copy]] }
        foreach copy $copies {
            set excess [expr {[dict get $counts [$copy getName]] - $limit}]
            if {$excess <= 0} { continue }
            lassign [$copy getLocation] cx cy
            set loads [lmap load [broadcast_copy_loads $copy] {
                lassign [[[lindex $load 0] getInst] getLocation] x y
                list {*}$load [expr {abs($x - $cx) + abs($y - $cy)}]
            }]
            foreach load [lrange [lsort -integer -decreasing -index 2 $loads] 0 [expr {$excess - 1}]] {
                lassign $load iterm polarity
                set best ""
                foreach other $copies {
                    if {$other eq $copy || [dict get $counts [$other getName]] >= $limit} { continue }
                    foreach tree [broadcast_copy_trees $other] {
                        lassign $tree net net_polarity sinks
                        if {$net_polarity != $polarity || $sinks >= 8} { continue }
                        set cost [broadcast_distance $iterm $net]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $other] }
                    }
                }
                if {$best eq ""} {
                    error "limit_broadcast_loads: no copy of $bit has room for a load of [$copy getName]"
                }
                lassign $best cost net other
                lappend changed [$iterm getNet] $net
                $iterm disconnect
                $iterm connect $net
                dict incr counts [$copy getName] -1
                dict incr counts [$other getName]
                incr moved
                puts "limit_broadcast_loads: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$copy getName] to [$other getName]"
            }
        }
    }
    puts "limit_broadcast_loads: $moved load pins moved"
    return $changed
}
