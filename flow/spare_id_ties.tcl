# ID TIES
# The floorplan stage removes cells whose outputs have no load, which takes
# the unused tie of each ID pair, and its tie repair replaces every tie
# cell that is not dont_touch with new ties at their loads. Either leaves
# a bit without the pair of cells that a metal change switches between, so
# both ties and their nets are dont_touch before those steps.
set block [ord::get_db_block]
set id_ties 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    # Flat (u_reg_port.u_id.g_bit[3].u_high) or linked from the wrapper's own module (u_reg_port.u_id/g_bit[3].u_high)
    if {![regexp {^u_reg_port\.u_id[./]} $name] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
    incr id_ties
}
if {$id_ties != 2 * $::env(SPARE_ID_BITS)} {
    error "id ties: $id_ties ID tie cells under u_reg_port.u_id, expected two for each of $::env(SPARE_ID_BITS) bits"
}
puts "id ties: $id_ties ID tie cells and their nets are dont_touch"
