source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/metal.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl
source $::env(FLOW_ROOT)/flow/spare_use.tcl

# Release 1.2 is made from release 1.1's spare cells alone: the cells that the change needs are found by query, the
# nearest free spares of each kind take their places, and their inputs are moved from the tie nets to the logic. No
# cell is added, removed, moved or resized, and the fill stays, so only metal and vias change.
# the value is the patched RTL's, written again here for the tie levels
set channel [open $::env(METAL_RTL)]
set found [regexp {METAL_REVISION\s*=\s*4'd(\d+)} [read $channel] -> rtl_revision]
close $channel
if {!$found || $rtl_revision != $metal_revision} {
    error "metal revision $metal_revision in the settings, [expr {$found ? $rtl_revision : {none}}] in $::env(METAL_RTL)"
}

read_db $::env(METAL_BASE)/final.odb
set block [ord::get_db_block]
set report [open $build_dir/reports/rewire.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set before [cell_snapshot $block]

# instance names as the RTL gives them, without the netlist's escapes
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ ""} [$inst getName]] $inst
}

proc register_cell {name} {
    set found [lsearch -all -inline -glob [dict keys $::cells] "[string map {[ \\[ ] \\]} $name]\$*"]
    if {[llength $found] != 1} {
        error "register $name: [llength $found] cells found"
    }
    return [dict get $::cells [lindex $found 0]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# from a cell to a cell, or to the nearest cell on a net that it joins
proc distance {first second} {
    if {[string match *dbNet* $second]} {
        set nearest Inf
        foreach iterm [$second getITerms] {
            if {[$iterm getInst] ne $first} {
                set nearest [expr {min($nearest, [distance $first [$iterm getInst]])}]
            }
        }
        return $nearest
    }
    lassign [centre $first] x0 y0
    lassign [centre $second] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

set free [free_spares $block]

# Free spares of a kind within reach of every cell given, nearest first, at most six.
proc candidates {master near {taken {}}} {
    set found {}
    foreach spare [dict get $::free $master] {
        if {$spare in $taken} {
            continue
        }
        set farthest 0.0
        foreach inst $near {
            set farthest [expr {max($farthest, [distance $spare $inst])}]
        }
        if {$farthest <= $::metal_reach} {
            lappend found [list $farthest $spare]
        }
    }
    lmap entry [lrange [lsort -real -index 0 $found] 0 5] {lindex $entry 1}
}

# the cluster's tie net of a level; a pin already tied low keeps its own
proc tie_net {spare pin level} {
    set net [[$spare findITerm $pin] getNet]
    if {!$level && $net ne "NULL" && [[[driver $net] getMaster] getName] eq [lindex $::tie_low 0]} {
        return $net
    }
    set cluster [regsub {_[0-9]+$} [$spare getName] ""]
    set master [expr {$level ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]
    foreach inst [$::block getInsts] {
        if {[string match ${cluster}_tie_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            set net [output_net $inst]
            if {[llength [$net getITerms]] <= $::metal_fanout} {
                return $net
            }
        }
    }
    error "cluster $cluster has no $master with a free output"
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    # the spares and their tie nets are dont_touch, which odb also applies to wiring
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
        touch $old
    }
    foreach {object flag} $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach {object flag} $held {
        $object setDoNotTouch $flag
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# connections, for the reach check and the report
set links {}
proc link {spare others} {
    foreach other $others {
        lappend ::links [list $spare $other]
    }
}

# Each bit of REVISION enters the SPI transmit register at the gate that loads the core's answer. That gate reads
# the answer's bit either as it is or from an inverter, and the spare selects in its place the bit's tie level, in
# the same sense, while the address selects REVISION: a mux2, or a nor2 and an a21oi.

# Each address bit is taken from its register, or, where the register's output already drives the kit's fanout
# limit, from an inverter that the netlist has on it. The decode is then nor2 (nand2 (two true bits), the third
# bit inverted), and the inverter of the third bit is a spare unless the netlist has it.
set true_bits {}
set inverted_bits {}
foreach bit $revision_address {
    set net [[[register_cell "u_core/u_spi/request_address\[$bit\]"] findITerm Q] getNet]
    if {[llength [$net getITerms]] <= $metal_fanout} {
        lappend true_bits $net
        continue
    }
    set inverted ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
            set output [output_net $inst]
            if {[llength [$output getITerms]] <= $metal_fanout} {
                set inverted $output
            }
        }
    }
    if {$inverted eq ""} {
        error "address bit $bit drives $metal_fanout inputs and has no inverter with a free output"
    }
    lappend inverted_bits $inverted
}
if {[llength $inverted_bits] > 1} {
    error "the decode covers one inverted address bit, and [llength $inverted_bits] are"
}
set address [concat $true_bits $inverted_bits]
set bits {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set level [expr {($metal_revision >> $bit) & 1}]
    set shift [register_cell "u_core/u_spi/transmit_shift\[$bit\]"]
    set answer [[[register_cell "u_core/u_regs/spi_response_data\[$bit\]"] findITerm Q] getNet]
    set load [driver [[$shift findITerm D] getNet]]
    set entry ""
    foreach iterm [$load getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set source [driver $net]
        if {$net eq $answer} {
            set entry [list $iterm $net $level]
        } elseif {[[$source getMaster] getName] eq "sg13g2_inv_1" && [[$source findITerm A] getNet] eq $answer} {
            set entry [list $iterm $net [expr {!$level}]]
        }
    }
    if {$entry eq ""} {
        error "bit $bit: the load gate [$load getName] of the transmit register reads no answer bit"
    }
    lappend bits [list $bit $level $load {*}$entry]
}

# The spares for all bits and the decode are chosen together, nearest first: the decode's nor2 drives every bit's
# select, so it must lie within reach of all of them and of the address register.
proc plan {bits taken} {
    if {[llength $bits] == 0} {
        set sinks {}
        foreach spare $taken {
            if {[[$spare getMaster] getName] ne "sg13g2_nand2_1"} {
                lappend sinks $spare
            }
        }
        foreach decode [candidates sg13g2_nor2_1 [concat $sinks $::address] $taken] {
            set pair [lindex [candidates sg13g2_nand2_1 [list $decode {*}[lrange $::address 0 1]] $taken] 0]
            if {[llength $::inverted_bits] > 0} {
                set invert none
            } else {
                set invert [lindex [candidates sg13g2_inv_1 [list $decode [lindex $::address 2]] $taken] 0]
            }
            if {$pair ne "" && $invert ne ""} {
                return [list [list decode $decode $pair $invert]]
            }
        }
        return ""
    }
    set rest [lassign $bits first]
    lassign $first bit level load load_pin data sense_level
    set options {}
    foreach mux [candidates sg13g2_mux2_1 [list $load $data {*}$::address] $taken] {
        lappend options [list mux $mux]
    }
    foreach select [candidates sg13g2_a21oi_1 [list $load {*}$::address] $taken] {
        foreach other [candidates sg13g2_nor2_1 [list $select $data {*}$::address] $taken] {
            lappend options [list nor $select $other]
        }
    }
    foreach option $options {
        set result [plan $rest [concat $taken [lrange $option 1 end]]]
        if {$result ne ""} {
            return [linsert $result 0 $option]
        }
    }
    return ""
}
set choice [plan $bits {}]
if {$choice eq ""} {
    error "the spares within $metal_reach um of the transmit register's load gates and the address register do\
        not hold the change"
}

global_route -start_incremental

puts $report "register REVISION, metal revision $metal_revision, from spare cells"
set hit [new_net revision_hit]
set hit_sinks {}
foreach entry $bits option [lrange $choice 0 end-1] {
    lassign $entry bit level load load_pin data sense_level
    set selected [new_net revision_bit_$bit]
    if {[lindex $option 0] eq "mux"} {
        set mux [lindex $option 1]
        wire $mux A0 $data
        wire $mux A1 [tie_net $mux A1 $sense_level]
        wire $mux S $hit
        wire $mux X $selected
        link $mux [list $load $data]
        lappend hit_sinks $mux
        set form "[$mux getName] (mux2)"
        set tie_level $sense_level
    } else {
        lassign [lrange $option 1 2] select other
        set deselected [new_net revision_other_$bit]
        wire $other A $hit
        wire $other B $data
        wire $other Y $deselected
        wire $select A1 $hit
        wire $select A2 [tie_net $select A2 [expr {!$sense_level}]]
        wire $select B1 $deselected
        wire $select Y $selected
        link $other [list $data $select]
        link $select [list $load]
        lappend hit_sinks $other $select
        set form "[$select getName] (a21oi) and [$other getName] (nor2)"
        set tie_level [expr {!$sense_level}]
    }
    $load_pin disconnect
    $load_pin connect $selected
    puts $report [format "  bit %d = %d: %s before %s/%s, tie %s" $bit $level $form [$load getName] \
        [[$load_pin getMTerm] getName] [expr {$tie_level ? "high" : "low"}]]
}

# address decode: hit = a6 & a5 & a4
lassign [lrange [lindex $choice end] 1 end] decode pair invert
set upper [new_net revision_upper]
wire $pair A [lindex $address 0]
wire $pair B [lindex $address 1]
wire $pair Y $upper
wire $decode A $upper
link $pair [list {*}[lrange $address 0 1] $decode]
if {$invert eq "none"} {
    wire $decode B [lindex $address 2]
    link $decode [concat $hit_sinks $address]
    set form "[$decode getName] (nor2), [$pair getName] (nand2), the netlist's inverter on one bit"
} else {
    set lower [new_net revision_lower]
    wire $invert A [lindex $address 2]
    wire $invert Y $lower
    wire $decode B $lower
    link $invert [list [lindex $address 2] $decode]
    link $decode [concat $hit_sinks $address]
    set form "[$decode getName] (nor2), [$pair getName] (nand2), [$invert getName] (inv)"
}
wire $decode Y $hit
puts $report "  decode: $form"

# reach and ties
set farthest 0.0
foreach pair_link $links {
    set farthest [expr {max($farthest, [distance {*}$pair_link])}]
}
puts $report [format "  farthest link %.1f um (reach %.1f um), after the rewiring" $farthest $metal_reach]

# The spares are chosen with the reach taken to the nearest cell of an existing net, which for a bit's data net is
# the gate that the spare goes before. Once that gate is cut away the net runs from its driver and its other loads,
# so the distances after the rewiring are listed.
foreach pair_link $links {
    lassign $pair_link spare other
    if {[string match *dbNet* $other]} {
        set from_driver [distance $spare [driver $other]]
        set nearest [distance $spare $other]
        puts $report [format "  %-16s %-36s nearest cell %6.1f um, driver %6.1f um%s" [$spare getName] \
            [$other getName] $nearest $from_driver [expr {min($nearest, $from_driver) > $metal_reach ? ", over the reach" : ""}]]
    }
}

# every net that gained an input stays within the kit's fanout
dict for {name net} $touched {
    if {[llength [$net getITerms]] > $metal_fanout + 1} {
        error "net $name drives [expr {[llength [$net getITerms]] - 1}] inputs, over the fanout of $metal_fanout"
    }
}

# nothing but wiring may differ
set after [cell_snapshot $block]
if {$after ne $before} {
    error "the rewiring changed a cell"
}

# spares used and left, by cluster and by unit
set used [dict create]
foreach pair_link $links {
    set spare [lindex $pair_link 0]
    dict set used [$spare getName] [regsub {_[0-9]+$} [$spare getName] ""]
}
puts $report "spares used: [dict size $used]"
set channel [open $build_dir/reports/used_spares.txt w]
foreach name [lsort [dict keys $used]] {
    puts $channel "$name [[[$block findInst $name] getMaster] getName]"
}
close $channel
foreach cluster [lsort -unique [dict values $used]] {
    set names {}
    dict for {name owner} $used {
        if {$owner eq $cluster} {
            lappend names "$name [[[$block findInst $name] getMaster] getName]"
        }
    }
    puts $report "  $cluster: [join [lsort $names] {, }]"
}
set left [dict create]
dict for {master spares} $free {
    foreach spare $spares {
        if {[dict exists $used [$spare getName]]} {
            continue
        }
        regexp {^spare_(.*)_[0-9]+_[0-9]+$} [$spare getName] -> unit
        dict update left $unit counts {
            dict incr counts [string map {sg13g2_ "" _1 "" _2 ""} $master]
        }
    }
}
puts $report "free spares left, by unit"
foreach unit [lsort [dict keys $left]] {
    puts $report [format "  %-8s %s" $unit [join [lmap {kind count} [dict get $left $unit] {string cat "$count $kind"}] {, }]]
}

# the touched nets lose their wires and are routed again globally
set rerouted [reroute_nets $touched]
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] nets routed again have no global route: $unguided"
}
puts $report "$rerouted nets routed again globally: [lsort [dict keys $touched]]"
close $report
write_db $build_dir/rewired.odb
