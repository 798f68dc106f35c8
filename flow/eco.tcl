source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl
source $::env(FLOW_ROOT)/flow/macro_diodes.tcl
source $::env(FLOW_ROOT)/flow/eco_checks.tcl

# One round for each mode and corner, since constraints can't be taken back in a session and two
# corners in one session mix the gated clocks' latencies (hold at the slow corner read 0.8 ns better
# than alone). The resizer works on the extracted parasitics of the routed database; nets that
# earlier rounds added have none, so their short wires are left out. Each round routes its nets
# globally, and the last stage routes them all in detail.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::env(SIGNOFF_MODE) $mode
set timing_corners [list $corner]
read_db $build_dir/$input.odb
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl
# The sign-off times its slow and fast corners with the nominal extraction's RC scaled by 1.12 and 0.88, so each
# round extracts the routed database and scales it the same way (run 18 missed setup by 0.28 ns at the sign-off
# on a path that the nominal parasitics showed at +0.17 ns). Extraction reorders the wires that it measures and
# drops the router's patches (DRT-1010 on non-orthogonal wires in the first run 19), so it runs in a session of
# its own on the round's input and this session keeps the routing as read.
exec openroad -no_init -threads $threads -exit $::env(FLOW_ROOT)/flow/eco_extract.tcl > $build_dir/${output}_extract.log 2>@1
read_spef $build_dir/$output.spef
set block [ord::get_db_block]
set report [open $build_dir/reports/$output.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc misses {channel} {
    set row {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
        lappend row [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts $channel [format "setup %8s  hold %8s" {*}$row]
    set file $::build_dir/reports/${::output}_limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel_in [open $file]
    set over [regexp -all -line {VIOLATED} [read $channel_in]]
    close $channel_in
    puts $channel "$over pins over the slew, capacitance or fan-out limit, pads included"
}

puts $report "$mode mode, $corner corner, before the round"
misses $report
flush $report

# cells as they stand, to find what the round changes
set placed [cell_snapshot $block]
remove_fillers
global_route -start_incremental

# A register whose clock pin is over the slew limit sits at the far end of a long clock net, so such
# registers take a buffer of their own beside them.
if {[lsearch $eco_clock_rounds $mode/$corner] >= 0} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![string match $sram_name [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
    set over_nets [dict create]
    dict for {name pin} $clock_pins {
        if {[get_property $pin slew_max] > $clock_pin_slew * (1.0 - $clock_slew_margin)} {
            dict lappend over_nets [get_full_name [get_nets -of_objects $pin]] $name
        }
    }
    # The registers of the same net within eco_clock_neighbour of a register over the limit share its far wire, and
    # the new route that the split gives the net can put them over, so they join the split.
    dict for {net_name over_pins} $over_nets {
        set places [lmap name $over_pins {[sta::sta_to_db_inst [get_cells -of_objects [dict get $clock_pins $name]]] getLocation}]
        set net [get_nets -of_objects [dict get $clock_pins [lindex $over_pins 0]]]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {![dict exists $clock_pins $name] || $name in $over_pins} {
                continue
            }
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            foreach place $places {
                if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= [ord::microns_to_dbu $eco_clock_neighbour]} {
                    dict lappend over_nets $net_name $name
                    break
                }
            }
        }
    }
    set split 0
    dict for {net_name over_pins} $over_nets {
        set loads {}
        set x 0.0
        set y 0.0
        foreach name $over_pins {
            set pin [dict get $clock_pins $name]
            lappend loads $pin
            set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
            set x [expr {$x + [ord::dbu_to_microns [lindex $location 0]]}]
            set y [expr {$y + [ord::dbu_to_microns [lindex $location 1]]}]
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        insert_buffer -buffer_cell $clock_split_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name eco_clock_buffer_$split -net_name eco_clock_$split
        set new_net [get_nets -of_objects [lindex $loads 0]]
        [sta::sta_to_db_net $new_net] setSigType CLOCK
        set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]]
        puts $report "[llength $over_pins] clock pins of $net_name over [expr {$clock_pin_slew * (1.0 - $clock_slew_margin)}] ns\
            or within $eco_clock_neighbour um of one,\
            behind $buffer at ([format %.1f $x], [format %.1f $y])"
        incr split
    }
}

# The pad's input is large, so a register that drives it directly reaches the board late (spi_miso kept 0.10 ns
# of its budget at the slow corner in run 19, 0.40 ns in release 1.0 behind a repair buffer). The repair no longer
# buffers that net, so the buffer is put in here and held against the repair's unbuffering.
if {[lsearch $eco_design_rounds $mode/$corner] >= 0} {
    foreach port $eco_pad_buffers {
        set load [get_pins u_pad_$port/c2p]
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        insert_buffer -buffer_cell $eco_pad_buffer_cell -load_pins $load \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name eco_pad_buffer_$port -net_name eco_pad_$port
        set_dont_touch [get_cells eco_pad_buffer_$port]
        puts $report "$port: $eco_pad_buffer_cell between [get_full_name $driver] and its pad"
    }
    # A root clock gate sits by the clock trunk, and its enable is made in the unit that it serves, so the gate
    # that makes the enable drives a long wire; where that gate has no larger size the repair leaves it so (run 19:
    # a sg13g2_nand3_1 on 123 fF; attempt 3 at 6.430 ns: the same on 147 fF, 1.59 ns with 1.99 ns of slew, the
    # fast grade's one miss at -0.020 ns). Such an enable takes a buffer beside its driver, held against the repair.
    set gate_buffers 0
    foreach gate_pin [get_pins $root_gate_pattern/GATE] {
        set net [get_nets -of_objects $gate_pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        # one buffer a net, for gates that share an enable
        if {[llength $driver] != 1 || [string match eco_gate_enable_buffer_* [get_full_name [get_cells -of_objects $driver]]]} {
            continue
        }
        set driver_box [[sta::sta_to_db_pin $driver] getBBox]
        set gate_box [[sta::sta_to_db_pin $gate_pin] getBBox]
        set reach [ord::dbu_to_microns [expr {abs([$driver_box xMin] - [$gate_box xMin])
            + abs([$driver_box yMin] - [$gate_box yMin])}]]
        if {$reach <= $eco_gate_enable_reach} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        insert_buffer -buffer_cell $eco_gate_enable_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns [$driver_box xMin]] [ord::dbu_to_microns [$driver_box yMin]]] \
            -buffer_name eco_gate_enable_buffer_$gate_buffers -net_name eco_gate_enable_$gate_buffers
        set_dont_touch [get_cells eco_gate_enable_buffer_$gate_buffers]
        puts $report "[get_full_name $gate_pin]: $eco_gate_enable_buffer beside [get_full_name $driver],\
            [format %.0f $reach] um from the gate, for [llength $loads] loads"
        incr gate_buffers
    }
    repair_design_everywhere -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    # no buffer removal, for the reason given in flow/route_repair.tcl
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

    # The repair stops at the first endpoint that it cannot mend, which left the crossbar's fan-out chains of
    # sg13g2_buf_1 (0.9 ns each on 150 fF) at +0.22 ns in run 22, so slow buffers on the paths under the margin
    # are sized up here.
    set upsized [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $eco_upsize_paths -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1 || [get_property $pin direction] ne "output"} {
                continue
            }
            if {[get_property $cell ref_name] in $eco_upsize_masters && ![[sta::sta_to_db_inst $cell] isDoNotTouch]
                    && [get_property $pin slew_max] > $eco_upsize_slew} {
                dict set upsized [get_full_name $cell] $cell
            }
        }
    }
    dict for {name cell} $upsized {
        replace_cell $name $eco_upsize_cell
    }
    puts $report "[dict size $upsized] buffers on paths under [format %.2f $eco_setup_margin] ns sized up to $eco_upsize_cell"

    # A gate with no larger size that drives a long wire on a failing path is left so by the repair (run 32: a
    # sg13g2_nand4_1 in the east receive write address on 116 fF, 1.71 ns with 2.07 ns of slew, -0.48 ns after the
    # repair), so it takes a buffer beside it, held against the repair, and the repair runs again.
    set weak_drivers [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $eco_upsize_paths -endpoint_path_count 1 \
            -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1 || [get_property $pin direction] ne "output"
                    || [get_property $pin slew_max] <= $eco_weak_slew} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![regexp {^sg13g2_[a-z0-9]+_[0-9]+$} $master] || [regexp {^sg13g2_(buf|inv|dlygate)} $master]
                    || [llength [larger_masters $master]] > 0} {
                continue
            }
            dict set weak_drivers [get_full_name $pin] $master
        }
    }
    set weak_buffers 0
    dict for {name master} $weak_drivers {
        set pin [get_pins $name]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        # The tool makes the name unique with a suffix of its own, so the buffer is held through the instance it
        # returns. Supplies first, since global_connect passes over a held instance
        set buffer [insert_buffer -buffer_cell $eco_weak_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name eco_weak_buffer_$weak_buffers -net_name eco_weak_$weak_buffers]
        global_connect
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
        puts $report "$name ($master): $eco_weak_buffer beside it for [llength $loads] loads"
        incr weak_buffers
    }
    if {$weak_buffers > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    }
}
repair_timing -hold -hold_margin $eco_hold_margin
puts $report "[macro_diodes $block $output] antenna diodes added at the SRAMs' inputs and the gates that their outputs drive"

legalize_changed $block $placed

set changed [llength [changed_cells $block $placed]]
set touched [reroute_nets [changed_nets $block $placed]]
puts $report "$changed cells added, resized or moved, $touched nets to route again"
puts $report "after the round, new nets without parasitics"
misses $report
close $report
write_db $build_dir/$output.odb
