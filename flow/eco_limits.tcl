source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl
source $::env(FLOW_ROOT)/flow/macro_diodes.tcl
source $::env(FLOW_ROOT)/flow/eco_checks.tcl

# The limits round on the routed database, after the ECO rounds' detailed route. Those rounds judge the nets that
# they add without parasitics, and their last route draws those nets anew, so a pin can go over the slew or
# capacitance limit after the last check (run 26: a far bank's address pin at 0.878 ns behind a sg13g2_buf_2 600 um
# away, two crossbar inputs over 300 fF), and a net can come out of the extraction in pieces (run 26: the spare tie
# net spare_frame_0_low_0, joined through a pin shape). LIMITS_ROUND names the session:
#   extract  the ECO route's database extracted at the slow corner, scaled as the sign-off scales it and by
#            eco_limits_cap_scale on top, as the margin of this round; writes no database (the extraction reorders
#            the wires, and a detailed route after it stops with DRT-1010)
#   repair   each driver of a pin over a limit sized up within its family, else its loads split behind a buffer;
#            the nets in pieces are routed again with the changed ones; writes final.odb and final.spef
#   check    final.odb extracted at the slow corner as the sign-off scales it: the pins still over a limit and the
#            nets still in pieces, for the stage report
set round $::env(LIMITS_ROUND)
set limits_spef $build_dir/eco_limits.spef

# the centre of a pin's shapes (a macro's pin lies on its edge, far from the macro's centre)
proc location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# masters of the same family with a larger drive (the number after the last underscore), smallest first
if {$round eq "extract"} {
    read_db $build_dir/eco_route.odb
    extract_slow $limits_spef [expr {$eco_rc_scale(slow) * $eco_limits_cap_scale}]
    exit
}

# hold at the fast corner in one mode, for the stage report, since the guard below shortens hold buffers
if {$round eq "hold"} {
    read_db $build_dir/final.odb
    extract_slow $build_dir/final_fast.spef $eco_rc_scale(fast)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $::env(LIMITS_MODE)
    set timing_corners {fast}
    source $::env(FLOW_ROOT)/flow/corners.tcl
    read_spef $build_dir/final_fast.spef
    set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
    set report [open $build_dir/reports/final.txt a]
    puts $report "hold at the fast corner, $::env(LIMITS_MODE), extracted as the sign-off scales it:\
        [format %.3f [get_property $path slack]] ns ([get_full_name [get_property $path endpoint]])"
    close $report
    exit
}

if {$round eq "check"} {
    read_db $build_dir/final.odb
    extract_slow $build_dir/final_slow.spef $eco_rc_scale(slow)
} elseif {$round eq "repair"} {
    read_db $build_dir/eco_route.odb
} else {
    error "unknown limits round $round"
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set timing_corners {slow}
source $::env(FLOW_ROOT)/flow/corners.tcl

# setup in the functional mode at the flow's period, for the stage report
if {$round eq "check"} {
    read_spef $build_dir/final_slow.spef
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set setup [format %.3f [get_property $path slack]]
    set setup_end [get_full_name [get_property $path endpoint]]
}

# A hold round at the fast corner sees no setup at the slow one, so a hold buffer that it adds can undo the slow
# round's setup (run 29: a sg13g2_dlygate4sd3_1 on spi_cs_n's reset path, -0.089 ns of recovery at the slow corner
# with 0.37 ns of hold left at the fast one). Before its limits, the round shortens such buffers one size at a time
# on every path that misses setup here, until the path meets it.
#
# The slow round judges the buffers that it adds without parasitics, so one put beside its driver can carry the
# whole wire after the route (run 35: fanout30527, a sg13g2_buf_2 for 8 loads 460 um away, 0.41 pF and 1.07 ns of
# slew, -0.416 ns on the crossbar select here). With no hold buffer left on such a path, the output with the most
# slew takes the next size of its family if its slew passes eco_upsize_slew, or, for a gate with no larger size whose
# slew passes eco_weak_slew, a buffer beside it, as the slow round does.
proc strengthen {path} {
    global eco_upsize_slew eco_weak_slew eco_weak_buffer guard_buffers guard_buffered
    set chosen ""
    set chosen_slew 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1 || [get_property $pin direction] ne "output"
                || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            continue
        }
        set master [get_property $cell ref_name]
        set slew [get_property $pin slew_max]
        set larger [larger_masters $master]
        if {[llength $larger] > 0 && $slew > $eco_upsize_slew} {
            set action [list size $cell $master [lindex $larger 0]]
        } elseif {[llength $larger] == 0 && $slew > $eco_weak_slew && [regexp {^sg13g2_[a-z0-9]+_[0-9]+$} $master]
                && ![regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![dict exists $guard_buffered [get_full_name $pin]]} {
            set action [list buffer $pin $master]
        } else {
            continue
        }
        if {$slew > $chosen_slew} {
            set chosen $action
            set chosen_slew $slew
        }
    }
    if {$chosen eq ""} {
        return ""
    }
    if {[lindex $chosen 0] eq "size"} {
        lassign $chosen action cell master larger
        replace_cell $cell $larger
        return "[get_full_name $cell] $master to $larger ([format %.2f $chosen_slew] ns of slew)"
    }
    lassign $chosen action pin master
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    # The tool makes the name unique with a suffix of its own, so the buffer is held through the instance it returns.
    # Supplies first, since global_connect passes over a held instance
    set buffer [insert_buffer -buffer_cell $eco_weak_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name guard_buffer_$guard_buffers -net_name guard_$guard_buffers]
    global_connect
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    dict set guard_buffered [get_full_name $pin] 1
    incr guard_buffers
    return "[get_full_name $pin] ($master, [format %.2f $chosen_slew] ns of slew) $eco_weak_buffer [get_full_name $buffer]\
        beside it"
}

