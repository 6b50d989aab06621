# UNIT GUIDES RELEASED
# From here on the cells move freely, so that later buffers are legalized
# beside their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    if {![string match guide_* [$group getName]]} { continue }
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
puts "unit guides: released, [llength [$block getRegions]] regions left"
