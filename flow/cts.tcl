source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/mirror.tcl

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
    if {$name eq $net_name} {
        error "clock buffer $name would drive a net of its own name"
    }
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

# The bank clock pins stay out of the tree builder, which would give them a tree of their own with long wires and
# no leaf buffers, and whose lead over the registers followed from the buffer sizes. Each pin gets a buffer of its
# own beside it, fed by a larger one that is hung on its branch's register tree once that is built and sits where
# it is hung, so that the register tree sees one input and a short wire (see the bank clock lead).
set bank_buffers [dict create]
set bank_tap [dict create]
foreach pattern $bank_clock_pins {
    foreach pin [get_pins $pattern] {
        set name [get_full_name $pin]
        regexp {u_bank_([a-z0-9]+)/u_sram/([AB])_CLK} $name -> bank port
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_center $iterm] x y
        set tap [[$iterm getNet] getName]
        set buffer [clock_buffer $bank_buffer clk_bank_buffer_${bank}_[string tolower $port] $x $y \
            clk_bank_${bank}_[string tolower $port] [list $iterm]]
        set feed [clock_buffer $bank_feed_buffer clk_bank_feed_${bank}_[string tolower $port] $x $y \
            clk_feed_${bank}_[string tolower $port] [list [$buffer findITerm A]]]
        [$feed findITerm A] disconnect
        dict set bank_buffers $name [$feed getName]
        dict set bank_tap $name $tap
    }
}
puts $report "[dict size $bank_buffers] bank clock pins driven by a $bank_buffer each, fed by a $bank_feed_buffer hung on their branch's register tree"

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
set tree_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [lsearch -exact $root_cells $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        if {[llength [load_iterms $net]] > 1} {
            $net rename clk_gated_[regsub -all {[^A-Za-z0-9]+} [string map {/u_cell ""} [$inst getName]] _]
            lappend other_nets [$net getName]
            lappend tree_gates [list [string map {\\ ""} [$inst getName]] [$net getName]]
        }
    }
}
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [concat $tap_nets $other_nets] -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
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
        clock_buffer $fanout_buffer clk_fanout_buffer_$split_count $x $y clk_fanout_$split_count [lmap item $group {lindex $item 0}]
        incr split_count
    }
}
puts $report "$split_count $fanout_buffer added where a clock buffer drove more than $max_clock_fanout"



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

# The tree below the taps, read through the timer. Register clock pins are known by name; the banks' pins count
# apart, and so do the cells above the taps, which the walks below never pass.
set register_clock_pin [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set register_clock_pin [get_full_name $pin] 1
    }
}
set fixed_cell [dict create]
foreach inst $root_cells {
    dict set fixed_cell [string map {\\ ""} [$inst getName]] 1
}

proc cell_kind {cell} {
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $ref]} {
        return buffer
    }
    if {$ref eq "sg13g2_slgcp_1"} {
        return gate
    }
    return other
}

proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

proc output_net {cell} {
    return [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# register clock pins below a net through buffers, and the gates met on the way; through_gates counts the gates'
# registers too
proc tree_walk {net through_gates} {
    global register_clock_pin
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            switch [cell_kind $cell] {
                buffer {
                    set next [output_net $cell]
                    if {$next ne ""} {
                        lappend nets $next
                    }
                }
                gate {
                    if {[get_property $pin lib_pin_name] eq "CLK"} {
                        lappend gates $cell
                        set next [output_net $cell]
                        if {$through_gates && $next ne ""} {
                            lappend nets $next
                        }
                    }
                }
                default {
                    if {[dict exists $register_clock_pin [get_full_name $pin]]} {
                        lappend sinks $pin
                    }
                }
            }
        }
    }
    return [list $sinks $gates]
}

# a net and the nets above it in its tree, up through the tree's buffers to the top of the tree: a tap, a gate's
# output or a pad's. With above_taps set, a tap's local buffer and the balancing buffers above it are passed too,
# up to the root gate's output.
set above_taps 0
proc tree_nets_up {net} {
    global fixed_cell above_taps
    set nets [list $net]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[cell_kind $cell] ne "buffer" || ([dict exists $fixed_cell $name] &&
                !($above_taps && [string match clk_local_* $name] && $name ne "clk_local_free"))} {
            break
        }
        set net [get_nets -quiet -of_objects [cell_pin $cell A]]
        if {$net eq ""} {
            break
        }
        lappend nets $net
    }
    return $nets
}

