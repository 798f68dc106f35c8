source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/pdn.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set report [open $build_dir/reports/pdn.txt w]

# supply pins of cells, banks and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# core grid: ring, rails and straps on the top metals
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks by orientation: upright supply pins on north and south banks, lying ones on east and west
define_pdn_grid -name banks_upright -macro -cells $sram_name -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid banks_upright -layer Metal5 -width $bank_stripe_width -pitch $bank_stripe_pitch \
    -offset $bank_stripe_offset
add_pdn_connect -grid banks_upright -layers {Metal4 Metal5}
add_pdn_connect -grid banks_upright -layers {Metal5 TopMetal1}

define_pdn_grid -name banks_lying -macro -cells $sram_name -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid banks_lying -layer TopMetal1 -width $bank_strap_width -pitch $bank_strap_pitch \
    -offset $bank_strap_offset
add_pdn_connect -grid banks_lying -layers {Metal4 TopMetal1}
add_pdn_connect -grid banks_lying -layers {TopMetal1 TopMetal2}

pdngen

# Feeds from the core ring into the core supply pads alone. The pad ring's buses run along the pads,
# vss nearest the core on TopMetal1 and vdd behind it, which only the Vdd pad also brings up on
# TopMetal2. VDD takes the outer ring and VSS the inner one, so each feed crosses the other rail on
# the other layer.
proc via_array {swire x1 y1 x2 y2} {
    set via [[ord::get_db_tech] findVia TopVia2EWNS]
    set pitch [ord::microns_to_dbu 1.96]
    set margin [ord::microns_to_dbu 1.0]
    for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
        for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
        }
    }
}

proc box {swire layer x1 y1 x2 y2} {
    set corners [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$corners STRIPE
    lappend ::feed_boxes [list [[$swire getNet] getName] $layer {*}$corners]
}

set core_box [$block getCoreArea]
set offset [ord::microns_to_dbu $ring_core_offset]
set width [ord::microns_to_dbu $ring_width]
set spacing [ord::microns_to_dbu $ring_spacing]
set feed_width [ord::microns_to_dbu $feed_width]
set feed_gap [ord::microns_to_dbu $feed_gap]
set inner_ring [list $offset [expr {$offset + $width}]]
set outer_ring [list [expr {$offset + $width + $spacing}] [expr {$offset + 2 * $width + $spacing}]]

# pad buses, counted from the pad's core side
set vdd_port [list [ord::microns_to_dbu 23.5] [ord::microns_to_dbu 38.5]]
set vss_bus [list [ord::microns_to_dbu 2.0] [ord::microns_to_dbu 20.0]]

set feeds 0
set feed_boxes {}
set fed {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set net_name VDD }
        sg13g2_IOPadVss { set net_name VSS }
        default { continue }
    }
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    dict lappend fed $net_name [$inst getName]
    set pad [$inst getBBox]
    switch [$inst getOrient] {
        R0 { set core_edge [$core_box yMin]; set pad_edge [$pad yMax]; set sign -1 }
        MX { set core_edge [$core_box yMax]; set pad_edge [$pad yMin]; set sign 1 }
        R90 { set core_edge [$core_box xMax]; set pad_edge [$pad xMin]; set sign 1 }
        default { set core_edge [$core_box xMin]; set pad_edge [$pad xMax]; set sign -1 }
    }
    set upright [expr {[$inst getOrient] in {R0 MX}}]
    if {$upright} {
        set along_center [expr {([$pad xMin] + [$pad xMax]) / 2}]
        set ring_layer TopMetal2
        set cross_layer TopMetal1
    } else {
        set along_center [expr {([$pad yMin] + [$pad yMax]) / 2}]
        set ring_layer TopMetal1
        set cross_layer TopMetal2
    }
    if {$net_name eq "VDD"} {
        set ring $outer_ring
        set reach [lindex $vdd_port 1]
        set layer TopMetal2
    } else {
        set ring $inner_ring
        set reach [lindex $vss_bus 1]
        set layer $cross_layer
    }
    set from [expr {$core_edge + $sign * [lindex $ring 0]}]
    set to [expr {$pad_edge + $sign * $reach}]
    set r1 [expr {$core_edge + $sign * [lindex $ring 0]}]
    set r2 [expr {$core_edge + $sign * [lindex $ring 1]}]
    set b1 [expr {$pad_edge + $sign * [lindex $vss_bus 0]}]
    set b2 [expr {$pad_edge + $sign * [lindex $vss_bus 1]}]

    # two feeds a pad, side by side
    foreach side {-1 1} {
        set a1 [expr {$along_center + $side * $feed_gap / 2}]
        set a2 [expr {$a1 + $side * $feed_width}]
        set vias {}
        if {$layer ne $ring_layer} {
            lappend vias $r1 $r2
        }
        if {$net_name eq "VSS" && !$upright} {
            lappend vias $b1 $b2
        }
        if {$upright} {
            box $swire $layer $a1 $from $a2 $to
            foreach {v1 v2} $vias {
                via_array $swire [expr {min($a1, $a2)}] [expr {min($v1, $v2)}] [expr {max($a1, $a2)}] [expr {max($v1, $v2)}]
            }
        } else {
            box $swire $layer $from $a1 $to $a2
            foreach {v1 v2} $vias {
                via_array $swire [expr {min($v1, $v2)}] [expr {min($a1, $a2)}] [expr {max($v1, $v2)}] [expr {max($a1, $a2)}]
            }
        }
        incr feeds
    }
}
dict for {net_name pads} $fed {
    puts $report "$net_name fed from [join [lsort $pads] {, }]"
}

