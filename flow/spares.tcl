source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/spares.tcl
source $::env(FLOW_ROOT)/flow/spare_reach.tcl

read_db $build_dir/place_global.odb
set block [ord::get_db_block]
set database [ord::get_db]
set report [open $build_dir/reports/spares.txt w]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_index {point centres} {
    set best Inf
    set best_index -1
    set index 0
    foreach centre $centres {
        set gap [distance $point $centre]
        if {$gap < $best} {
            set best $gap
            set best_index $index
        }
        incr index
    }
    return [list $best_index $best]
}

# each centre moved to the median of the points nearest it, a few rounds
proc medians {points centres} {
    for {set round 0} {$round < 10} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        foreach point $points {
            set index [lindex [nearest_index $point $centres] 0]
            lset groups $index [linsert [lindex $groups $index] end $point]
        }
        set moved {}
        foreach group $groups centre $centres {
            if {[llength $group] == 0} {
                lappend moved $centre
                continue
            }
            set middle [expr {[llength $group] / 2}]
            lappend moved [list [lindex [lsort -real -index 0 $group] $middle 0] \
                [lindex [lsort -real -index 1 $group] $middle 1]]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

# Centres for one unit's cells. A centre is added where the most cells are out of reach until the share asked for
# is within reach, and then at the cell farthest from every centre until the unit has its least number.
proc cluster_centres {points reach coverage least} {
    set centres {}
    while {[llength $centres] < 40} {
        set uncovered {}
        set farthest {}
        set farthest_gap -1
        foreach point $points {
            set gap [lindex [nearest_index $point $centres] 1]
            if {$gap > $reach} {
                lappend uncovered $point
            }
            if {$gap > $farthest_gap} {
                set farthest $point
                set farthest_gap $gap
            }
        }
        set covered [expr {[llength $points] - [llength $uncovered]}]
        if {[llength $centres] > 0 && $covered >= $coverage * [llength $points]} {
            if {[llength $centres] >= $least} {
                return $centres
            }
            lappend centres $farthest
        } else {
            set step [expr {max(1, [llength $uncovered] / 200)}]
            set seed {}
            set seed_count -1
            for {set i 0} {$i < [llength $uncovered]} {incr i $step} {
                set candidate [lindex $uncovered $i]
                set within 0
                foreach other $uncovered {
                    if {[distance $candidate $other] <= $reach} {
                        incr within
                    }
                }
                if {$within > $seed_count} {
                    set seed_count $within
                    set seed $candidate
                }
            }
            lappend centres $seed
        }
        set centres [medians $points $centres]
    }
    error "cluster_centres: 40 clusters do not bring [expr {100 * $coverage}]% of [llength $points] cells within reach"
}

# cluster content, registers first and ties last
set cluster_masters {}
set low_inputs 0
set high_inputs 0
foreach {master_name count} $spare_cluster {
    set master [$database findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster_masters $master
    }
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || $pin in {CLK SCE SCD}} {
            continue
        }
        if {$pin in $spare_high_pins} {
            incr high_inputs $count
        } else {
            incr low_inputs $count
        }
    }
}
set low_master [$database findMaster [lindex $tie_low 0]]
set high_master [$database findMaster [lindex $tie_high 0]]
set low_ties [expr {($low_inputs + $spare_fanout - 1) / $spare_fanout}]
set high_ties [expr {($high_inputs + $spare_fanout - 1) / $spare_fanout}]
set cluster_masters [concat $cluster_masters [lrepeat $low_ties $low_master] [lrepeat $high_ties $high_master]]
set cluster_width 0
foreach master $cluster_masters {
    incr cluster_width [$master getWidth]
}
puts $report [format "cluster: %d cells with %d tielo and %d tiehi for %d low and %d high inputs" \
    [llength $cluster_masters] $low_ties $high_ties $low_inputs $high_inputs]

# named cells and registers of each unit
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "NONE"} {
        lappend named [list [plain_name $inst] $inst {*}[center_of $inst]]
    }
}
foreach {unit patterns} $spare_units {
    if {[$block findInst spare_${unit}_0_0] ne "NULL"} {
        error "unit $unit has spares already"
    }
    set points($unit) {}
    set registers($unit) {}
    foreach entry $named {
        lassign $entry name inst x y
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend points($unit) [list $x $y]
                set master [[$inst getMaster] getName]
                if {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp_* $master]} {
                    lappend registers($unit) [list $inst $x $y]
                }
                break
            }
        }
    }
    if {[llength $registers($unit)] == 0} {
        error "unit $unit: no placed register matches '$patterns'"
    }
}

