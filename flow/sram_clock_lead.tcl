# SRAM CLOCK LEAD
# Each SRAM clock pin is taken off its leaf and hung on an upper node of the
# register tree through a chain of buffers of its own, so that the SRAM is
# clocked about LEAD ns before the registers' mean arrival at the slow
# corner. The SRAMs' hold of about 1.0 ns on data and mask pins, less the
# 0.44 ns clock-to-output of the launching flop, asks for 0.6 ns; the rest
# is margin, and the read path gains the same time. The chain starts beside
# the node's driver, has a buffer every REPEAT_DISTANCE and its last one at
# the pin, because a slow edge at the clock pin raises the SRAM's hold time.
set lead 0.7
set repeat_distance 400.0
set repeat_delay 0.16
set chain_buffer sg13g2_buf_8
set max_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]

# With both corners loaded, the late rising arrival is the slow corner's.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

# A clock buffer left without loads is removed, back to the first one that
# still has other loads.
proc remove_unloaded_clock {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return }
        set next [[$driver findITerm A] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $driver
        set net $next
    }
}

# A node whose driver already has the library's fanout limit hands its
# chains to a hub, a buffer of the same kind beside that driver and fed from
# the same net, so that the chains start at the node's arrival.
proc lead_hub {net} {
    if {[dict exists $::lead_hubs [$net getName]]} { return [dict get $::lead_hubs [$net getName]] }
    set block [ord::get_db_block]
    set driver [[driver_iterm $net] getInst]
    set feed [[$driver findITerm A] getNet]
    set hub [odb::dbInst_create $block [$driver getMaster] "[$net getName]_lead_hub"]
    set hub_net [odb::dbNet_create $block "[$net getName]_lead_hub_net"]
    $hub_net setSigType CLOCK
    $hub setLocation {*}[$driver getLocation]
    $hub setPlacementStatus PLACED
    [$hub findITerm A] connect $feed
    [$hub findITerm X] connect $hub_net
    dict set ::lead_hubs [$net getName] $hub_net
    puts "sram_clock_lead: hub [$hub getName] beside [$driver getName]"
    return $hub_net
}
# Hook scripts are sourced inside a procedure, so the table is global.
set ::lead_hubs [dict create]

# MEAN REGISTER ARRIVAL
set times {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match RM_IHPSG13_* $master] || [string match sg13g2_slgcp* $master]} { continue }
    lappend times [late_arrival $pin]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
set target [expr {$mean_arrival - $lead}]
puts "sram_clock_lead: registers' mean arrival [format %.3f $mean_arrival] ns, SRAM arrival aimed at [format %.3f $target] ns"

# BRANCHES
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set micron [$block getDbUnitsPerMicron]
foreach inst $srams {
    set clock_pin [$inst findITerm A_CLK]
    set leaf_net [$clock_pin getNet]
    lassign [pin_place $clock_pin] pin_x pin_y

    # Walk up the tree through buffers, nearest node first, to the first
    # node from which a chain reaches the pin by the aimed time.
    set node NULL
    set net $leaf_net
    while {1} {
        set driver [driver_iterm $net]
        set driver_inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
            error "sram_clock_lead: [$inst getName] is behind [$driver_inst getName], which is no buffer"
        }
        lassign [pin_place $driver] anchor_x anchor_y
        set distance [expr {(abs($anchor_x - $pin_x) + abs($anchor_y - $pin_y)) / double($micron)}]
        set stages [expr {max(1, int(ceil($distance / $repeat_distance))) + 1}]
        set arrival [late_arrival [get_pins [$driver_inst getName]/X]]
        set node $net
        if {$arrival + $stages * $repeat_delay <= $target} { break }
        # The port's own net takes no branch: the root buffer's output is the top node.
        set up [[$driver_inst findITerm A] getNet]
        if {[driver_iterm $up] eq "NULL"} { break }
        set net $up
    }

    # The chain runs straight from the node's driver to the pin.
    set stem "[string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock_lead"
    set from $node
    while {[llength [$from getITerms]] - 1 >= $max_fanout} { set from [lead_hub $from] }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] "${stem}_$stage"]
        set to [odb::dbNet_create $block "${stem}_net_$stage"]
        $to setSigType CLOCK
        set share [expr {double($stage - 1) / ($stages - 1)}]
        $buffer setLocation [expr {int($anchor_x + $share * ($pin_x - $anchor_x))}] [expr {int($anchor_y + $share * ($pin_y - $anchor_y))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $to
        set from $to
    }
    $clock_pin disconnect
    $clock_pin connect $from
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set_dont_touch [get_cells "${stem}_$stage"]
        set_dont_touch [get_nets "${stem}_net_$stage"]
    }
    remove_unloaded_clock $leaf_net
    puts "sram_clock_lead: [$inst getName] on [$node getName], $stages buffers"
}
dict for {node hub_net} $::lead_hubs {
    set_dont_touch [get_cells [[[driver_iterm $hub_net] getInst] getName]]
    set_dont_touch [get_nets [$hub_net getName]]
}
global_connect