# Wires of a rail inside a region are cut back to its edges along their length, and the rail's
# vias there that reach the layer go with them.
proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc cut_out {net_name layer x1 y1 x2 y2} {
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![overlaps $sbox $x1 $y1 $x2 $y2]} {
                continue
            }
            if {[$sbox isVia]} {
                if {$layer in [via_layers $sbox]} {
                    odb::dbSBox_destroy $sbox
                }
                continue
            }
            if {[[$sbox getTechLayer] getName] ne $layer} {
                continue
            }
            if {[$sbox getDX] < [$sbox getDY]} {
                set pieces [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] $y1] [list [$sbox xMin] $y2 [$sbox xMax] [$sbox yMax]]]
            } else {
                set pieces [list [list [$sbox xMin] [$sbox yMin] $x1 [$sbox yMax]] [list $x2 [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
            set kind [$sbox getWireShapeType]
            set target [$sbox getTechLayer]
            odb::dbSBox_destroy $sbox
            foreach piece $pieces {
                lassign $piece p1 q1 p2 q2
                if {$p2 > $p1 && $q2 > $q1} {
                    odb::dbSBox_create $swire $target $p1 $q1 $p2 $q2 $kind
                }
            }
            incr count
        }
    }
    return $count
}

# A strap of the other rail that runs out to the ring under a feed would short it.
set clearance [ord::microns_to_dbu $feed_clearance]
set cut_straps 0
foreach feed $feed_boxes {
    lassign $feed net_name layer x1 y1 x2 y2
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    incr cut_straps [cut_out $other $layer [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
        [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
}

puts $report "$cut_straps straps of the other rail cut back from the feeds"

# The cell rails run along the full rows, across the banks' own Metal1.
set clearance [ord::microns_to_dbu $bank_clearance]
set cut_rails 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        incr cut_rails [cut_out $net_name Metal1 [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
puts $report "$cut_rails cell rails cut back from the banks"

# no wire of one rail on a wire of the other, on the top metals
proc top_boxes {net_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}
set shorts 0
set ground_boxes [top_boxes VSS]
foreach power [top_boxes VDD] {
    lassign $power layer x1 y1 x2 y2
    foreach ground $ground_boxes {
        lassign $ground other_layer u1 v1 u2 v2
        if {$layer eq $other_layer && $u1 < $x2 && $u2 > $x1 && $v1 < $y2 && $v2 > $y1} {
            puts "VDD and VSS overlap on $layer at [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
            incr shorts
        }
    }
}
if {$shorts > 0} {
    error "$shorts overlaps of VDD and VSS on the top metals"
}

# no rail wire or via on a bank below Metal5, where the banks have their own metal
set on_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![overlaps $sbox [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    continue
                }
                set layers [expr {[$sbox isVia] ? [via_layers $sbox] : [[$sbox getTechLayer] getName]}]
                if {[lsearch -regexp $layers {^Metal[1-3]$}] >= 0} {
                    puts "$net_name on [$inst getName] at [ord::dbu_to_microns [$sbox xMin]] [ord::dbu_to_microns [$sbox yMin]]"
                    incr on_banks
                }
            }
        }
    }
}
if {$on_banks > 0} {
    error "$on_banks supply wires or vias below Metal4 lie on the banks"
}
global_connect

# every supply pin on its net, and both rails whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    error "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt
}

puts $report "supply pins all connected, check_power_grid clean on VDD and VSS"

close $report
write_db $build_dir/pdn.odb