proc net_arrival {net} {
    return [get_property [get_pins -of_objects $net -filter "direction == output"] arrival_max_rise]
}

# mean arrival of the registers below a tree's top, kept until the parasitics change
set mean_cache [dict create]
proc tree_mean {root through_gates} {
    global mean_cache
    set key "[get_full_name $root] $through_gates"
    if {![dict exists $mean_cache $key]} {
        set registers [lindex [tree_walk $root $through_gates] 0]
        dict set mean_cache $key [list [expr {[llength $registers] ? [branch_latency $registers] : ""}] [llength $registers]]
    }
    return [dict get $mean_cache $key]
}

proc refresh_parasitics {} {
    global mean_cache
    estimate_parasitics -placement
    set mean_cache [dict create]
}

# A pin moves to another net of its tree; a tree buffer left without loads goes, and so on upwards.
set pruned_buffers 0
proc move_pin {pin net} {
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    place_feed $iterm
    while {[llength [load_iterms $old]] == 0} {
        set inst ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                [dict exists $::fixed_cell [string map {\\ ""} [$inst getName]]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr ::pruned_buffers
        set old $input
    }
}

# How late an item's clock arrives against what it should (ns, slow corner), and what it is measured against.
# A gate: the mean of its own registers against the mean of the free-running registers on its parent tree. A bank
# pin: its arrival against the mean of its branch's registers, gated ones included, less the target lead.
proc item_offset {item} {
    global bank_lead_target
    lassign $item kind name pin
    if {$kind eq "gate"} {
        set gate [get_cells -of_objects $pin]
        set gated [output_net $gate]
        lassign [tree_mean $gated 0] own count
        if {$count == 0} {
            lassign [tree_mean $gated 1] own count
        }
        set root [lindex [tree_nets_up [get_nets -of_objects $pin]] end]
        lassign [tree_mean $root 0] reference neighbours
        if {$count == 0 || $neighbours == 0} {
            return [list "" $count $neighbours [get_full_name $root]]
        }
        return [list [expr {$own - $reference}] $count $neighbours [get_full_name $root]]
    }
    set bank_pin [get_pins $name]
    set root [lindex [tree_nets_up [get_nets -of_objects $bank_pin]] end]
    lassign [tree_mean $root 1] reference count
    set lead [expr {$reference - [get_property $bank_pin arrival_max_rise]}]
    return [list [expr {$bank_lead_target - $lead}] $count $lead [get_full_name $root]]
}

# Late items move up their tree to the net whose arrival leaves the smallest offset, twice at most, keeping room
# under the fan-out limit; early ones then get buffers ahead of the moved pin, as many as the offset takes at the
# delay that each item's last buffers gave (align_step_delay at first), for at most the given number of rounds. The
# result gives each item's offset before and after, the levels it moved and its buffers. An item is a list of its
# kind (gate or bank), name, the pin that moves and its tolerance.
set align_count 0
set free_delays [dict create]

# a bank's feed buffer goes beside the driver of the net that it is hung on
proc place_feed {iterm} {
    set inst [$iterm getInst]
    if {![string match clk_bank_feed_* [$inst getName]]} {
        return
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lassign [pin_center $other] x y
            move_to $inst [expr {$x + 3.0}] $y
        }
    }
}

