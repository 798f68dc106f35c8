source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl
source $::env(FLOW_ROOT)/flow/settings/eco_timing.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

# The last misses of the patch, mended on the routed database with its extracted parasitics: the placed estimates
# of the place stage miss the detours of the long nets that the patch taps. A round is one mode at one corner, with
# that corner alone loaded as the sign-off loads it, since with both corners in one session the clocks' latencies
# mix them. (The slack table of the earlier rounds read +5.06 ns where the sign-off read -0.45 ns: with no failing
# path it showed the first path group's slack, a recovery check, in place of the worst.) ECO_ROUND names the round:
#   extract  parasitics of the routed database at the slow and fast corners, scaled as the sign-off scales them
#   setup    functional mode, slow corner, setup repair; reads the routed database
#   hold     shift mode, fast corner, hold repair (the new chain links); reads the setup round's database
# As in the place stage, every release 1.0 cell stays where it is, and one that the resizer sizes up keeps its new
# master only where it overlaps no other cell.
set round $::env(ECO_ROUND)

# The extraction rewrites the wires that it measures (odb's orderWires), and the detailed route of a database
# written after it stops on them (DRT-1010, non-orthogonal wire), so it runs in a session that writes no database.
if {$round eq "extract"} {
    read_db $build_dir/final.odb
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules
        adjust_rc -cc_factor $eco_rc_scale($corner) -gndc_factor $eco_rc_scale($corner)
        write_spef $build_dir/timing_$corner.spef
    }
    exit
}

switch $round {
    setup {
        set mode func
        set corner slow
        set input $build_dir/final.odb
        set output $build_dir/timed_setup.odb
        set delay max
    }
    hold {
        set mode shift
        set corner fast
        set input $build_dir/timed_setup.odb
        set output $build_dir/timed.odb
        set delay min
    }
    default {
        error "unknown ECO round $round"
    }
}
read_db $input
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set timing_corners [list $corner]
source $::env(FLOW_ROOT)/flow/corners.tcl
read_spef $build_dir/timing_$corner.spef
set block [ord::get_db_block]
set report [open $build_dir/reports/timing.txt [expr {$round eq "setup" ? "w" : "a"}]]
set_routing_layers -signal $signal_layers -clock $clock_layers

# worst and total slack of each clock in this round's mode, corner and check, and the worst endpoints
proc round_slack {channel title} {
    global delay
    puts $channel "$title"
    puts $channel [format "  %-12s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" endpoints]
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0]
        set worst ""
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            # one path a group: the worst of them, since the first may be an asynchronous check's
            set worst "none"
            foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        set shown [expr {[string is double -strict $worst] ? [format %.3f $worst] : $worst}]
        puts $channel [format "  %-12s %10s %10.3f %10d" [get_name $clock] $shown $total [llength $paths]]
    }
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        puts $channel [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    flush $channel
}

set check [expr {$delay eq "max" ? "setup" : "hold"}]
round_slack $report "round $round: $check in $mode mode at the $corner corner, extracted parasitics, before"

set base [dict create]
set channel [open $build_dir/netlist_base.txt]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "I"} {
        dict set base [lindex $fields 1] 1
    }
}
close $channel

remove_fillers
global_route -start_incremental
set before [cell_snapshot $block]
set held {}
set masters [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} {
        dict set masters $name [$inst getMaster]
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $base $name] || [string match spare_* $name])} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

set repair_arguments {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Release 1.0 cells may grow only where they have room: run 13's first round reached +0.158 ns by sizing a release
# 1.0 gate that had none, and giving it its master back afterwards left -0.579 ns. Cells without room are kept from
# resizing before the repair, so that it finds another move (a buffer, a new cell sized up); any that still grows
# into a neighbour gets its master back after it.
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        dict lappend row_cells [[$inst getBBox] yMin] $inst
    }
}
# A held cell with no free site to its right cannot grow in place (a swap keeps its left edge), so it is kept from
# resizing before the repair; a second repair pass in one session stops with RSZ-0074 on a stale global route.
set kept {}
# only for setup: a hold buffer goes in front of a load pin, which a kept cell would refuse (RSZ-3009)
if {$round eq "setup"} {
    dict for {row cells} $row_cells {
        set starts [dict create]
        foreach inst $cells {
            dict set starts [[$inst getBBox] xMin] 1
        }
        foreach inst $cells {
            if {[dict exists $base [$inst getName]] && [dict exists $starts [[$inst getBBox] xMax]]} {
                $inst setDoNotTouch 1
                lappend kept $inst
            }
        }
    }
}
puts $report "  [llength $kept] release 1.0 cells without room to their right kept from resizing"
set resized 0
set restored 0
for {set pass 1} {$pass <= $eco_timing_passes} {incr pass} {
    if {$round eq "setup"} {
        # sizing alone: a buffer move builds its tree from global routes, which the routed release 1.0 nets lack
        # in this session (RSZ-0074 on _14230_ in run 13)
        repair_timing -setup -setup_margin $eco_timing_setup_margin -sequence sizeup {*}$repair_arguments
    } else {
        repair_timing -hold -hold_margin $eco_timing_hold_margin {*}$repair_arguments
    }
    set undone 0
    foreach inst $held {
        set master [dict get $before [$inst getName]]
        if {[lindex $master 0] eq [[$inst getMaster] getName]} {
            continue
        }
        set box [$inst getBBox]
        set overlap 0
        foreach other [dict get $row_cells [$box yMin]] {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $master 0]]
            $inst setDoNotTouch 1
            lappend kept $inst
            incr undone
        }
    }
    incr restored $undone
    puts $report "  pass $pass: $undone release 1.0 cells given their masters back and kept from resizing"
    if {$undone == 0} {
        break
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach inst $held {
    if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict exists $before $name]
            && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        error "the round moved the release 1.0 cell $name"
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts $report "  $added cells added, $resized cells sized in place, $restored given their masters back"
set changed [changed_nets $block $before]
puts $report "  [reroute_nets $changed] nets routed again globally"

# every net routed again must have guides for the detailed route of the final stage
set unguided {}
dict for {name net} $changed {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] nets routed again have no global route: [lrange $unguided 0 19]"
}
estimate_parasitics -global_routing
round_slack $report "round $round: after, global route estimates on the nets routed again (the others too)"
close $report
write_db $output
