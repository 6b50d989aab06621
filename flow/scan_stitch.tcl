# SCAN CHAINS
# Eight chains stitched by location: chains 0 to 6 hold the core_clk flops in
# vertical strips, chain 7 the ctl_clk flops, so no chain mixes domains. Each
# chain climbs one half of its strip and comes back down the other, so that
# both ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set core_chains 7
set band [ord::microns_to_dbu 20]
set report_path $::env(REPORTS_DIR)/scan_chains.rpt

proc flop_place {inst} {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_output {inst} {
    set block [$inst getBlock]
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $net
    return $net
}

# A buffer or tie left without loads is removed, back to the first cell that
# still has other loads.
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} { return }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} { return }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

# PORT BUFFERS
# The ports were buffered before the chains existed, so each scan port gets
# its own buffer here, placed at its pin. Repair would remove it as useless
# for timing, so it is marked dont_touch. New names carry no brackets:
# a parasitics file names scan_in[2]_buffer as a bus bit and loses the pin.
proc plain_name {port} {
    string map {[ _ ] {}} $port
}

proc port_buffer {block port from to} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[plain_name $port]_buffer"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $to
    set box [[$block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    return $buffer
}

# The net behind a scan input's buffer; loads left on the port net by the
# RTL (none are expected) stay there.
proc scan_input_net {block port} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $port]
        $bterm connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { remove_unloaded [$output getNet] }
    }
    set net [odb::dbNet_create $block "[plain_name $port]_buffered"]
    port_buffer $block $port $port_net $net
    return $net
}

# The scan output port is driven through its buffer from the last flop; the
# tie cell and port buffer of the RTL's constant go.
proc drive_scan_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unloaded $old
    }
    set port_net [odb::dbNet_create $block "[plain_name $port]_port"]
    $bterm connect $port_net
    port_buffer $block $port $net $port_net
}

# FLOPS BY DOMAIN
set ctl_clocked [lmap cell [all_registers -clock ctl_clk -cells] { sta::sta_to_db_inst $cell }]
set core_flops {}
set ctl_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    if {$inst in $ctl_clocked} {
        lappend ctl_flops $inst
    } else {
        lappend core_flops $inst
    }
}

# ORDER
# Up one half of a strip in bands, then down the other.
proc serpentine {places band descending} {
    set ordered {}
    set rows [dict create]
    foreach place $places {
        dict lappend rows [expr {[lindex $place 2] / $band}] $place
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$flip} { set row [lreverse $row] }
        lappend ordered {*}[lmap place $row { lindex $place 0 }]
        set flip [expr {!$flip}]
    }
    return $ordered
}

proc strip_order {insts band} {
    set places [lsort -integer -index 1 [lmap inst $insts { flop_place $inst }]]
    set half [expr {[llength $places] / 2}]
    concat [serpentine [lrange $places 0 [expr {$half - 1}]] $band 0] \
        [serpentine [lrange $places $half end] $band 1]
}

# A chain never ends on a synchronizer's first stage.
proc settle_end {chain} {
    set tail {}
    while {[llength $chain] > 1 && [string match *sync_meta* [[lindex $chain end] getName]]} {
        lappend tail [lindex $chain end]
        set chain [lrange $chain 0 end-1]
    }
    concat $tail $chain
}

set chains {}
set places [lsort -integer -index 1 [lmap inst $core_flops { flop_place $inst }]]
set count [llength $places]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$count * $chain / $core_chains}]
    set last [expr {$count * ($chain + 1) / $core_chains - 1}]
    set strip [lmap place [lrange $places $first $last] { lindex $place 0 }]
    lappend chains [settle_end [strip_order $strip $band]]
}
lappend chains [settle_end [strip_order $ctl_flops $band]]

# STITCH
set report [open $report_path w]
puts $report [format "%-6s %8s %-40s %-40s" chain flops first last]
set index 0
foreach chain $chains {
    set net [scan_input_net $block "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        set old [$scan_data getNet]
        $scan_data disconnect
        $scan_data connect $net
        set net [chain_output $inst]
    }
    drive_scan_output $block "scan_out\[$index\]" $net
    puts $report [format "%-6d %8d %-40s %-40s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
file copy -force $report_path $::env(FLOW_BUILD)/scan_chains.rpt
puts "scan_stitch: [llength $core_flops] core_clk and [llength $ctl_flops] ctl_clk flops in $index chains"