set guard_lines {}
set guard_buffers 0
set guard_buffered [dict create]
if {$round eq "repair"} {
    read_spef $limits_spef
    set block [ord::get_db_block]
    set placed [cell_snapshot $block]
    remove_fillers
    global_route -start_incremental
    # paths go stale when a cell changes, so each endpoint's path is found again
    set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {get_property $path endpoint}]
    foreach endpoint $endpoints {
        set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
        while {$path ne "" && [get_property $path slack] < 0} {
            set shortened ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] != 1 || [get_property $pin direction] ne "output"} {
                    continue
                }
                set master [get_property $cell ref_name]
                set step [lsearch -exact $eco_guard_steps $master]
                if {$step >= 0 && $step < [llength $eco_guard_steps] - 1
                        && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                    set smaller [lindex $eco_guard_steps [expr {$step + 1}]]
                    replace_cell $cell $smaller
                    set shortened "[get_full_name $cell] $master to $smaller"
                    break
                }
            }
            if {$shortened eq ""} {
                set shortened [strengthen $path]
            }
            if {$shortened eq ""} {
                lappend guard_lines "[get_full_name $endpoint]: [format %.3f [get_property $path slack]] ns, no hold\
                    buffer left to shorten and no driver to strengthen"
                break
            }
            set path [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
            lappend guard_lines "[get_full_name $endpoint]: $shortened, [format %.3f [get_property $path slack]] ns"
        }
    }
}
foreach port $case_analysis_ports {
    unset_case_analysis [get_ports $port]
}
set block [ord::get_db_block]

if {$round eq "check"} {
    set report [open $build_dir/reports/final.txt a]
    puts $report "setup at the slow corner, func, extracted as the sign-off scales it: $setup ns ($setup_end)"
    set over [over_limits]
    puts $report "after the limits round, extracted at the slow corner as the sign-off scales it:\
        [dict size $over] pins over the slew or capacitance limit (pads' board side left out)\
        [lrange [dict keys $over] 0 9]"
    set split [split_nets $build_dir/final_slow.spef]
    puts $report "[llength $split] nets whose extraction is in pieces [lrange $split 0 9]"
    close $report
    exit
}

