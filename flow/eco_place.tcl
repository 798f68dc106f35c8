source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco_place.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl
source $::env(FLOW_ROOT)/flow/eco_spares.tcl

read_db $build_dir/netlist.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/place.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# release 1.0 cells as the netlist stage found them, and the nets whose pins it changed
set base [dict create]
set channel [open $build_dir/netlist_base.txt]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "I"} {
        dict set base [lindex $fields 1] 1
    }
}
close $channel
set touched [dict create]
set channel [open $build_dir/netlist.txt]
set reading 0
while {[gets $channel line] >= 0} {
    if {[string match "nets touched:*" $line]} {
        set reading 1
    } elseif {![string match " *" $line]} {
        set reading 0
    } elseif {$reading} {
        set net [$block findNet [string trim $line]]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
close $channel

remove_fillers
global_route -start_incremental
note "before the patch is placed, estimates from placement"
estimate_parasitics -placement
slack_table $report

# every release 1.0 cell stays where it is
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# leaf nets of a clock branch: the nets below its gate or root, through buffers, that clock registers
proc branch_leaves {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    set leaves {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set has_flop 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set has_flop 1
            }
        }
        if {$has_flop} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc move_center {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# new cells, first placed near the logic they join and then legalized into free sites
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        lappend added $inst
    }
}

# A new flop starts at the centre of the release 1.0 flops of its own module on its own clock branch, where its
# clock leaves are; the netlist stage's choice of leaf names the branch.
set flops_added 0
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set module [file dirname [plain [$inst getName]]]
    set leaves [branch_leaves [$clock_pin getNet]]
    set xs {}
    while {[llength $xs] == 0 && $module ne "."} {
        set xs {}
        set ys {}
        foreach leaf $leaves {
            foreach iterm [$leaf getITerms] {
                set other [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $base [$other getName]]
                        && [string match $module/* [plain [$other getName]]]} {
                    lassign [center_of $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        set module [file dirname $module]
    }
    if {[llength $xs] == 0} {
        error "no release 1.0 flop on the clock branch of [$inst getName]"
    }
    move_center $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr flops_added
}

# logic at the centre of the pins it joins, a few times over so that chains of new gates settle
for {set pass 0} {$pass < $eco_centre_passes} {incr pass} {
    foreach inst $added {
        if {[$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [center_of [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            move_center $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        }
    }
}

# Spare cells in free sites beside each unit, unless the base flow placed them already; its clusters then stay
# as they are, locked with the other cells of the routed database.
set base_spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [dict exists $base [$inst getName]]} {
        incr base_spares
    }
}
if {$base_spares > 0} {
    note "$base_spares spare cells and ties of the routed database kept"
} else {
    set spares {}
    foreach name [place_spares] {
        set inst [$block findInst $name]
        $inst setPlacementStatus LOCKED
        lappend spares $inst
    }
    note "[llength $spares] spare cells and ties placed"
}

detailed_placement
check_placement -verbose
note "[llength $added] cells of the patch placed, $flops_added of them flops"

# Each new flop takes the nearest leaf net of its branch within reach that has room below the kit's fan-out limit.
# The others of a branch share new leaf buffers, at most a fan-out each, driven from the parent net of the
# nearest leaf buffer, so that they see the latency of the leaves beside them.
set waiting [dict create]
foreach inst $added {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set leaves [branch_leaves $net]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set room [expr {$leaf eq $net ? [clock_loads $leaf] <= $max_clock_fanout : [clock_loads $leaf] < $max_clock_fanout}]
        if {!$room} {
            continue
        }
        set gap [distance [center_of $inst] [center_of [[net_driver $leaf] getInst]]]
        if {$best eq "" || $gap < $best_distance} {
            set best $leaf
            set best_distance $gap
        }
    }
    if {$best ne "" && $best_distance <= [ord::microns_to_dbu $eco_clock_reach]} {
        if {$best ne $net} {
            dict set touched [$net getName] $net
            $clock_pin disconnect
            $clock_pin connect $best
            dict set touched [$best getName] $best
        }
        continue
    }
    dict lappend waiting [lindex $leaves 0] $inst
}

set clock_buffers 0
dict for {first_leaf flops} $waiting {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]}}}} $flops]
    while {[llength $flops] > 0} {
        set group [lrange $flops 0 [expr {$max_clock_fanout - 1}]]
        set flops [lrange $flops $max_clock_fanout end]
        set x 0.0
        set y 0.0
        foreach inst $group {
            lassign [center_of $inst] flop_x flop_y
            set x [expr {$x + double($flop_x) / [llength $group]}]
            set y [expr {$y + double($flop_y) / [llength $group]}]
        }
        set sibling ""
        set sibling_distance 0
        foreach leaf [branch_leaves $first_leaf] {
            set driver [[net_driver $leaf] getInst]
            if {![is_buffer $driver] || [clock_loads [[$driver findITerm A] getNet]] >= $max_clock_fanout} {
                continue
            }
            set gap [distance [list $x $y] [center_of $driver]]
            if {$sibling eq "" || $gap < $sibling_distance} {
                set sibling $driver
                set sibling_distance $gap
            }
        }
        if {$sibling eq ""} {
            error "no leaf buffer of the branch of [[lindex $group 0] getName] has room on its parent net"
        }
        set parent [[$sibling findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$sibling getMaster] "eco_clock_buffer_$clock_buffers"]
        move_center $buffer $x $y
        set leaf_net [odb::dbNet_create $block "eco_clock_$clock_buffers"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf_net
        foreach iterm [$buffer getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect [$block findNet VDD] }
                GROUND { $iterm connect [$block findNet VSS] }
            }
        }
        foreach inst $group {
            set clock_pin [$inst findITerm CLK]
            dict set touched [[$clock_pin getNet] getName] [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $leaf_net
        }
        dict set touched [$parent getName] $parent
        dict set touched [$leaf_net getName] $leaf_net
        lappend added $buffer
        note [format "%s on %s beside %s, %d new flops" [$buffer getName] [$parent getName] [$sibling getName] \
            [llength $group]]
        incr clock_buffers
    }
}
detailed_placement
check_placement -verbose
note "$clock_buffers leaf buffers added for new flops"

# Each new flop joins the chain of its clock domain just ahead of the nearest flop of that chain, so no chain
# ends on a new synchronizer stage, and the chain list gains it for the shift test.
set chain_lines {}
set member_chain [dict create]
set channel [open $::env(ECO_BASE_CHAINS)]
set index -1
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) domain (\S+) in (\S+) out (\S+) length (\d+)$} $line -> index domain scan_in scan_out length]} {
        set chain($index) [list $domain $scan_in $scan_out]
        set members($index) {}
    } elseif {[regexp {^  (\S+) \S+ \S+ (\S+)$} $line -> name edge]} {
        lappend members($index) [list $name $edge]
        dict set member_chain $name $index
    } else {
        lappend chain_lines $line
    }
}
close $channel

set by_plain [dict create]
foreach inst [$block getInsts] {
    dict set by_plain [plain [$inst getName]] $inst
}

# registers that the netlist stage removed leave their chains, which it closed over them
set unchained 0
foreach index [array names chain] {
    set kept_members {}
    foreach member $members($index) {
        if {[dict exists $by_plain [lindex $member 0]]} {
            lappend kept_members $member
        } else {
            dict unset member_chain [lindex $member 0]
            incr unchained
        }
    }
    set members($index) $kept_members
}
note "$unchained removed registers taken off their chains"
set stitched 0
set enables_moved 0
foreach inst $added {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} {
        continue
    }
    if {[$scan_input getNet] ne "NULL"} {
        error "new flop [$inst getName] already has its scan input connected"
    }
    set domain_chain ""
    foreach leaf [branch_leaves [[$inst findITerm CLK] getNet]] {
        foreach iterm [$leaf getITerms] {
            set other [plain [[$iterm getInst] getName]]
            if {[dict exists $member_chain $other]} {
                set domain_chain [dict get $member_chain $other]
                break
            }
        }
        if {$domain_chain ne ""} {
            break
        }
    }
    if {$domain_chain eq ""} {
        error "new flop [$inst getName] shares its clock branch with no chained flop, so its domain is unknown"
    }
    set domain [lindex $chain($domain_chain) 0]
    set nearest ""
    set nearest_distance 0
    foreach index [array names chain] {
        if {[lindex $chain($index) 0] ne $domain} {
            continue
        }
        foreach member $members($index) {
            set other [dict get $by_plain [lindex $member 0]]
            set gap [distance [center_of $inst] [center_of $other]]
            if {$nearest eq "" || $gap < $nearest_distance} {
                set nearest [list $index $other]
                set nearest_distance $gap
            }
        }
    }
    lassign $nearest index next
    set link [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    $scan_input connect $link
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $output
    }
    [$next findITerm SCD] connect $output
    dict set touched [$link getName] $link
    dict set touched [$output getName] $output
    # The netlist step gave every new flop the scan enable of one release 1.0 flop, whose leaf of the scan enable
    # tree would then drive them all; each takes instead the leaf of the chained flop that it now precedes.
    set enable [$inst findITerm SCE]
    set neighbour_enable [[$next findITerm SCE] getNet]
    if {$neighbour_enable eq "NULL"} {
        error "chained flop [$next getName] has no scan enable"
    }
    set old_enable [$enable getNet]
    if {$old_enable ne $neighbour_enable} {
        $enable disconnect
        $enable connect $neighbour_enable
        dict set touched [$old_enable getName] $old_enable
        dict set touched [$neighbour_enable getName] $neighbour_enable
        incr enables_moved
    }
    set position [lsearch -exact -index 0 $members($index) [plain [$next getName]]]
    set members($index) [linsert $members($index) $position [list [plain [$inst getName]] rise]]
    dict set member_chain [plain [$inst getName]] $index
    incr stitched
}
note "$stitched new flops stitched into their domains' chains, $enables_moved take the scan enable leaf of the flop\
    that they precede"

set channel [open $build_dir/reports/scan_chains.txt w]
foreach line $chain_lines {
    puts $channel $line
}
foreach index [lsort -integer [array names chain]] {
    lassign $chain($index) domain scan_in scan_out
    puts $channel "chain $index domain $domain in $scan_in out $scan_out length [llength $members($index)]"
    foreach member $members($index) {
        lassign $member name edge
        lassign [center_of [dict get $by_plain $name]] x y
        puts $channel [format "  %s %.2f %.2f %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $edge]
    }
}
close $channel

# Repair of the patch. The release 1.0 cells stay locked where they are: the resizer adds buffers, sizes new cells
# and may size a 1.0 cell in place, which is kept only where the larger cell overlaps no cell that stays put.
proc overlaps_locked {inst} {
    set box [$inst getBBox]
    foreach other [dict get $::row_cells [$box yMin]] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            return 1
        }
    }
    return 0
}

proc repair_patch {} {
    global block base eco_patch_slew_margin eco_patch_cap_margin eco_patch_setup_margin eco_patch_hold_margin
    set masters [dict create]
    foreach name [dict keys $base] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set masters $name [$inst getMaster]
        }
    }
    repair_design_everywhere -slew_margin $eco_patch_slew_margin -cap_margin $eco_patch_cap_margin
    set repair_arguments {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    repair_timing -setup -setup_margin $eco_patch_setup_margin {*}$repair_arguments
    repair_timing -hold -hold_margin $eco_patch_hold_margin {*}$repair_arguments

    set ::row_cells [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $::added_set $inst]} {
            dict lappend ::row_cells [[$inst getBBox] yMin] $inst
        }
    }
    set resized 0
    set restored 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the repair removed the release 1.0 cell $name"
        }
        if {[$inst getMaster] eq $master} {
            continue
        }
        if {[[$inst getMaster] getWidth] > [$master getWidth] && [overlaps_locked $inst]} {
            $inst swapMaster $master
            incr restored
        } else {
            incr resized
        }
    }
    detailed_placement
    if {[catch {check_placement -verbose} message]} {
        write_db $::build_dir/place_failed.odb
        error $message
    }
    return [list $resized $restored]
}

set added_set [dict create]
foreach inst $added {
    dict set added_set $inst 1
}

# Long patch nets. The patch joins logic far apart within a unit (a transmit port's FIFO and its line registers lie
# several hundred um apart), and its routes detour through the routed release 1.0 wiring: in run 14 a 2-pin patch
# net 400 um long between its pins was routed at about twice that and carried 0.29 pF on a single-drive gate, and
# the setup misses of runs 12 and 13 ran through such nets. Every signal net with a new cell on it is therefore
# buffered to at most eco_patch_max_wire_length, with every other net and every release 1.0 cell held; the buffers
# are new cells, legalized into free sites like the rest of the patch.
set patch_nets 0
set held_objects {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set on_patch 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added_set [$iterm getInst]]} {
            set on_patch 1
            break
        }
    }
    if {$on_patch} {
        incr patch_nets
    } else {
        $net setDoNotTouch 1
        lappend held_objects $net
    }
}
# a release 1.0 cell on such a net keeps its master (a buffer in front of a held cell's pin is refused, RSZ-3006)
set base_masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added_set $inst]} {
        dict set base_masters $inst [$inst getMaster]
    }
}
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design_everywhere -max_wire_length $eco_patch_max_wire_length -slew_margin $eco_patch_slew_margin \
    -cap_margin $eco_patch_cap_margin
foreach object $held_objects {
    $object setDoNotTouch 0
}
set kept_masters 0
dict for {inst master} $base_masters {
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr kept_masters
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $added_set $inst] && ![dict exists $base [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        dict set added_set $inst 1
        lappend added $inst
    }
}
detailed_placement
check_placement -verbose
note "long patch nets: [expr {[llength [$block getInsts]] - $cells_before}] buffers on $patch_nets nets with a new cell, at most $eco_patch_max_wire_length um a wire, $kept_masters release 1.0 cells given their masters back"
estimate_parasitics -placement
note "patch placed, before its repair"
slack_table $report
set before [cell_snapshot $block]
foreach round {1 2} {
    lassign [repair_patch] resized restored
    estimate_parasitics -placement
    note "repair round $round: $resized release 1.0 cells sized in place, $restored given their masters back"
    slack_table $report
}

# Paths that still miss pass through 1.0 cells that could not grow in place; the new cells on them are sized up
# alone, with every other cell held. A cell that is dont_touch already (a spare, a tie) keeps its flag.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added_set $inst] || [$inst isDoNotTouch]} {
        continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
}
repair_timing -setup -setup_margin $eco_patch_setup_margin -sequence sizeup
foreach inst $held {
    $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
note "new cells sized up alone"
slack_table $report
note "repair: [dict size [changed_nets $block $before]] nets changed"

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# every net that gained, lost or moved a pin is routed again
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
note "[reroute_nets $touched] nets routed again globally"

set channel [open $build_dir/reports/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel
close $report
write_db $build_dir/place.odb
