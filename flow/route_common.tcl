proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# cells that are new or differ from the snapshot in master, location or orientation
proc changed_cells {block snapshot} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# Only the cells that are new or differ from the snapshot may move, so the others are locked while they are legalized.
proc legalize_changed {block snapshot} {
    set moving [dict create]
    foreach inst [changed_cells $block $snapshot] {
        dict set moving $inst 1
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
}

# signal nets of the changed cells
proc changed_nets {block snapshot} {
    set nets [dict create]
    foreach inst [changed_cells $block $snapshot] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Nets whose pins changed lose their wires and are routed again globally; the rest keep theirs. The session must
# have started an incremental global route before the changes.
proc reroute_nets {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    guide_local_nets [dict values $nets]
    return [dict size $nets]
}

# The incremental global route saves no guide for a new net whose pins all lie in one routing cell, and the detailed
# router leaves a net without guides open (nine patch nets of the place stage, run 12 and run 13). Each such net gets
# guides on Metal1 to Metal3 over its pins' box, widened by one routing cell, as a full global route would give it.
# The result is the number of nets so guided.
proc guide_local_nets {nets} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] getGCellGrid]
    set margin [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
    set guided 0
    foreach net $nets {
        if {[llength [$net getGuides]] > 0 || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set x0 ""
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            } else {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
        set rect [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
            [expr {$y1 + $margin}]]
        foreach layer $layers via [lrange $layers 1 end] {
            odb::dbGuide_create $net $layer $layer $rect 0
            if {$via ne ""} {
                odb::dbGuide_create $net $layer $via $rect 0
            }
        }
        incr guided
    }
    if {$guided > 0} {
        puts "$guided nets without a global route guided over their pins"
    }
    return $guided
}

# Antenna repair that moves no cell: every placed cell is locked while the repair legalizes its diodes, since it
# checks a diode's site only against fixed cells and its legalizer would push a release 1.0 cell aside.
proc repair_antennas_held {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc route_in_detail {drc_report} {
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
}

# violations in the router's last report
proc route_violations {drc_report} {
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    return $violations
}

# Detailed route, then antenna rounds: each round's diodes need free sites, so the fill comes out around it, and
# the nets that take a diode are routed again, which can break the rule once more. With -move_cells the legalizer
# may move cells to seat the diodes, as in the release 1.0 stages; otherwise every placed cell is held. The result
# is a list of the router's violations, the nets still over the antenna rule and the rounds taken.
proc detailed_route_with_antennas {drc_report antenna_report args} {
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
    route_in_detail $drc_report

    set rounds 0
    while {[check_antennas] && $rounds < $::route_antenna_rounds} {
        remove_fillers
        if {"-move_cells" in $args} {
            repair_antennas $::antenna_diode -iterations $::antenna_iterations -ratio_margin $::antenna_margin
        } else {
            repair_antennas_held
        }
        filler_placement $::fill_cells
        check_placement -verbose
        route_in_detail $drc_report
        incr rounds
    }
    set antenna_nets [check_antennas -report_file $antenna_report]
    global_connect
    return [list [route_violations $drc_report] $antenna_nets $rounds]
}

# Signal nets with two or more pins, none of them a port, that have neither a routed wire nor a special wire: the
# nets that a detailed route left open, for instance for want of a global route guide.
proc unrouted_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        # a port's net joins its pad and bond pad where they overlap, with no wire; the sign-off's routing
        # group judges those
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
            lappend open $net
        }
    }
    return $open
}

# The detailed route with its antenna rounds, then every net that it left open is given a global route again (a pin
# taken off and put back marks the net for the incremental router) and routed once more. A net still open stops the
# stage. The result is that of detailed_route_with_antennas, with the number of nets routed in the second pass.
proc detailed_route_closed {drc_report antenna_report} {
    set result [detailed_route_with_antennas $drc_report $antenna_report]
    set block [ord::get_db_block]
    set open [unrouted_nets $block]
    set second [llength $open]
    if {$second > 0} {
        puts "[llength $open] nets without wires after the detailed route, routed again:\
            [lmap net [lrange $open 0 19] {$net getName}]"
        remove_fillers
        global_route -start_incremental
        foreach net $open {
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
        }
        global_route -end_incremental
        guide_local_nets $open
        set result [detailed_route_with_antennas $drc_report $antenna_report]
        set open [unrouted_nets $block]
        if {[llength $open] > 0} {
            error "[llength $open] nets still without wires: [lmap net [lrange $open 0 19] {$net getName}]"
        }
    }
    return [concat $result $second]
}

# core cells without fill and diodes, for the stage reports
proc standard_cell_summary {block} {
    set cell_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" \
                && ![string match *antenna* [$master getName]]} {
            incr cell_count
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return [format "standard cells %d, %.1f um2, fill and diodes left out" $cell_count $cell_area]
}
