source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl

read_db $build_dir/place.odb
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/cts.txt w]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc db_instance {name} {
    return [sta::sta_to_db_inst [get_cells $name]]
}

proc move_to {inst x y} {
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer at (x, y) takes over the given loads, which must share one net, and drives them on a
# net of its own name. Instance and net names must differ, since a parasitics file maps both kinds of
# name through one table.
proc clock_buffer {master name x y net_name loads} {
    set block [ord::get_db_block]
    set input [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    move_to $inst $x $y
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# clock pins that a pin's net drives, as timer objects
proc sink_pins {pin_name} {
    return [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
}

set die [$block getDieArea]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# root gates on a 3 x 3 grid at the die centre, the free branch in the last place
set gates [lsort [lmap cell [get_cells -filter "ref_name == sg13g2_slgcp_1" $root_gate_pattern] {get_full_name $cell}]]
if {[llength $gates] != 8} {
    error "expected 8 root clock gates matching $root_gate_pattern, found [llength $gates]"
}
set clock_net [[[db_instance [lindex $gates 0]] findITerm CLK] getNet]
set grid {}
for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
        lappend grid [list [expr {$center_x + ($column - 1) * $root_spacing}] \
            [expr {$center_y + (1 - $row) * $root_spacing}]]
    }
}

# one local buffer after each gate, whose output net is the tap of that branch
set branches {}
foreach gate $gates spot [lrange $grid 0 7] {
    regexp {u_cg_([a-z_]+)/} $gate -> group
    set inst [db_instance $gate]
    lassign $spot x y
    move_to $inst $x $y
    set gated_net [[$inst findITerm GCLK] getNet]
    dict set sinks $group [sink_pins $gate/GCLK]
    set local [clock_buffer $local_buffer clk_local_$group [expr {$x + 6.0}] $y clk_tap_$group \
        [load_iterms $gated_net]]
    lappend root_cells $inst $local
    dict set branches $group [list $inst $local]
}

# free-running sinks: everything else on the pad's net, behind a buffer in place of a gate
lassign [lindex $grid 8] x y
set free_loads {}
foreach iterm [load_iterms $clock_net] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend free_loads $iterm
    }
}
set free_sinks {}
foreach pin [sink_pins [lindex $gates 0]/CLK] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
        lappend free_sinks $pin
    }
}
dict set sinks free $free_sinks
set free_local [clock_buffer $local_buffer clk_local_free [expr {$x + 6.0}] $y clk_tap_free $free_loads]
set free_gate [clock_buffer $free_gate_buffer clk_gate_free $x $y clk_gated_free [list [$free_local findITerm A]]]
dict set branches free [list $free_gate $free_local]
lappend root_cells $free_gate $free_local
puts $report "root gates at the centre ([format %.1f $center_x], [format %.1f $center_y]), [llength $gates] gated branches and a free one"
dict for {group insts} $branches {
    puts $report [format "  %-8s %5d sinks" $group [llength [dict get $sinks $group]]]
}

# split at the end of the trunk, three loads a buffer
set roots [lmap gate $gates {[db_instance $gate] findITerm CLK}]
lappend roots [$free_gate findITerm A]
set split_y [expr {$center_y + 2 * $root_spacing}]
set index 0
for {set first 0} {$first < [llength $roots]} {incr first $split_fanout} {
    set group [lrange $roots $first [expr {$first + $split_fanout - 1}]]
    set x [expr {$center_x + ($index - 1) * $root_spacing}]
    lappend splits [clock_buffer $split_buffer clk_split_buffer_$index $x $split_y clk_split_$index $group]
    lappend root_cells [lindex $splits end]
    incr index
}

# trunk from the pad's core pin straight to the split, one buffer a step
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set pad_pin $iterm
    }
}
lassign [pin_center $pad_pin] pad_x pad_y
set trunk_end_y [expr {$split_y + $root_spacing}]
set steps [expr {max(1, int(ceil(($pad_y - $trunk_end_y) / $trunk_step)))}]
set loads [lmap split $splits {$split findITerm A}]
for {set step 0} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set x [expr {$center_x + ($pad_x - $center_x) * $fraction}]
    set y [expr {$trunk_end_y + ($pad_y - 10.0 - $trunk_end_y) * $fraction}]
    set trunk [clock_buffer $trunk_buffer clk_trunk_buffer_$step $x $y clk_trunk_$step $loads]
    lappend root_cells $trunk
    set loads [list [$trunk findITerm A]]
}
puts $report "trunk of [expr {$steps + 1}] $trunk_buffer from the pad at ([format %.1f $pad_x], [format %.1f $pad_y]), split into [llength $splits] $split_buffer"

