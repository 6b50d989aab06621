# UNIT GUIDES
# The boxes hold only during global placement. unit_guides_release.tcl takes
# them away after it, because repair, clock and hold buffers join no group
# and the legalizer would push them out of every box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# BAND FROM THE MACROS
# South wall: banks 3 to 5. North wall: banks 0 and 1, with bank 2 lowered
# under the keep-out. West column: the Gram and matched-filter pairs.
set band_south 0
set band_north Inf
set band_west 0
set wall_end 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set halo [expr {[[$inst getHalo] xMin] / double($dbu)}]
    if {[regexp {u_factor_bank\[([0-5])\]} $name -> bank]} {
        if {$bank >= 3} {
            set band_south [expr {max($band_south, $y1 + $halo)}]
            set wall_end [expr {max($wall_end, $x1 + $halo)}]
        } elseif {$bank == 2} {
            set lowered_x0 [expr {$x0 - $halo}]
            set lowered_y0 [expr {$y0 - $halo}]
        } else {
            set band_north [expr {min($band_north, $y0 - $halo)}]
        }
    } elseif {[regexp {u_(gram|mf)_bank} $name]} {
        set band_west [expr {max($band_west, $x1 + $halo)}]
    }
}
set band_east $core_x1
set band_width [expr {$band_east - $band_west}]
set lowered_top [expr {min($band_north, $lowered_y0)}]

# UNITS
# Registers keep their unit's path; other cells join the unit of the nearest
# named cell through nets of 64 pins or fewer. The sequencer and the input
# and bank logic take no box and settle where their nets pull them.
set prefixes {
    lane {^u_core\.u_lanes\.g_lane\\?\[(\d+)\\?\]}
    spine_centre {^u_core\.u_(lanes|recip)\.}
    slice {^u_core\.u_slice\.}
    sequencer {^u_core\.u_sequencer\.}
    expander {^u_core\.u_expander\.}
    input {^(u_gram_input|u_mf_input|u_stream_banks|u_slot_pairing|u_core)\.}
    register_port {^(u_reg_port|u_cdc|u_core_reset_sync|u_ctl_reset_sync)\.}
}
set frontier {}
set lane_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    foreach {unit pattern} $prefixes {
        if {[regexp $pattern $name -> index]} {
            if {$unit eq "lane"} {
                set unit lane$index
                set lane_count [expr {max($lane_count, $index + 1)}]
            }
            set owner($inst) $unit
            lappend frontier $inst
            break
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists visited($net)]} { continue }
            set visited($net) 1
            if {[$net getSigType] in {POWER GROUND CLOCK}} { continue }
            set members [$net getITerms]
            if {[llength $members] > 64} { continue }
            foreach member $members {
                set other [$member getInst]
                if {![info exists owner($other)] && ![[$other getMaster] isBlock]} {
                    set owner($other) $owner($inst)
                    lappend next $other
                }
            }
        }
    }
    set frontier $next
}
foreach inst [array names owner] {
    set unit $owner($inst)
    set master [$inst getMaster]
    lappend members_of($unit) $inst
    if {![info exists area_of($unit)]} { set area_of($unit) 0.0 }
    set area_of($unit) [expr {$area_of($unit) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
if {$lane_count == 0 || ![info exists area_of(spine_centre)]} {
    error "unit guides: no lane or reciprocal-unit cells found"
}

# BOXES
# Each box holds its unit's cells at the flow's placement density.
set fill $::env(PLACE_DENSITY)

# Lane rows: the first half of the lanes against the north wall, the rest
# against the south wall, each row along the factor banks' pin faces and as
# deep as its lanes need.
set half [expr {$lane_count / 2}]
set row_length [expr {$wall_end - $band_west}]
foreach row {north south} first [list 0 $half] {
    set row_area 0.0
    for {set lane $first} {$lane < $first + $half} {incr lane} {
        set row_area [expr {$row_area + $area_of(lane$lane)}]
    }
    set depth($row) [expr {$row_area / $fill / $row_length}]
    set x0 $band_west
    for {set lane $first} {$lane < $first + $half} {incr lane} {
        set x1 [expr {$x0 + $area_of(lane$lane) / $fill / $depth($row)}]
        if {$row eq "north"} {
            set top [expr {$x1 > $lowered_x0 ? $lowered_top : $band_north}]
            dict set boxes lane$lane [list $x0 [expr {$top - $depth($row)}] $x1 $top]
        } else {
            dict set boxes lane$lane [list $x0 $band_south $x1 [expr {$band_south + $depth($row)}]]
        }
        set x0 $x1
    }
}

# Spine between the rows: Gram expander at the west end, slice unit at the
# east end, and the reciprocal unit with the broadcast registers and adder
# tree at the centre of what is left.
set spine_y0 [expr {$band_south + $depth(south)}]
set spine_y1 [expr {$lowered_top - $depth(north)}]
set spine_height [expr {$spine_y1 - $spine_y0}]
set width [expr {$area_of(expander) / $fill / $spine_height}]
dict set boxes expander [list $band_west $spine_y0 [expr {$band_west + $width}] $spine_y1]
set expander_x1 [expr {$band_west + $width}]
set width [expr {$area_of(slice) / $fill / $spine_height}]
dict set boxes slice [list [expr {$band_east - $width}] $spine_y0 $band_east $spine_y1]
set slice_x0 [expr {$band_east - $width}]
set width [expr {$area_of(spine_centre) / $fill / $spine_height}]
set middle [expr {($expander_x1 + $slice_x0) / 2}]
dict set boxes spine_centre [list [expr {$middle - $width / 2}] $spine_y0 [expr {$middle + $width / 2}] $spine_y1]
set room [expr {$slice_x0 - $expander_x1}]
if {$width > $room} {
    error "unit guides: the spine centre needs [format %.0f $width] um of the [format %.0f $room] um left between its ends"
}

# Register port: in the south pin channel, on its pins.
set width [expr {$core_x1 - $wall_end}]
set height [expr {$area_of(register_port) / $fill / $width}]
dict set boxes register_port [list $wall_end $core_y0 $core_x1 [expr {$core_y0 + $height}]]

# REGIONS AND GROUPS
dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block guide_$unit]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region guide_$unit]
    foreach inst $members_of($unit) {
        $group addInst $inst
    }
    lassign $box x0 y0 x1 y1
    puts [format "unit guides: %-14s %6d cells %6.3f mm2 in x %7.1f to %7.1f, y %7.1f to %7.1f" \
        $unit [llength $members_of($unit)] [expr {$area_of($unit) / 1e6}] $x0 $x1 $y0 $y1]
}
