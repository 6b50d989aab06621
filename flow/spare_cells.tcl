# SPARE CELLS AND ID TIES
# scripts/spare_plan.py lays the clusters and the ID pairs on free sites of
# the rows from what is queried here; this script then builds them. Every
# spare and ID tie is FIXED, so that legalization, the clock tree, repair
# and fillers place the other cells around them.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_dir $::env(FLOW_BUILD)/spares
file mkdir $spare_dir

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain {name} {
    string map {\\ {}} $name
}

# LAYOUT
set layout [open $spare_dir/layout.txt w]
puts $layout "dbu [$block getDbUnitsPerMicron]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $layout "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    puts $layout "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {![string match CORE* [$master getType]]} { continue }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
        }
        puts $layout "master [$master getName] [$master getWidth] $inputs"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        puts $layout "obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} { continue }
    set name [plain [$inst getName]]
    puts $layout "cell [join [centre $inst]]"
    if {[regexp {^u_reg_port\.u_id[./]} $name] && [string match sg13g2_tie* [$master getName]]} {
        # ID PAIR
        if {![regexp {g_bit\[(\d+)\]} $name - bit]} { error "spare cells: no bit index in $name" }
        set side [expr {[$master getName] eq "sg13g2_tiehi" ? "high" : "low"}]
        puts $layout "id $bit $side [$inst getName] [$master getName] [$master getWidth]"
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { puts $layout "reader $bit [join [centre [$load getInst]]]" }
            }
        }
    } elseif {[string match u_reg_port.* $name]} {
        puts $layout "unit reg_port [join [centre $inst]]"
    } elseif {[string match u_cdc.* $name]} {
        puts $layout "unit cdc [join [centre $inst]]"
    }
}
close $layout

# PLAN
if {[catch {exec python3 $::env(PROJECT_DIR)/scripts/spare_plan.py --layout $spare_dir/layout.txt \
        --out $spare_dir/plan.txt 2>@1} result]} {
    error "spare cells: $result"
}
puts $result

# BUILD
set members [dict create]
set plan [open $spare_dir/plan.txt]
while {[gets $plan line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        move {
            lassign $words - name x y orient bit
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![$inst isDoNotTouch]} { error "spare cells: ID tie $name is missing or not dont_touch" }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
        cell {
            lassign $words - name master_name x y orient cluster role
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend members $cluster [list $inst $role]
        }
    }
}
close $plan

# TIES
# Every spare input is held low by a tie cell of its own cluster, at most
# eight loads a tie, the library's fanout limit. A flop's clock, data and
# reset are tied too, so it sits in reset on no clock. Outputs stay open.
set spare_count 0
set spare_area 0
set tie_nets {}
foreach cluster [dict keys $members] {
    set ties {}
    foreach member [dict get $members $cluster] {
        lassign $member inst role
        if {$role ne "tie"} { continue }
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        lappend ties $net
        lappend tie_nets $net
    }
    set loads 0
    foreach member [dict get $members $cluster] {
        lassign $member inst role
        set master [$inst getMaster]
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        if {$role eq "tie"} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set net [lindex $ties [expr {$loads / 8}]]
            if {$net eq ""} { error "spare cells: cluster $cluster has too few ties" }
            $iterm connect $net
            incr loads
        }
    }
}
global_connect

# DONT TOUCH
# A dont_touch flop stops the clock tree builder, so flops stay free.
foreach cluster [dict keys $members] {
    foreach member [dict get $members $cluster] {
        set inst [lindex $member 0]
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}
foreach net $tie_nets { $net setDoNotTouch 1 }

# MANIFEST
# What the stage checks compare each later layout with.
set manifest [open $spare_dir/manifest.txt w]
puts $manifest "dbu [$block getDbUnitsPerMicron]"
set plan [open $spare_dir/plan.txt]
while {[gets $plan line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        cluster { puts $manifest $line }
        move - cell {
            set inst [$block findInst [lindex $words 1]]
            set role [expr {[lindex $words 0] eq "move" ? "id [lindex $words 5]" : "spare [lindex $words 6] [lindex $words 7]"}]
            puts $manifest "$role [plain [$inst getName]] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
        }
    }
}
close $plan
close $manifest
set dbu [$block getDbUnitsPerMicron]
puts "spare cells: $spare_count cells, [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2 in [dict size $members] clusters"
