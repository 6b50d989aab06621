# LOAD
# The routed start layout at both sign-off corners, with the flow's
# constraints and wire values.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set channel [open $::env(ECO_PATCH)]
set patch [string trim [read $channel]]
set patch [lindex $patch 0]
close $channel
set prefix eco13_
set max_fanout 8

proc odb_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the start layout" }
    return $inst
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# A net of a register's output, followed through buffers to one with room
# for another load under the fanout limit.
proc net_with_room {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue candidate]
        if {[load_count $candidate] < $::max_fanout} { return $candidate }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    # With every net full, one load of the first moves behind a new buffer,
    # which then has room.
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set moved $iterm; break }
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] ${::prefix}split_[incr ::split_count]]
    set split [odb::dbNet_create $::block ${::prefix}split_net_$::split_count]
    lappend ::added $buffer
    $moved disconnect
    $moved connect $split
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    return $split
}
set split_count 0

# Nets of the same root through buffers and inverters, as (net, parity).
proc root_of {net} {
    set parity 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [list port:[[lindex $bterms 0] getName] $parity] }
            return [list none $parity]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
        } elseif {[string match sg13g2_inv_* $master]} {
            set parity [expr {!$parity}]
        } elseif {[string match sg13g2_tie* $master]} {
            return [list $master $parity]
        } else {
            return [list [$inst getName]/[[$driver getMTerm] getName] $parity]
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
}

# The clock port behind a flop's clock pin, through buffers and clock gates.
proc clock_port {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} { set clock [$inst findITerm A] }
        set net [$clock getNet]
    }
}

# The net on this pin of any flop whose pin has the same root, nearest to a
# place and with room for one more load.
proc like_net {pin root place} {
    set best NULL
    set best_distance 0
    foreach net [dict get $::pin_nets $pin] {
        if {[dict get $::net_roots $net] ne $root || [load_count $net] >= $::max_fanout} { continue }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [location [$iterm getInst]] }
        }
        set d [distance [lindex $loads 0] $place]
        if {$best eq "NULL" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} { error "eco: no $pin net of root $root has room" }
    return $best
}

# START STATE
set start_cells {}
set start_fillers {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
puts "eco: start layout has [dict size $start_cells] cells, [llength $start_fillers] fillers"
set start_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set start_nets [$net getName] 1 }
}

# Every cell of the start layout stays where it is; fillers may give way.
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { $inst setPlacementStatus FIRM }
}
follow_edits

# FLOP NETS
# Clock, reset and scan-enable nets of every flop of the start layout, each
# with its root, for the new flops' choice of a leaf.
set pin_nets {CLK {} RESET_B {} SCE {}}
set net_roots {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { continue }
    foreach pin {CLK RESET_B SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $net_roots $net]} { continue }
        dict set net_roots $net [root_of $net]
        dict lappend pin_nets $pin $net
    }
}