# Centres are moved clear of the core edge and of every hard blockage by the keep-out and half the cluster.
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [ord::dbu_to_microns [$box dy]]
    lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMin]] [$row getOrient] \
        [ord::dbu_to_microns [$row getSpacing]]]
}
set rows [lsort -real -index 0 $rows]
set half_width [expr {[ord::dbu_to_microns $cluster_width] / $spare_rows / 2.0 + $spare_keepout}]
set half_height [expr {$spare_rows * $row_height / 2.0 + $spare_keepout}]
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $half_width}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $half_height}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $half_width}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $half_height}]]
    }
}
proc clear_spot {centre} {
    global core keepouts half_width half_height
    lassign $centre x y
    set x_low [expr {[ord::dbu_to_microns [$core xMin]] + $half_width}]
    set x_high [expr {[ord::dbu_to_microns [$core xMax]] - $half_width}]
    set y_low [expr {[ord::dbu_to_microns [$core yMin]] + $half_height}]
    set y_high [expr {[ord::dbu_to_microns [$core yMax]] - $half_height}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {min(max($x, $x_low), $x_high)}]
        set y [expr {min(max($y, $y_low), $y_high)}]
        foreach box $keepouts {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
                lassign [lindex [lsort -real -index 0 $moves] 0] gap x y
            }
        }
    }
    return [list $x $y]
}

# Each cluster's flops take the clock net that clocks the most of the unit's registers nearest the cluster, and the
# scan enable leaf of the nearest register of the unit that has room for them within the fan-out limit. Where no leaf
# has room, they take the nearest register's, and the repair of the place stage splits it.
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
# A gate that opens only on its registers' load passes a clock that a spare flop would rarely see, so such a clock is
# followed up to the gate's own input.
proc spare_clock {net} {
    while 1 {
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            return $net
        }
        set name [string map {\\ ""} [$gate getName]]
        set load_gate 0
        foreach pattern $::spare_load_gates {
            if {[string match $pattern $name]} {
                set load_gate 1
            }
        }
        if {!$load_gate} {
            return $net
        }
        set net [[$gate findITerm CLK] getNet]
    }
}

set flop_count [dict get $spare_cluster sg13g2_sdfrbpq_1]
set added_loads [dict create]
set clusters {}
puts $report [format "%-8s %6s %9s %8s %6s" unit named registers clusters cells]
foreach {unit patterns} $spare_units {
    set least 1
    if {[dict exists $spare_min_clusters $unit]} {
        set least [dict get $spare_min_clusters $unit]
    }
    set centres [cluster_centres $points($unit) [expr {$spare_reach - $spare_centre_margin}] $spare_centre_coverage \
        $least]
    set groups [lrepeat [llength $centres] {}]
    foreach register $registers($unit) {
        set index [lindex [nearest_index [lrange $register 1 2] $centres] 0]
        lset groups $index [linsert [lindex $groups $index] end $register]
    }
    set number 0
    foreach centre $centres group $groups {
        if {[llength $group] == 0} {
            set group $registers($unit)
        }
        set counts [dict create]
        foreach register $group {
            dict incr counts [spare_clock [[[lindex $register 0] findITerm CLK] getNet]]
        }
        set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        set by_distance [lsort -real -index 0 [lmap register $registers($unit) {
            list [distance $centre [lrange $register 1 2]] [lindex $register 0]}]]
        set enable NULL
        foreach entry $by_distance {
            set register [lindex $entry 1]
            set candidate [[$register findITerm SCE] getNet]
            set extra [expr {[dict exists $added_loads $candidate] ? [dict get $added_loads $candidate] : 0}]
            if {[load_count $candidate] + $extra + $flop_count <= $spare_fanout} {
                set enable $candidate
                break
            }
        }
        if {$enable eq "NULL"} {
            set enable [[[lindex $by_distance 0 1] findITerm SCE] getNet]
        }
        dict incr added_loads $enable $flop_count
        lappend clusters [list $unit $number [clear_spot $centre] $clock $enable]
        incr number
    }
    puts $report [format "%-8s %6d %9d %8d %6d" $unit [llength $points($unit)] [llength $registers($unit)] \
        [llength $centres] [expr {[llength $centres] * [llength $cluster_masters]}]]
}