set report [open $build_dir/reports/eco_limits.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
puts $report "setup guard, func, slow corner, capacitance scaled by\
    [expr {$eco_rc_scale(slow) * $eco_limits_cap_scale}]: [llength $guard_lines] steps"
foreach line $guard_lines {
    puts $report "  $line"
}
set over [over_limits]
set split [split_nets $limits_spef]
puts $report "limits round, slow corner, capacitance scaled by [expr {$eco_rc_scale(slow) * $eco_limits_cap_scale}]:\
    [dict size $over] pins over the slew or capacitance limit, [llength $split] nets in pieces"

# one entry a driver: the pins over a limit on its net
set drivers [dict create]
dict for {name check} $over {
    set pin [pin_named $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "the net of $name has [llength $driver] drivers"
    }
    dict lappend drivers [get_full_name $driver] [list $name $check]
}

set sized 0
set buffered 0
set inserted 0
dict for {driver_name entries} $drivers {
    set driver [pin_named $driver_name]
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects $driver]
    set net_name [get_full_name $net]
    # The clock trees are the tree stage's, their latencies the sign-off's clock figures, and held cells (pad and
    # gate enable buffers, spares) are held for a reason, so these are left and reported.
    set held ""
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [llength [get_property $driver clocks]] > 0} {
        set held "a clock net"
    } elseif {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
        set held "a held cell or net"
    }
    if {$held ne ""} {
        puts $report "$driver_name: $held, left over the limit ([join [lmap entry $entries {join $entry { }}] {, }])"
        continue
    }
    # A larger drive of the same family mends a driver that is too weak for its wire; its wire is routed again, as
    # the pins move, and the smallest size that clears every pin of the net on the present wire is kept.
    set kept ""
    foreach candidate [larger_masters $master] {
        replace_cell $cell $candidate
        set left 0
        dict for {name check} [over_limits] {
            if {[get_full_name [get_nets -of_objects [pin_named $name]]] eq $net_name} {
                incr left
            }
        }
        if {$left == 0} {
            set kept $candidate
            break
        }
    }
    if {$kept eq ""} {
        replace_cell $cell $master
    }
    if {$kept ne ""} {
        puts $report "$driver_name: $master sized to $kept ([join [lmap entry $entries {join $entry { }}] {, }])"
        incr sized
        continue
    }
    # Otherwise the loads are split: a slew miss at a load takes a buffer beside that load for the loads within
    # eco_limits_reach of it, and a capacitance miss at the driver one for the half of the loads farthest from it.
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver_place [location $driver]
    set groups {}
    foreach entry $entries {
        lassign $entry name check
        if {$name eq $driver_name} {
            set ranked [lsort -real -index 0 [lmap load $loads {list [distance [location $load] $driver_place] $load}]]
            set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
            lappend groups [lmap ranked_load $far {lindex $ranked_load 1}]
        } else {
            set place [location [pin_named $name]]
            lappend groups [lmap load $loads {
                expr {[distance [location $load] $place] <= $eco_limits_reach ? $load : [continue]}
            }]
        }
    }
    set taken [dict create]
    set first $inserted
    foreach group $groups {
        set group [lmap load $group {expr {[dict exists $taken [get_full_name $load]] ? [continue] : $load}}]
        if {[llength $group] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach load $group {
            dict set taken [get_full_name $load] 1
            lassign [location $load] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        insert_buffer -buffer_cell $eco_limits_buffer -load_pins $group -location [list $x $y] \
            -buffer_name eco_limits_buffer_$inserted -net_name eco_limits_$inserted
        puts $report "$driver_name: [llength $group] of [llength $loads] loads behind eco_limits_buffer_$inserted\
            ($eco_limits_buffer) at ([format %.1f $x], [format %.1f $y])\
            ([join [lmap entry $entries {join $entry { }}] {, }])"
        incr inserted
    }
    if {$inserted == $first} {
        puts $report "$driver_name: left over the limit, since neither a larger size nor a split of its loads applies"
        continue
    }
    incr buffered
}
puts $report "$sized drivers sized up, $buffered drivers' loads split behind $inserted buffers"
puts $report "[macro_diodes $block eco_limits] antenna diodes added at the SRAMs' inputs and the gates that their outputs drive"

legalize_changed $block $placed
check_placement -verbose

# the changed nets, and the nets in pieces with a pin taken off and put back so that the incremental router takes
# them up, lose their wires and are routed again
set nets [changed_nets $block $placed]
foreach name $split {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $found] != 1} {
            error "the net $name of the extraction is not in the database"
        }
        set net [sta::sta_to_db_net $found]
    }
    # spare cells and their nets are held against change, so the hold is lifted while the pin is taken off and
    # put back
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    dict set nets $name $net
}
set unserved [macro_diodes_unserved $block]
puts $report "SRAM pins and gates without a diode within $macro_diode_reach um: [llength $unserved] [lrange $unserved 0 19]"
# with nothing to change, the ECO route's database is kept as it is
if {[dict size $nets] == 0} {
    puts $report "nothing changed, the ECO route's database kept"
    close $report
    file copy -force $build_dir/eco_route.odb $build_dir/final.odb
} else {
    puts $report "[llength [changed_cells $block $placed]] cells added, resized or moved,\
        [reroute_nets $nets] nets to route again"
    lassign [detailed_route_closed $build_dir/reports/final_drc.rpt $build_dir/reports/final_antenna.rpt] \
        violations antenna_nets rounds second
    puts $report "detailed route: $violations violations, $antenna_nets antenna nets after $rounds repair rounds,\
        $second nets left open by the first pass and routed again"
    close $report
    write_db $build_dir/final.odb
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
