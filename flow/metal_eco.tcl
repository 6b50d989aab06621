# LOAD
# The routed start layout from DEF, with the platform's and the SRAMs' LEFs.
set platform $::env(PLATFORM_DIR)
set out $::env(METAL_OUT)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(METAL_LEFS) { read_lef $lef }
read_def $::env(METAL_START)
set block [ord::get_db_block]
source $::env(METAL_EDITS)
set_thread_count $::env(METAL_THREADS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no instance $name in the start layout" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal eco: [$inst getName] has no pin $pin" }
    return $iterm
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "metal eco: [dict size $start_cells] cells in the start layout"

# PIN MOVES
# Each read pin leaves its old driver's net for the net of its new driver,
# which gets a net of its own when its output is open.
set changed {}
set created 0
foreach edit $metal_edits {
    set reader [find_inst [dict get $edit instance]]
    set iterm [find_iterm $reader [dict get $edit pin]]
    set old_net [$iterm getNet]
    if {[dict get $edit old_instance] ne ""} {
        set old_driver [find_iterm [find_inst [dict get $edit old_instance]] [dict get $edit old_pin]]
        if {$old_net eq "NULL" || [$old_driver getNet] ne $old_net} {
            error "metal eco: [dict get $edit instance]/[dict get $edit pin] is not on the net of [dict get $edit old_instance]/[dict get $edit old_pin]"
        }
    }
    set driver [find_iterm [find_inst [dict get $edit new_instance]] [dict get $edit new_pin]]
    set new_net [$driver getNet]
    if {$new_net eq "NULL"} {
        set new_net [odb::dbNet_create $block metal_eco_net_[incr created]]
        $driver connect $new_net
    }
    $iterm disconnect
    $iterm connect $new_net
    if {$old_net ne "NULL"} { dict set changed [$old_net getName] $old_net }
    dict set changed [$new_net getName] $new_net
    puts "metal eco: [dict get $edit instance]/[dict get $edit pin] from [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] to [$new_net getName]"
}
set names [open $out/changed_nets.txt w]
foreach name [dict keys $changed] { puts $names $name }
close $names

# The netlist of the patched layout, without fillers, taps and other cells
# that have no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/6_final.v

# HELD WIRING
# The router also moves wires of nets that it was not asked to route, and
# FIXED wires or dont_touch do not stop it. Every other signal net is made
# special, with its shapes as special wires, so that the router takes it as
# an obstacle. This session is a scratch copy: only the changed nets are
# taken from it into the patched DEF.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set item [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        continue
    }
    hold_net $net
    incr held
}
puts "metal eco: $held nets held, [dict size $changed] nets to route"

# ROUTE
# Only the changed nets are left to route, on the layers given.
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
lassign [split $::env(METAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $out/route_drc.rpt -verbose 1

# CHECK
# No cell may change: same names, masters, places and orientations.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "metal eco: cell $name was added" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "metal eco: cell $name changed"
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} { error "metal eco: $moved cells changed" }
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    puts "metal eco: net $name with $pins pins, [expr {[$net getWire] eq "NULL" ? "no wire" : "routed"}]"
}

# WRITE
write_def $out/scratch_routed.def