# Forwarded transmit clocks: each port's gate sits beside its line registers, and its inverter beside
# the first clock gate on those registers' own clock path (or beside the registers, where there is
# none), so that the forwarded clock and the data leave the reference clock tree at the same leaf.
set forwarded {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" u_core/u_tx_*/u_cg_line/u_cell] {
    set name [get_full_name $cell]
    set port [lindex [split $name /] 1]
    set gate [sta::sta_to_db_inst $cell]
    set registers [get_cells u_core/$port/line_data_q*]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [pin_center [[sta::sta_to_db_inst $register] findITerm CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    move_to $gate $x $y
    set clock_pin [$gate findITerm CLK]
    set inverted_net [$clock_pin getNet]
    foreach iterm [$inverted_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {[llength [load_iterms $inverted_net]] > 1} {
        set copy [odb::dbInst_create $block [$inverter getMaster] clk_invert_$port]
        set net [odb::dbNet_create $block clk_inverted_$port]
        $net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $net
        [$copy findITerm A] connect [[$inverter findITerm A] getNet]
        [$copy findITerm Y] connect $net
        set inverter $copy
    }
    set leaf_pin [[sta::sta_to_db_inst [lindex $registers 0]] findITerm CLK]
    foreach iterm [[$leaf_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set leaf_pin [[$iterm getInst] findITerm CLK]
        }
    }
    lassign [pin_center $leaf_pin] x y
    move_to $inverter [expr {$x - 4.0}] $y
    dict set forwarded $port [list $inverter $leaf_pin]
}

# The tree builder moves the driver of each net that it is given towards the net's sinks, which would
# stretch the wire behind each gate across the die, so the cells above the taps are held in place.
detailed_placement
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}

# trees below the taps and on the other clocks
set tap_nets [lmap group [dict keys $branches] {string cat clk_tap_ $group}]
set other_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] ne "input" || [get_name $clock] eq "clk"} {
            continue
        }
        foreach iterm [[[$block findBTerm [get_name $source]] getNet] getITerms] {
            set core_pin [[$iterm getInst] findITerm p2c]
            if {$core_pin ne "NULL"} {
                lappend other_nets [[$core_pin getNet] getName]
            }
        }
    }
}
# Every other clock gate with more than one load gets a tree of its own. The tree builder reads its
# net names raw, so a hierarchical name is given a plain one first.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [lsearch -exact $root_cells $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [load_iterms $net]] > 1} {
            $net rename clk_gated_[regsub -all {[^A-Za-z0-9]+} [string map {/u_cell ""} [$inst getName]] _]
            lappend other_nets [$net getName]
        }
    }
}
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [concat $tap_nets $other_nets] -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

# Inverters inside a tree (the SPI transmit registers' falling edge) get no tree of their own and
# drive their registers directly, so they are sized up, and their fan-out is split below.
foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input ne "NULL" && $output ne "NULL" && [$input getSigType] eq "CLOCK" && [llength [load_iterms $output]] > 2} {
        $inst swapMaster [[ord::get_db] findMaster $clock_inverter]
        $output setSigType CLOCK
        puts $report "clock inverter [$inst getName] driving [llength [load_iterms $output]] registers sized to $clock_inverter"
    }
}