# CHAINS
# Each chain is followed from its scan input through the scan data pins,
# across buffers, to its scan output.
proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[next_scan_pins [$out getNet]] }
            }
        }
    }
    return $found
}
proc trace_chains {} {
    set chains {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { continue }
        set flops {}
        set net [$bterm getNet]
        while 1 {
            set pins [next_scan_pins $net]
            if {[llength $pins] == 0} { break }
            set inst [[lindex $pins 0] getInst]
            lappend flops $inst
            set net [[$inst findITerm Q] getNet]
        }
        dict set chains $chain $flops
    }
    return $chains
}
set chain_of {}
set chain_length {}
set chain_clock {}
dict for {chain flops} [trace_chains] {
    foreach inst $flops { dict set chain_of [$inst getName] $chain }
    dict set chain_length $chain [llength $flops]
    dict set chain_clock $chain [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
}
puts "eco: chains [dict values $chain_length]"

# PATCH CELLS
set nets {}
proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block [odb_name $::prefix$name]]
    }
    return [dict get $::nets $name]
}
set new_registers {}
foreach register [dict get $patch registers] {
    dict set new_registers [dict get $register name] $register
}
proc source_net {reference} {
    if {[dict exists $reference net]} { return [patch_net [dict get $reference net]] }
    if {[dict exists $reference new_register]} { return [patch_net q_[dict get $reference new_register]] }
    if {[dict exists $reference port]} {
        set bterm [$::block findBTerm [odb_name [dict get $reference port]]]
        if {$bterm eq "NULL"} { set bterm [$::block findBTerm [dict get $reference port]] }
        return [net_with_room [$bterm getNet]]
    }
    if {[dict exists $reference tie]} {
        set name tie[incr ::tie_count]
        set inst [odb::dbInst_create $::block [$::db findMaster [dict get $reference tie]] $::prefix$name]
        set net [odb::dbNet_create $::block $::prefix${name}_net]
        [$inst findITerm [dict get $reference pin]] connect $net
        lappend ::added $inst
        return $net
    }
    if {[dict exists $reference old_net]} {
        set net [$::block findNet [odb_name [dict get $reference old_net]]]
        if {$net eq "NULL"} { error "eco: no net [dict get $reference old_net] in the start layout" }
        return [net_with_room $net]
    }
    set inst [find_inst [dict get $reference register]]
    set net [[$inst findITerm [dict get $reference pin]] getNet]
    return [net_with_room $net]
}
set tie_count 0
set added {}
set touched {}
foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master $prefix[dict get $cell name]]
    lappend added $inst
    dict for {pin reference} [dict get $cell pins] {
        if {[$master findMTerm $pin] eq "NULL"} { error "eco: [dict get $cell master] has no pin $pin" }
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            $iterm connect [patch_net [dict get $reference net]]
        } else {
            $iterm connect [source_net $reference]
        }
    }
}

# CHANGED INPUTS
# A register of the start layout whose input changes keeps its place; the
# old net loses a load and what drives nothing else goes later.
set orphans {}
foreach target [dict get $patch targets] {
    set iterm [[find_inst [dict get $target instance]] findITerm [dict get $target pin]]
    lappend orphans [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net [dict get $target source]]
    dict set touched [[$iterm getInst] getName] 1
}

# NEW AND REPLACED REGISTERS
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set new_flops {}
set removed {}
set replaced_flops {}
set flop_like {}
set flop_reset_like {}
set raw_names {}
foreach register [dict get $patch registers] {
    set name [dict get $register name]
    set master [$db findMaster [dict get $twins [dict get $register master]]]
    set like [find_inst [dict get $register clock_like]]
    set inst [odb::dbInst_create $block $master [odb_name $name]]
    lappend added $inst
    lappend new_flops $inst
    [$inst findITerm D] connect [source_net [dict get $register D]]
    [$inst findITerm Q] connect [patch_net q_$name]
    dict set raw_names [$inst getName] $name
    dict set flop_like [$inst getName] $like
    dict set flop_reset_like [$inst getName] [find_inst [dict get $register reset_like]]
    if {[dict get $register replaces] ne ""} {
        # The replaced register held its value inverted: an inverter keeps
        # its old output net for the logic that stays, and the new flop takes
        # its place in the chain.
        set old [find_inst [dict get $register replaces]]
        set old_q [[$old findITerm Q] getNet]
        set adapter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] ${prefix}invert_[incr tie_count]]
        lappend added $adapter
        [$adapter findITerm A] connect [patch_net q_$name]
        foreach iterm [$old_q getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                $iterm disconnect
                $iterm connect [patch_net q_$name]
            }
        }
        set old_d [[$old findITerm D] getNet]
        set old_scd [[$old findITerm SCD] getNet]
        foreach pin {CLK RESET_B SCE} {
            [$inst findITerm $pin] connect [[$old findITerm $pin] getNet]
        }
        dict set chain_of [$inst getName] [dict get $chain_of [$old getName]]
        $inst setLocation {*}[$old getLocation]
        lappend removed [$old getName]
        odb::dbInst_destroy $old
        [$adapter findITerm Y] connect $old_q
        [$inst findITerm SCD] connect $old_scd
        lappend orphans $old_d
        dict set replaced_flops [$inst getName] 1
    }
}

