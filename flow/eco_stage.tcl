# ROUTED TIMING
# Parasitics come from the routed wires. What repair at global route left
# behind is mended here, on the routed database, before the final stage.
set hold_margin 0.05
set setup_margin 0.0
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/broadcast_loads.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: routed worst setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns, $electrical_before slew, capacitance and fanout misses"

set broadcast_over [broadcast_over_limit 32]
puts "eco: $broadcast_over broadcast copies over 32 load pins"

if {$hold_before < $hold_margin || $setup_before < $setup_margin || $electrical_before > 0 || $broadcast_over > 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }

    # REPAIR
    global_route -start_incremental
    # Routed loads can exceed what repair at global route allowed for. The
    # sign-off corner extraction gives up to about 15% more capacitance than
    # the flow's nominal rules, so the margins keep that far from the limits.
    repair_design -slew_margin 10 -cap_margin 20
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    detailed_placement
    set moved_nets [limit_broadcast_loads 32]

    # Every net of a new, resized or moved cell, and every net that a
    # broadcast load moved off or onto, loses its wires and is routed again.
    set touched {}
    foreach net $moved_nets { dict set touched [$net getName] $net }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    # The incremental router passes over dont_touch nets and leaves them
    # open, so their flag is cleared. No later step sizes or buffers them.
    foreach net [dict values $touched] {
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts "eco: after repair worst setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns, $electrical slew, capacitance and fanout misses"
}
