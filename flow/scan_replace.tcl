# SCAN FLOPS
# Every flop becomes its scan twin by odb edits, which keep its name and
# connections. The scan input loops back to the flop's own output until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} { continue }
    set twin [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $connections Q] ? "Q" : "Q_N"}]
    [$inst findITerm SCD] connect [dict get $connections $output]
    incr swapped
}
global_connect
puts "scan_replace: $swapped flops swapped for scan flops"