# PLACES
# New cells start at the mean of the start layout's cells that they
# connect to, repeated through the cone.
set fixed_places {}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        if {[load_count $net] > 16} { continue }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set places {}
foreach round {1 2 3 4 5 6} {
    foreach inst $added {
        if {[dict exists $replaced_flops [$inst getName]]} { dict set places [$inst getName] [location $inst]; continue }
        set points {}
        foreach other [neighbours $inst] {
            if {![dict exists $new_names [$other getName]]} {
                lappend points [location $other]
            } elseif {[dict exists $places [$other getName]]} {
                lappend points [dict get $places [$other getName]]
            }
        }
        if {[llength $points] == 0} { continue }
        set x 0
        set y 0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} { error "eco: no place for [$inst getName]" }
    if {![dict exists $replaced_flops [$inst getName]]} {
        $inst setLocation {*}[dict get $places [$inst getName]]
    }
    $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN OF NEW FLOPS
# Each new flop takes the nearest leaf of its clock, reset and scan enable
# that has room under the fanout limit, and joins the nearest chain of its
# clock after the flop there, within the spread of chain lengths that the
# floorplan check allows.
set chain_spread $::env(ECO_CHAIN_SPREAD)
foreach inst $new_flops {
    set name [$inst getName]
    if {[dict exists $replaced_flops $name]} { continue }
    set like [dict get $flop_like $name]
    set place [dict get $places $name]
    foreach pin {CLK RESET_B SCE} {
        set model [expr {$pin eq "RESET_B" ? [dict get $flop_reset_like $name] : $like}]
        set root [dict get $net_roots [[$model findITerm $pin] getNet]]
        [$inst findITerm $pin] connect [like_net $pin $root $place]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set lengths {}
    dict for {chain length} $chain_length {
        if {[dict get $chain_clock $chain] eq $clock} { lappend lengths $length }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best NULL
    dict for {candidate chain} $chain_of {
        if {[dict get $chain_clock $chain] ne $clock} { continue }
        if {[dict get $chain_length $chain] + 1 - $shortest > $chain_spread} { continue }
        set other [$block findInst $candidate]
        if {$other eq "NULL"} { continue }
        set d [distance [location $other] $place]
        if {$best eq "NULL" || $d < $best_distance} { set best $other; set best_distance $d }
    }
    if {$best eq "NULL"} { error "eco: no chain for $name" }
    # The new flop goes after the chosen one: it takes over the next scan
    # data pin's net and drives that pin from its own output.
    set next [lindex [next_scan_pins [[$best findITerm Q] getNet]] 0]
    set scd_net [$next getNet]
    $next disconnect
    $next connect [patch_net q_[dict get $raw_names $name]]
    [$inst findITerm SCD] connect $scd_net
    set chain [dict get $chain_of [$best getName]]
    dict set chain_of $name $chain
    dict incr chain_length $chain
    puts "eco: $name on chain $chain after [$best getName], clock [[[$inst findITerm CLK] getNet] getName]"
}
puts "eco: chains [dict values $chain_length]"

# The chain report in the form that the scan-shift simulation reads.
set report [open $::env(ECO_CHAIN_REPORT) w]
puts $report [format "%-6s %8s %-40s %-40s" chain flops first last]
dict for {chain flops} [trace_chains] {
    puts $report [format "%-6d %8d %-40s %-40s" $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# DEAD LOGIC
# Cells of the start layout that now drive nothing go, and so on back.
set queue $orphans
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[load_count $net] > 0} { continue }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match RM_* $master]} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    lappend queue {*}$inputs
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# PLACE AND ROUTE
# The new cells are placed in the fillers' room with every start cell
# fixed. Repair of slew, fanout and timing then works on the new logic
# alone, with every start cell and net held, and only the nets that changed
# are routed. The router passes over held nets, so they are freed first.
set result [follow_edits]
puts "eco: placed: $result"
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 0.05 -skip_cell_moves
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set result [follow_edits -detailed]
puts "eco: placed and routed: $result"

# HOLD
# Only the inputs that the change drives are judged, at the fast corner,
# and mended with buffers in front of the pin.
set hold_margin 0.05
proc changed_endpoints {} {
    set pins {}
    foreach inst $::new_flops {
        foreach pin {D SCD} { lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] }
    }
    foreach target [dict get $::patch targets] {
        lappend pins [get_pins -of_objects [get_cells [odb_name [dict get $target instance]]] -filter "name == [dict get $target pin]"]
    }
    foreach inst $::new_flops {
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend pins [get_pins -of_objects [get_cells [odb_name [[$iterm getInst] getName]]] -filter "name == SCD"]
            }
        }
    }
    return $pins
}
proc hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -to $pin -corner fast]
    if {[llength $paths] == 0} { return 1e9 }
    get_property [lindex $paths 0] slack
}
set hold_buffers 0
foreach round {1 2 3} {
    set short {}
    foreach pin [changed_endpoints] {
        set slack [hold_slack $pin]
        puts "eco: hold [format %.3f $slack] ns at [get_full_name $pin]"
        if {$slack < $hold_margin} { lappend short $pin }
    }
    if {[llength $short] == 0} { break }
    foreach pin $short {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name ${prefix}hold -net_name ${prefix}hold
        incr hold_buffers
    }
    set result [follow_edits -detailed]
    puts "eco: hold round $round: $result"
}
puts "eco: $hold_buffers hold buffers"

