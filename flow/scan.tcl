source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/scan.tcl

read_db $build_dir/spares.odb
set block [ord::get_db_block]
set report [open $build_dir/reports/scan.txt w]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock of a net is traced back to its pad through buffers, inverters and clock gates, since
# scan_en opens every gate in shift. The result is the clock port and whether the edge is inverted.
proc clock_source {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set inverted 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_IOPadIn"} {
            set ports [[[$inst findITerm pad] getNet] getBTerms]
            set source [list [[lindex $ports 0] getName] $inverted]
            break
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net $start passes $master [plain_name $inst], which the stage cannot trace"
        }
    }
    set clock_of_net($start) $source
    return $source
}

# pad pins of a port: the core-side net and its location at the pad
proc pad_pin {port pin} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            set core_pin [$pad findITerm $pin]
            return [list [$core_pin getNet] [center_of $core_pin]]
        }
    }
    error "port $port has no pad"
}

# scan flops by clock domain, falling-edge flops apart
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "[plain_name $inst] already has its scan input connected"
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] domain falling
    if {$domain ni $domains} {
        lappend domains $domain
        set flops($domain) {}
    }
    lappend flops($domain) [list $inst {*}[center_of $inst] $falling]
}
set domains [lsort $domains]

# chains by domain: one each, then every further chain to the domain with the longest chain
foreach domain $domains {
    set chain_count($domain) 1
}
set total [llength $domains]
if {$total > $scan_max_chains} {
    error "$total clock domains need more than $scan_max_chains chains"
}
while {$total < $scan_max_chains} {
    set longest ""
    set longest_length 0
    foreach domain $domains {
        set length [expr {int(ceil(double([llength $flops($domain)]) / $chain_count($domain)))}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    incr chain_count($longest)
    incr total
}

# Each domain is cut into its chains by recursive bisection across the longer side, so every chain
# covers a compact area. Sizes within a domain differ by at most one.
proc bisect {members sizes} {
    if {[llength $sizes] == 1} {
        return [list $members]
    }
    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 $half-1]
    set first_count [tcl::mathop::+ {*}$first_sizes]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    return [concat [bisect [lrange $sorted 0 $first_count-1] $first_sizes] \
        [bisect [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

set groups {}
foreach domain $domains {
    set count [llength $flops($domain)]
    set chains $chain_count($domain)
    set sizes {}
    for {set i 0} {$i < $chains} {incr i} {
        lappend sizes [expr {$count / $chains + ($i < $count % $chains ? 1 : 0)}]
    }
    foreach members [bisect $flops($domain) $sizes] {
        lappend groups [list $domain $members]
    }
}

# scan pins at their pads
set scan_inputs {}
foreach bus $scan_in_buses {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend scan_inputs [list "$bus\[$bit\]" {*}[pad_pin "$bus\[$bit\]" p2c]]
    }
}
set scan_outputs {}
foreach bus $scan_out_buses {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend scan_outputs [list "$bus\[$bit\]" {*}[pad_pin "$bus\[$bit\]" c2p]]
    }
}
if {[llength $groups] > [llength $scan_inputs] || [llength $groups] > [llength $scan_outputs]} {
    error "[llength $groups] chains for [llength $scan_inputs] scan inputs and [llength $scan_outputs] outputs"
}

# Pins go to chains by the distance from the pad to the chain's centre: nearest pairs first, then
# pairwise swaps while they shorten the total.
proc assign_pins {centres pins} {
    set pairs {}
    for {set g 0} {$g < [llength $centres]} {incr g} {
        for {set p 0} {$p < [llength $pins]} {incr p} {
            lappend pairs [list $g $p [distance [lindex $centres $g] [lindex $pins $p 2]]]
        }
    }
    set choice [lrepeat [llength $centres] -1]
    set taken {}
    foreach pair [lsort -integer -index 2 $pairs] {
        lassign $pair g p
        if {[lindex $choice $g] < 0 && $p ni $taken} {
            lset choice $g $p
            lappend taken $p
        }
    }
    set improved 1
    while {$improved} {
        set improved 0
        for {set a 0} {$a < [llength $centres]} {incr a} {
            for {set b [expr {$a + 1}]} {$b < [llength $centres]} {incr b} {
                set pa [lindex $pins [lindex $choice $a] 2]
                set pb [lindex $pins [lindex $choice $b] 2]
                set now [expr {[distance [lindex $centres $a] $pa] + [distance [lindex $centres $b] $pb]}]
                set swapped [expr {[distance [lindex $centres $a] $pb] + [distance [lindex $centres $b] $pa]}]
                if {$swapped < $now} {
                    set held [lindex $choice $a]
                    lset choice $a [lindex $choice $b]
                    lset choice $b $held
                    set improved 1
                }
            }
        }
    }
    return $choice
}

set centres {}
foreach group $groups {
    set members [lindex $group 1]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set input_choice [assign_pins $centres $scan_inputs]
set output_choice [assign_pins $centres $scan_outputs]

# A chain follows a Hilbert curve over its area, which keeps links short and leaves a chain that
# spans two regions few long jumps. Of the curve's eight reflections, the one nearest its two pads
# is kept.
proc hilbert_order {members reflection} {
    if {[llength $members] == 0} {
        return {}
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set side [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0) + 1}]
    set cells 1024
    set keyed {}
    foreach member $members {
        set x [expr {int(double([lindex $member 1] - $x0) / $side * $cells)}]
        set y [expr {int(double([lindex $member 2] - $y0) / $side * $cells)}]
        if {$reflection & 1} {
            set x [expr {$cells - 1 - $x}]
        }
        if {$reflection & 2} {
            set y [expr {$cells - 1 - $y}]
        }
        if {$reflection & 4} {
            lassign [list $y $x] x y
        }
        set index 0
        for {set s [expr {$cells / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
            set rx [expr {($x & $s) > 0}]
            set ry [expr {($y & $s) > 0}]
            incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
            if {!$ry} {
                if {$rx} {
                    set x [expr {$cells - 1 - $x}]
                    set y [expr {$cells - 1 - $y}]
                }
                lassign [list $y $x] x y
            }
        }
        lappend keyed [list $index $member]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc path_length {order} {
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set length [expr {$length + [distance [lrange [lindex $order $i-1] 1 2] [lrange [lindex $order $i] 1 2]]}]
    }
    return $length
}

set chains {}
set total_wire 0
for {set g 0} {$g < [llength $groups]} {incr g} {
    lassign [lindex $groups $g] domain members
    set scan_in [lindex $scan_inputs [lindex $input_choice $g]]
    set scan_out [lindex $scan_outputs [lindex $output_choice $g]]

    # Falling-edge flops lead the chain: each one then hands its bit to a rising-edge flop half a
    # cycle later, and no lockup latch is needed.
    set falling [lsearch -all -inline -index 3 $members 1]
    set rising [lsearch -all -inline -index 3 $members 0]
    set best ""
    for {set reflection 0} {$reflection < 8} {incr reflection} {
        set order [concat [hilbert_order $falling $reflection] [hilbert_order $rising $reflection]]
        set length [expr {[distance [lindex $scan_in 2] [lrange [lindex $order 0] 1 2]] \
            + [path_length $order] + [distance [lrange [lindex $order end] 1 2] [lindex $scan_out 2]]}]
        if {$best eq "" || $length < $best} {
            set best $length
            set best_order $order
        }
    }
    set order $best_order

    # no chain ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    if {[string match $synchronizer_first_stage [plain_name [lindex $order $last 0]]]} {
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
            set candidate [lindex $order $i]
            if {![string match $synchronizer_first_stage [plain_name [lindex $candidate 0]]]
                    && [lindex $candidate 3] == [lindex $order $last 3]} {
                lset order $i [lindex $order $last]
                lset order $last $candidate
                break
            }
        }
        if {$i < 0} {
            error "chain $g of $domain has only synchronizer first stages to end on"
        }
    }
    set wires [list [distance [lindex $scan_in 2] [lrange [lindex $order 0] 1 2]] [path_length $order] \
        [distance [lrange [lindex $order end] 1 2] [lindex $scan_out 2]]]
    set total_wire [expr {$total_wire + [tcl::mathop::+ {*}$wires]}]
    lappend chains [list $domain $scan_in $scan_out $order $wires]
}

# the tied-low test-mode gate in front of each transmit data pad
proc traces_to {net target} {
    while {$net ne "NULL"} {
        if {$net eq $target} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set test_mode_net [lindex [pad_pin $test_mode_port p2c] 0]
set mux_master [[ord::get_db] findMaster $scan_out_mux]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set buffer_distance [expr {round($scan_buffer_distance * [$block getDbUnitsPerMicron])}]
set buffers 0

# the net that a scan link from source to target should use, behind a buffer if the link is long
proc scan_link {net source target} {
    global block buffer_master buffer_distance buffers
    if {[distance $source $target] <= $buffer_distance} {
        return $net
    }
    set core [$block getCoreArea]
    set x [expr {min(max([lindex $source 0], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([lindex $source 1], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master "u_scan_buffer_$buffers"]
    set output [odb::dbNet_create $block "scan_buffered_$buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
    return $output
}

# stitch
set links 0
for {set c 0} {$c < [llength $chains]} {incr c} {
    lassign [lindex $chains $c] domain scan_in scan_out order wires
    set previous [lindex $scan_in 1]
    set previous_location [lindex $scan_in 2]
    foreach member $order {
        set inst [lindex $member 0]
        set location [lrange $member 1 2]
        [$inst findITerm SCD] connect [scan_link $previous $previous_location $location]
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_link_$links"]
            incr links
        }
        set previous [$q getNet]
        set previous_location $location
    }

    # In test mode the RTL drives the pin low through a gate of test_mode and the line data. That
    # gate is replaced by a multiplexer that passes the chain's last flop instead.
    set port [lindex $scan_out 0]
    set net [lindex $scan_out 1]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    if {$driver eq "NULL"} {
        error "$port has no driver in front of its pad"
    }
    set gate [$driver getInst]
    set gate_master [[$gate getMaster] getName]
    if {![string match sg13g2_nor2b_* $gate_master] || ![traces_to [[$gate findITerm A] getNet] $test_mode_net]} {
        error "$port is driven by $gate_master [plain_name $gate], not by the expected nor2b of test_mode and the line data"
    }
    set select [[$gate findITerm A] getNet]
    set line_data [[$gate findITerm B_N] getNet]
    set output [[$gate findITerm Y] getNet]
    set location [$gate getLocation]
    odb::dbInst_destroy $gate
    set mux [odb::dbInst_create $block $mux_master [string map {[ _ ] ""} "u_scan_out_$port"]]
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    [$mux findITerm S] connect $select
    [$mux findITerm A0] connect $line_data
    [$mux findITerm A1] connect [scan_link $previous $previous_location [center_of $mux]]
    [$mux findITerm X] connect $output

}
global_connect

# reports
set listing [open $build_dir/reports/scan_chains.txt w]
puts $listing "# chain, domain, scan input, scan output, length, then its flops from scan input to scan output"
puts $report "estimated wire in um from the scan input pad, along the chain and to the scan output pad"
puts $report [format "%-6s %-9s %-12s %-12s %7s %8s %8s %8s %8s" chain domain "scan in" "scan out" length falling \
    "in" "chain" "out"]
for {set c 0} {$c < [llength $chains]} {incr c} {
    lassign [lindex $chains $c] domain scan_in scan_out order wires
    set falling [llength [lsearch -all -index 3 $order 1]]
    puts $listing "chain $c domain $domain in [lindex $scan_in 0] out [lindex $scan_out 0] length [llength $order]"
    foreach member $order {
        lassign $member inst x y edge
        puts $listing [format "  %s %.2f %.2f %s" [plain_name $inst] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [expr {$edge ? "fall" : "rise"}]]
    }
    puts $report [format "%-6d %-9s %-12s %-12s %7d %8d %8.0f %8.0f %8.0f" $c $domain [lindex $scan_in 0] \
        [lindex $scan_out 0] [llength $order] $falling {*}[lmap wire $wires {ord::dbu_to_microns $wire}]]
}
close $listing
puts $report ""
foreach domain $domains {
    puts $report [format "%-9s %5d flops in %2d chains" $domain [llength $flops($domain)] $chain_count($domain)]
}
puts $report [format "%d chains, no lockup latch, %d buffers on links over %.0f um, estimated scan wire %.0f um" \
    [llength $chains] $buffers $scan_buffer_distance [ord::dbu_to_microns $total_wire]]
close $report
write_db $build_dir/scan.odb