# The tree builder's first buffer on a net can drive up to 16 others, against the kit's fan-out limit
# of 8, so such loads are split by position behind buffers.
set split_count 0
foreach net [$block getNets] {
    set loads [load_iterms $net]
    if {[$net getSigType] ne "CLOCK" || [llength $loads] <= $max_clock_fanout} {
        continue
    }
    set positions [lmap iterm $loads {list $iterm {*}[pin_center $iterm]}]
    set spread_x [expr {[tcl::mathfunc::max {*}[lmap item $positions {lindex $item 1}]] - [tcl::mathfunc::min {*}[lmap item $positions {lindex $item 1}]]}]
    set spread_y [expr {[tcl::mathfunc::max {*}[lmap item $positions {lindex $item 2}]] - [tcl::mathfunc::min {*}[lmap item $positions {lindex $item 2}]]}]
    set positions [lsort -real -index [expr {$spread_x > $spread_y ? 1 : 2}] $positions]
    set groups [expr {int(ceil(double([llength $positions]) / $max_clock_fanout))}]
    set size [expr {int(ceil(double([llength $positions]) / $groups))}]
    for {set first 0} {$first < [llength $positions]} {incr first $size} {
        set group [lrange $positions $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        clock_buffer $cts_root_buffer clk_fanout_buffer_$split_count $x $y clk_fanout_$split_count [lmap item $group {lindex $item 0}]
        incr split_count
    }
}
puts $report "$split_count buffers added where a clock buffer drove more than $max_clock_fanout"

# The tree builder clusters each forwarded clock's inverter with nearby sinks, but not always with the
# leaf of its data, so the inverter is moved onto that leaf.
dict for {port pair} $forwarded {
    lassign $pair inverter leaf_pin
    set leaf [$leaf_pin getNet]
    set pin [$inverter findITerm A]
    if {[$pin getNet] ne $leaf} {
        $pin disconnect
        $pin connect $leaf
        puts $report "$port forwarded clock moved onto the leaf [$leaf getName]"
    }
}

# spi_miso must leave within 7 ns of the falling spi_sclk, and both pads take most of it, so its
# register sits between the two pads, clocked straight from the spi_sclk pad by an inverter of its own
# and driving its pad without a buffer.
lassign $pad_launch output_port clock_port
proc pad_cell {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no pad cell on port $port"
}
set output_pad [pad_cell $output_port]
set pad_input [$output_pad findITerm c2p]
set register [driver [$pad_input getNet]]
while {[string match sg13g2_buf_* [[$register getMaster] getName]]} {
    set buffer $register
    set net [[$buffer findITerm A] getNet]
    set register [driver $net]
    $pad_input disconnect
    $pad_input connect $net
    odb::dbInst_destroy $buffer
}
set clock_root [[[pad_cell $clock_port] findITerm p2c] getNet]
set launch_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $launch_inverter_master] clk_invert_$output_port]
set launch_net [odb::dbNet_create $block clk_launch_$output_port]
$launch_net setSigType CLOCK
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $launch_net
[$launch_inverter findITerm A] connect $clock_root
[$launch_inverter findITerm Y] connect $launch_net
lassign [pin_center $pad_input] x y
set core [$block getCoreArea]
set x [expr {min(max($x, [microns [$core xMin]] + 10.0), [microns [$core xMax]] - 10.0)}]
set y [expr {min(max($y, [microns [$core yMin]] + 10.0), [microns [$core yMax]] - 10.0)}]
move_to $register $x $y
move_to $launch_inverter [expr {$x - 6.0}] $y
puts $report "$output_port register [$register getName] clocked from the $clock_port pad by [$launch_inverter getName]"

# propagated clocks from here on
set ::clock_tree_built 1
read_constraints
forwarded_ports_apart
estimate_parasitics -placement

proc branch_latency {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Balance: buffers go between each early branch's gate and its local buffer until its mean insertion
# delay is within the tolerance of the latest branch as built, which gets none.
proc branch_latencies {sinks} {
    set latency [dict create]
    dict for {group pins} $sinks {
        dict set latency $group [branch_latency $pins]
    }
    return $latency
}
set first_latency [branch_latencies $sinks]
set target [tcl::mathfunc::max {*}[dict values $first_latency]]
set latency $first_latency
for {set round 0} {$round < $balance_steps} {incr round} {
    set added 0
    dict for {group insts} $branches {
        if {$target - [dict get $latency $group] > $balance_tolerance} {
            set local [lindex $insts 1]
            lassign [pin_center [$local findITerm A]] x y
            clock_buffer $balance_buffer clk_balance_buffer_${group}_$round [expr {$x - 3.0}] $y \
                clk_balance_${group}_$round [list [$local findITerm A]]
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
    set latency [branch_latencies $sinks]
}
# Each forwarded clock's inverter leaves the tree one gate and a subtree above its data registers, so
# buffers go in front of it until its clock arrives with theirs.
dict for {port pair} $forwarded {
    lassign $pair inverter leaf_pin
    set registers [get_pins u_core/$port/line_data_q*/CLK]
    set added 0
    for {set step 0} {$step < $balance_steps} {incr step} {
        set data_arrival [branch_latency $registers]
        set pin [$inverter findITerm A]
        set clock_arrival [get_property [get_pins [string map {\\ ""} [$inverter getName]]/A] arrival_max_rise]
        if {$data_arrival - $clock_arrival <= $balance_tolerance} {
            break
        }
        lassign [pin_center $pin] x y
        clock_buffer $balance_buffer clk_balance_buffer_${port}_$step [expr {$x - 3.0}] $y \
            clk_balance_${port}_$step [list $pin]
        incr added
        estimate_parasitics -placement
    }
    puts $report [format "%s forwarded clock: %d buffers ahead of its inverter, data clock %.3f ns, inverter input %.3f ns" \
        $port $added $data_arrival $clock_arrival]
}

puts $report "mean insertion delay by branch at the slow corner, before and after $round balancing rounds (ns)"
dict for {group value} $latency {
    puts $report [format "  %-8s %6.3f %6.3f" $group [dict get $first_latency $group] $value]
}
detailed_placement

# The root gates now sit at the centre, away from their enable logic, so slew and long wires are
# repaired before timing.
estimate_parasitics -placement
puts $report "before repair"
slack_table $report
repair_design_everywhere

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts $report "after repair, placement parasitics"
slack_table $report
close $report
write_db $build_dir/cts.odb