# FILL AND CHECK
# The routing step takes every filler out. Those of the start layout go
# back under their own names wherever no new cell stands, and new fillers
# close the gaps beside the new cells.
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { continue }
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach record $start_fillers {
    lassign $record name master x y orient
    if {[$block findInst $name] ne "NULL"} { continue }
    set width [[$db findMaster $master] getWidth]
    set under 0
    if {[dict exists $new_boxes $y]} {
        foreach span [dict get $new_boxes $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set under 1; break }
        }
    }
    if {$under} { continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
puts "eco: $restored of [llength $start_fillers] fillers back in place"
filler_placement -prefix ${prefix}fill_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}
global_connect

# REPORT
# Cells against the start layout, and the fillers that gave way.
set counts {added 0 removed 0 resized 0 moved 0}
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $start_cells $name]} { dict incr counts added; continue }
    lassign [dict get $start_cells $name] x y master
    if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { dict incr counts moved }
}
set gone_fillers {}
set gone_cells {}
dict for {name record} $start_cells {
    if {[dict exists $now $name]} { continue }
    dict incr counts removed
    if {[string match sg13g2_fill_* [lindex $record 2]]} { lappend gone_fillers $name } else { lappend gone_cells $name }
}
set rerouted 0
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} { incr rerouted }
}
set report [open $::env(ECO_REPORT) w]
puts $report "cells_added [dict get $counts added]"
puts $report "cells_removed [dict get $counts removed]"
puts $report "cells_resized [dict get $counts resized]"
puts $report "cells_moved [dict get $counts moved]"
puts $report "hold_buffers $hold_buffers"
puts $report "chains [dict values $chain_length]"
foreach inst $new_flops {
    set clock [[$inst findITerm CLK] getNet]
    puts $report "clock_leaf [$inst getName] [$clock getName] [load_count $clock]"
}
foreach name [lsort $gone_cells] { puts $report "removed_cell $name" }
foreach name [lsort $gone_fillers] { puts $report "removed_filler $name" }
close $report
puts "eco: [dict get $counts added] added, [dict get $counts removed] removed ([llength $gone_fillers] fillers), [dict get $counts resized] resized, [dict get $counts moved] moved"

# WRITE
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc $::env(ECO_OUT)/6_1_fill.sdc