# cells side by side in a few rows about the centre, for detailed placement to legalize with the rest
proc row_near {y} {
    global rows
    set best 0
    set index 0
    foreach row $rows {
        if {abs([lindex $row 0] - $y) < abs([lindex $rows $best 0] - $y)} {
            set best $index
        }
        incr index
    }
    return $best
}
set row_width [expr {double([ord::dbu_to_microns $cluster_width]) / $spare_rows}]
set spare_names {}
set tie_nets {}
puts $report ""
puts $report [format "%-10s %7s %17s  %-34s %s" unit cluster centre clock "scan enable"]
foreach cluster $clusters {
    lassign $cluster unit number centre clock enable
    lassign $centre centre_x centre_y
    set first_row [expr {max(0, min([row_near $centre_y] - $spare_rows / 2, [llength $rows] - $spare_rows))}]
    set row_index $first_row
    lassign [lindex $rows $row_index] row_y row_x orient site
    set x [expr {$centre_x - $row_width / 2}]
    array set pins {low {} high {}}
    array set ties {low {} high {}}
    set index 0
    foreach master $cluster_masters {
        set width [ord::dbu_to_microns [$master getWidth]]
        if {$x + $width > $centre_x + $row_width / 2 + $site && $row_index < $first_row + $spare_rows - 1} {
            incr row_index
            lassign [lindex $rows $row_index] row_y row_x orient site
            set x [expr {$centre_x - $row_width / 2}]
        }
        set site_x [expr {$row_x + round(($x - $row_x) / $site) * $site}]
        if {$master eq $low_master || $master eq $high_master} {
            set inst [odb::dbInst_create $block $master spare_${unit}_${number}_tie_$index]
            lappend ties([expr {$master eq $low_master ? "low" : "high"}]) $inst
        } else {
            set inst [odb::dbInst_create $block $master spare_${unit}_${number}_$index]
            lappend spare_names [$inst getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || $pin eq "SCD"} {
                    continue
                }
                switch -exact -- $pin {
                    CLK { $iterm connect $clock }
                    SCE { $iterm connect $enable }
                    default { lappend pins([expr {$pin in $spare_high_pins ? "high" : "low"}]) $iterm }
                }
            }
        }
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu $row_y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        incr index
    }
    set tie_pin(low) [lindex $tie_low 1]
    set tie_pin(high) [lindex $tie_high 1]
    foreach level {low high} {
        set tie_number 0
        foreach tie $ties($level) {
            set net [odb::dbNet_create $block spare_${unit}_${number}_${level}_$tie_number]
            [$tie findITerm $tie_pin($level)] connect $net
            foreach iterm [lrange $pins($level) [expr {$tie_number * $spare_fanout}] \
                    [expr {($tie_number + 1) * $spare_fanout - 1}]] {
                $iterm connect $net
            }
            lappend spare_names [$tie getName]
            lappend tie_nets $net
            incr tie_number
        }
    }
    puts $report [format "%-10s %7d (%7.1f, %7.1f)  %-34s %s" $unit $number $centre_x $centre_y \
        [plain_name $clock] [plain_name $enable]]
}

# Supplies first and dont_touch last, because odb refuses to connect a dont_touch instance or net (ODB-0369,
# ODB-0373). The flops stay free of it, because the tree builder stops on a dont_touch flop (ODB-0370).
global_connect
set flops 0
foreach name $spare_names {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    } else {
        incr flops
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts $report ""
puts $report "[llength $clusters] clusters, [llength $spare_names] spare cells and ties,\
    $flops flops on their units' clocks"

# reach before legalization
puts $report ""
puts $report "reach at the cluster centres' rows, before legalization (um to the nearest spare of each kind)"
puts $report [format "%-8s %-18s %6s %6s %9s %7s" unit kind cells spares farthest within]
set kinds [lsort -unique [dict keys $spare_cluster]]
foreach row [spare_reach_table $block $spare_units $kinds $spare_reach] {
    lassign $row unit kind cells spares farthest share
    puts $report [format "%-8s %-18s %6d %6d %9.1f %6.1f%%" $unit $kind $cells $spares $farthest [expr {100 * $share}]]
}
close $report
write_db $build_dir/spares.odb