# the buffer of this stage right ahead of a pin goes, and the pin takes its input
proc remove_align_buffer {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set inst ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
        }
    }
    if {$inst eq "" || ![string match clk_align_buffer_* [$inst getName]] || [llength [load_iterms $net]] != 1} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $input
    return 1
}
proc align_items {items rounds} {
    global align_buffer align_step_delay max_clock_fanout
    set result [dict create]
    foreach item $items {
        dict set result [lindex $item 1] [list [lindex [item_offset $item] 0] "" 0 0]
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        set moved 0
        foreach item $items {
            lassign $item kind name pin tolerance
            set offset [lindex [item_offset $item] 0]
            if {$offset eq "" || $offset <= $tolerance} {
                continue
            }
            # The first net up the tree that leaves the item early by the tolerance, as estimated from the nets'
            # arrivals without the new wire (which comes on top), since an early one is delayed next; or else the
            # net that leaves it least late.
            set nets [tree_nets_up [get_nets -of_objects $pin]]
            set here [net_arrival [lindex $nets 0]]
            set best ""
            set best_offset $offset
            set level 0
            foreach net [lrange $nets 1 end] {
                incr level
                if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $max_clock_fanout - 2} {
                    continue
                }
                set new_offset [expr {$offset - ($here - [net_arrival $net])}]
                if {$best_offset > -$tolerance ? $new_offset < $best_offset : ($new_offset <= -$tolerance && $new_offset > $best_offset)} {
                    set best $net
                    set best_offset $new_offset
                    set best_level $level
                }
            }
            if {$best ne ""} {
                move_pin $pin $best
                lassign [dict get $result $name] first last levels buffers
                dict set result $name [list $first $last [expr {$levels + $best_level}] $buffers]
                incr moved
            }
        }
        if {$moved == 0} {
            break
        }
        refresh_parasitics
    }
    # Late gates already at the top of their parent tree: the free-running subtrees below that top (buffers on it
    # with registers and no gate below them) are delayed instead, by the latest gate's offset, so that every gate
    # is then early or on time; early ones get buffers next.
    set free_step [dict create]
    for {set round 0} {$round < 2} {incr round} {
        set late [dict create]
        foreach item $items {
            lassign $item kind name pin tolerance
            set offset [lindex [item_offset $item] 0]
            if {$kind ne "gate" || $offset eq "" || $offset <= $tolerance} {
                continue
            }
            set key [get_full_name [lindex [tree_nets_up [get_nets -of_objects $pin]] end]]
            if {![dict exists $late $key] || $offset > [dict get $late $key]} {
                dict set late $key $offset
            }
        }
        set pending [dict create]
        dict for {key offset} $late {
            set step [expr {[dict exists $free_step $key] ? [dict get $free_step $key] : $align_step_delay}]
            set count [expr {max(1, int(round($offset / $step)))}]
            set subtrees 0
            foreach pin [get_pins -of_objects [get_nets $key] -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[cell_kind $cell] ne "buffer"} {
                    continue
                }
                lassign [tree_walk [output_net $cell] 1] registers gates
                if {[llength $gates] > 0 || [llength $registers] == 0} {
                    continue
                }
                set iterm [sta::sta_to_db_pin $pin]
                lassign [pin_center $iterm] x y
                for {set i 0} {$i < $count} {incr i} {
                    incr ::align_count
                    clock_buffer $align_buffer clk_align_buffer_$::align_count [expr {$x - 2.0 - $i}] $y \
                        clk_align_$::align_count [list $iterm]
                }
                incr subtrees
            }
            if {$subtrees > 0} {
                dict set pending $key [list $offset $count]
                dict lappend ::free_delays $key [list $count $subtrees]
            }
        }
        if {[dict size $pending] == 0} {
            break
        }
        refresh_parasitics
        dict for {key entry} $pending {
            lassign $entry offset count
            set latest ""
            foreach item $items {
                if {[lindex $item 0] eq "gate" && [get_full_name [lindex [tree_nets_up [get_nets -of_objects [lindex $item 2]]] end]] eq $key} {
                    set value [lindex [item_offset $item] 0]
                    if {$value ne "" && ($latest eq "" || $value > $latest)} {
                        set latest $value
                    }
                }
            }
            if {$latest ne "" && ($offset - $latest) / $count > 0.02} {
                dict set free_step $key [expr {($offset - $latest) / $count}]
            }
        }
    }
    set step_delay [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set pending [dict create]
        foreach item $items {
            lassign $item kind name pin tolerance
            set offset [lindex [item_offset $item] 0]
            if {$offset eq "" || abs($offset) <= $tolerance} {
                continue
            }
            if {$offset > 0} {
                # late after this stage's own buffers: the last one goes again
                if {[remove_align_buffer $pin]} {
                    lassign [dict get $result $name] first last levels buffers
                    dict set result $name [list $first $last $levels [expr {$buffers - 1}]]
                    dict set pending $name [list $item $offset -1]
                }
                continue
            }
            set step [expr {[dict exists $step_delay $name] ? [dict get $step_delay $name] : $align_step_delay}]
            set count [expr {max(1, min(2, int(round(-$offset / $step))))}]
            set iterm [sta::sta_to_db_pin $pin]
            lassign [pin_center $iterm] x y
            for {set i 0} {$i < $count} {incr i} {
                incr ::align_count
                clock_buffer $align_buffer clk_align_buffer_$::align_count [expr {$x - 2.0 - $i}] $y \
                    clk_align_$::align_count [list $iterm]
            }
            lassign [dict get $result $name] first last levels buffers
            dict set result $name [list $first $last $levels [expr {$buffers + $count}]]
            dict set pending $name [list $item $offset $count]
        }
        if {[dict size $pending] == 0} {
            break
        }
        puts "align round $round: [join [lmap {name entry} $pending {string cat $name { } [format %.3f [lindex $entry 1]] { } [lindex $entry 2]}] {, }]"
        refresh_parasitics
        dict for {name entry} $pending {
            lassign $entry item offset count
            set observed [expr {([lindex [item_offset $item] 0] - $offset) / $count}]
            if {$count > 0 && $observed > 0.02} {
                dict set step_delay $name $observed
            }
        }
    }
    foreach item $items {
        set name [lindex $item 1]
        lassign [dict get $result $name] first last levels buffers
        dict set result $name [list $first [lindex [item_offset $item] 0] $levels $buffers]
    }
    return $result
}

