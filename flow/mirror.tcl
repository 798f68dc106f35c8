# Cells with a pin on the edge of a net's box are flipped about their vertical axis where that does not lengthen
# their nets, longest nets first, as optimize_mirroring does. The tool keeps its nets in a map keyed by address and
# visits nets of equal length in that map's order, which changed from build to build of one database (runs 29 to
# 31), so the same rule is applied here with nets of equal length in the database's order.
proc mirror_instances {} {
    set block [ord::get_db_block]
    array set flipped {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}

    # net boxes, supply, special and large nets left out
    set lengths {}
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength $iterms] > 100} {
            continue
        }
        set box [$net getTermBBox]
        set ::mirror_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend lengths [list $net [expr {[$box dx] + [$box dy]}]]
    }

    # candidates: a pin on a box edge, longest nets first
    set candidates {}
    foreach entry [lsort -integer -decreasing -index 1 $lengths] {
        set net [lindex $entry 0]
        lassign $::mirror_box($net) x_min y_min x_max y_max
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max)} {
                set seen($inst) 1
                lappend candidates $inst
            }
        }
    }

    set count 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists ::mirror_box($net)]} {
                lappend nets $net
            }
        }
        set before 0
        foreach net $nets {
            lassign $::mirror_box($net) x_min y_min x_max y_max
            incr before [expr {$x_max - $x_min + $y_max - $y_min}]
            set saved($net) $::mirror_box($net)
        }
        set orient [$inst getOrient]
        $inst setLocationOrient $flipped($orient)
        set after 0
        foreach net $nets {
            set box [$net getTermBBox]
            set ::mirror_box($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr after [expr {[$box dx] + [$box dy]}]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
            foreach net $nets {
                set ::mirror_box($net) $saved($net)
            }
        } else {
            incr count
        }
        array unset saved
    }
    array unset ::mirror_box
    return $count
}
