# Reach of each unit's spares on the layout, in um between cell centres. A row gives the unit, the kind of spare, the
# unit's named cells, its spares of that kind, the farthest cell from its nearest spare of that kind, and the share of
# cells within the reach.
proc spare_reach_table {block units kinds reach} {
    set named {}
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^spare_(.+)_[0-9]+_[0-9]+$} $name -> unit]} {
            dict lappend spares $unit/[[$inst getMaster] getName] [list $x $y]
        } else {
            lappend named [list $name $x $y]
        }
    }
    set rows {}
    foreach {unit patterns} $units {
        set points {}
        foreach entry $named {
            foreach pattern $patterns {
                if {[string match $pattern [lindex $entry 0]]} {
                    lappend points [lrange $entry 1 2]
                    break
                }
            }
        }
        foreach kind $kinds {
            set places {}
            if {[dict exists $spares $unit/$kind]} {
                set places [dict get $spares $unit/$kind]
            }
            set farthest 0.0
            set within 0
            foreach point $points {
                lassign $point x y
                set nearest Inf
                foreach place $places {
                    set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
                }
                set farthest [expr {max($farthest, $nearest)}]
                if {$nearest <= $reach} {
                    incr within
                }
            }
            set share [expr {[llength $points] > 0 ? double($within) / [llength $points] : 0.0}]
            lappend rows [list $unit $kind [llength $points] [llength $places] $farthest $share]
        }
    }
    return $rows
}