proc format_offset {value} {
    return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# gates below the root gates, in the order of their names
set gate_items {}
foreach entry $tree_gates {
    lassign $entry name gated_net
    set matched 0
    foreach pattern $gate_patterns {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {$matched} {
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets $gated_net] -filter "direction == output"]]
        lappend gate_items [list gate $name [cell_pin $cell CLK] $gate_tolerance]
    }
}
set gate_items [lsort -index 1 $gate_items]

# Clock nets whose slew at a load exceeds clock_slew_target at the slow corner get a larger driver, one size a
# round, up to the largest buffer.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_slews {} {
    global fixed_cell buffer_sizes
    set slews {}
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] ne "CLOCK" || [string first \\ [$db_net getName]] >= 0} {
            continue
        }
        set net [get_nets -quiet [$db_net getName]]
        if {$net eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [string match clk_bank_* [get_full_name [get_cells -of_objects $driver]]]} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        lappend slews [list $worst [get_cells -of_objects $driver] [get_full_name $net]]
    }
    return $slews
}
set resized 0
set slews [clock_slews]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach entry $slews {
        lassign $entry slew cell
        set index [lsearch -exact $buffer_sizes [get_property $cell ref_name]]
        if {$slew <= $clock_slew_target || $index < 0 || $index == [llength $buffer_sizes] - 1 ||
                [dict exists $fixed_cell [get_full_name $cell]]} {
            continue
        }
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
        incr changed
        incr resized
    }
    if {$changed == 0} {
        break
    }
    refresh_parasitics
    set slews [clock_slews]
}
# Where the largest buffer still leaves a load's slew above the target, the wire is to blame: each such load gets a
# buffer beside it, which takes the slow edge on its input.
set split_loads 0
foreach entry $slews {
    lassign $entry slew cell net_name
    if {$slew <= $clock_slew_target || [get_property $cell ref_name] ne [lindex $buffer_sizes end] ||
            [dict exists $fixed_cell [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $clock_slew_target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_center $iterm] x y
        clock_buffer $cts_tree_buffer clk_slew_buffer_$split_loads [expr {$x - 3.0}] $y clk_slew_$split_loads [list $iterm]
        incr split_loads
    }
}
if {$split_loads > 0} {
    refresh_parasitics
}
set register_slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set register_slew [expr {max($register_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts $report [format "%d clock buffers sized up where the slew at a load passed %.3f ns at the slow corner, %d loads behind a %s of their own; worst slew at a register's clock pin %.3f ns" \
    $resized $clock_slew_target $split_loads $cts_tree_buffer $register_slew]

# gates first, against their neighbours
set gate_result [align_items $gate_items $align_rounds]
puts $report "clock gates against the free-running registers of their parent tree, mean arrivals at the slow corner, before and after (ns)"
puts $report [format "  %-52s %9s %10s %8s %8s %6s %7s  %s" gate registers neighbours before after levels buffers "parent tree"]
foreach item $gate_items {
    set name [lindex $item 1]
    lassign [dict get $gate_result $name] first last levels buffers
    lassign [item_offset $item] offset count neighbours root
    puts $report [format "  %-52s %9d %10d %8s %8s %6d %7d  %s" $name $count $neighbours [format_offset $first] \
        [format_offset $last] $levels $buffers $root]
}
dict for {key entries} $free_delays {
    set count [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    puts $report "  free-running registers below $key delayed by $count $align_buffer"
}

# The tree builder clusters each forwarded clock's inverter with nearby sinks, but not always with the
# leaf of its data, so the inverter is moved onto that leaf, once the gates have been aligned.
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
# the inverters now load their gates' nets, so the gates are aligned again
refresh_parasitics
set gate_result [align_items $gate_items $align_rounds]
puts $report "clock gates after the forwarded clocks' inverters joined them (ns)"
foreach item $gate_items {
    set name [lindex $item 1]
    lassign [dict get $gate_result $name] first last levels buffers
    if {$first ne "" && abs($first) > $gate_tolerance} {
        puts $report [format "  %-52s %8s %8s %6d %7d" $name [format_offset $first] [format_offset $last] $levels $buffers]
    }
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
# each branch's registers, those behind its own gates too; the banks keep their lead apart
set branch_registers [dict create]
dict for {group insts} $branches {
    dict set branch_registers $group [lindex [tree_walk [get_nets clk_tap_$group] 1] 0]
}
set first_latency [branch_latencies $branch_registers]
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
    set latency [branch_latencies $branch_registers]
}
# Each forwarded clock's inverter leaves the tree one gate and a subtree above its data registers, so
# buffers go in front of it until its clock arrives with theirs: as many a round as the gap takes at the delay
# that the port's last buffers gave.
set forwarded_added [dict create]
set forwarded_step [dict create]
dict for {port pair} $forwarded {
    dict set forwarded_added $port 0
}
proc forwarded_gap {port inverter} {
    set data_arrival [branch_latency [get_pins u_core/$port/line_data_q*/CLK]]
    set clock_arrival [get_property [get_pins [string map {\\ ""} [$inverter getName]]/A] arrival_max_rise]
    return [list $data_arrival $clock_arrival]
}
for {set step 0} {$step < $balance_steps} {incr step} {
    set pending [dict create]
    dict for {port pair} $forwarded {
        lassign $pair inverter leaf_pin
        lassign [forwarded_gap $port $inverter] data_arrival clock_arrival
        set gap [expr {$data_arrival - $clock_arrival}]
        if {$gap <= $balance_tolerance} {
            continue
        }
        set delay [expr {[dict exists $forwarded_step $port] ? [dict get $forwarded_step $port] : $align_step_delay}]
        set count [expr {max(1, int(round($gap / $delay)))}]
        set pin [$inverter findITerm A]
        lassign [pin_center $pin] x y
        for {set i 0} {$i < $count} {incr i} {
            set index [dict get $forwarded_added $port]
            clock_buffer $balance_buffer clk_balance_buffer_${port}_$index [expr {$x - 3.0 - $i}] $y \
                clk_balance_${port}_$index [list $pin]
            dict incr forwarded_added $port
        }
        dict set pending $port [list $gap $count]
    }
    if {[dict size $pending] == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {port entry} $pending {
        lassign $entry gap count
        lassign [forwarded_gap $port [lindex [dict get $forwarded $port] 0]] data_arrival clock_arrival
        set observed [expr {($gap - ($data_arrival - $clock_arrival)) / $count}]
        if {$observed > 0.02} {
            dict set forwarded_step $port $observed
        }
    }
}
dict for {port pair} $forwarded {
    lassign [forwarded_gap $port [lindex $pair 0]] data_arrival clock_arrival
    puts $report [format "%s forwarded clock: %d buffers ahead of its inverter, data clock %.3f ns, inverter input %.3f ns" \
        $port [dict get $forwarded_added $port] $data_arrival $clock_arrival]
}

puts $report "mean insertion delay by branch at the slow corner, before and after $round balancing rounds (ns)"
dict for {group value} $latency {
    puts $report [format "  %-8s %6.3f %6.3f" $group [dict get $first_latency $group] $value]
}
# Each bank buffer's input is hung on its branch's register tree one level above the leaf of the register nearest
# the bank, and then moves up and is delayed to its lead, once the branches are balanced, so that a bank's feed may
# move above its tap, up to the root gate's output.
set tap_registers [dict create]
foreach name [lsort [dict keys $bank_buffers]] {
    set tap [dict get $bank_tap $name]
    if {![dict exists $tap_registers $tap]} {
        dict set tap_registers $tap [lindex [tree_walk [get_nets $tap] 0] 0]
    }
    lassign [pin_center [sta::sta_to_db_pin [get_pins $name]]] x y
    set nearest ""
    foreach pin [dict get $tap_registers $tap] {
        lassign [pin_center [sta::sta_to_db_pin $pin]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $pin]
        }
    }
    set net [get_nets -of_objects [lindex $nearest 1]]
    set nets [tree_nets_up $net]
    if {[llength $nets] > 1} {
        set net [lindex $nets 1]
    }
    set feed_pin [[[ord::get_db_block] findInst [dict get $bank_buffers $name]] findITerm A]
    $feed_pin connect [sta::sta_to_db_net $net]
    place_feed $feed_pin
}
refresh_parasitics
set bank_items {}
dict for {name buffer} $bank_buffers {
    lappend bank_items [list bank $name [get_pins $buffer/A] $bank_lead_tolerance]
}
set bank_items [lsort -index 1 $bank_items]
set above_taps 1
set bank_result [align_items $bank_items $align_rounds]
puts $report "bank clock lead against the mean of the branch's registers at the slow corner, target $bank_lead_target ns, offset from the target before and after (ns)"
puts $report [format "  %-30s %8s %8s %8s %6s %7s  %s" pin lead before after levels buffers branch]
foreach item $bank_items {
    set name [lindex $item 1]
    lassign [dict get $bank_result $name] first last levels buffers
    lassign [item_offset $item] offset count lead root
    puts $report [format "  %-30s %8.3f %8s %8s %6d %7d  %s" $name $lead [format_offset $first] [format_offset $last] \
        $levels $buffers $root]
}
puts $report "$align_count $align_buffer added ahead of gates, bank buffers and free-running subtrees, $pruned_buffers tree buffers left without loads removed"
set above_taps 0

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
puts "mirrored [mirror_instances] instances"
check_placement -verbose
global_connect

refresh_parasitics
puts $report "after repair, placement parasitics"
slack_table $report

# The banks' lead as the stage leaves it, and each gate's difference from its neighbours; a lead outside the
# window stops the stage.
lassign $bank_lead_window(slow) lead_low lead_high
puts $report "bank clock lead after repair at the slow corner: mean of the branch's registers minus the pin's arrival, target $bank_lead_target ns, window $lead_low to $lead_high ns"
puts $report [format "  %-30s %-16s %8s %9s %8s" pin branch arrival registers lead]
set lead_failures {}
set above_taps 1
foreach item $bank_items {
    set name [lindex $item 1]
    lassign [item_offset $item] offset count lead root
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts $report [format "  %-30s %-16s %8.3f %9.3f %8.3f" $name $root $arrival [expr {$arrival + $lead}] $lead]
    if {$lead < $lead_low || $lead > $lead_high} {
        lappend lead_failures "$name [format %.3f $lead] ns"
    }
}
set leads [lmap item $bank_items {lindex [item_offset $item] 2}]
set above_taps 0
puts $report [format "bank clock lead %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
puts $report "clock gates after repair: mean of the gate's registers minus that of its parent tree's free-running registers at the slow corner (ns)"
foreach item $gate_items {
    lassign [item_offset $item] offset count neighbours root
    puts $report [format "  %-52s %8s" [lindex $item 1] [format_offset $offset]]
}
close $report
if {[llength $lead_failures] > 0} {
    error "bank clock lead outside $lead_low to $lead_high ns at the slow corner: [join $lead_failures {, }]"
}
write_db $build_dir/cts.odb
