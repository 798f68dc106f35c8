source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}

# own bond pad, drawn for this ring
exec klayout -zz -r $::env(FLOW_ROOT)/flow/bondpad.py -rd name=$bondpad_master -rd size=$bondpad_size \
    -rd neck=$bondpad_neck -rd overlap=$bondpad_overlap \
    -rd gds=$build_dir/$bondpad_master.gds -rd lef=$build_dir/$bondpad_master.lef
read_lef $build_dir/$bondpad_master.lef
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $::env(FLOW_TOP)
set block [ord::get_db_block]
set report [open $build_dir/reports/floorplan.txt w]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc is_supply {pad} {
    return [expr {$pad in {vdd vss iovdd iovss}}]
}

proc note {channel text} {
    puts $text
    puts $channel $text
}

# abc's buffers go, placement-aware repair brings back what is needed
set buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap buffer $buffers {get_full_name $buffer}]
}

# scan flops, before sizing the core, so that the core holds them
set_dft_config -max_chains $scan_max_chains -clock_mixing no_mix
scan_replace

# Every scan enable joins the scan_en pad now, so that placement and repair see its real fan-out.
# Scan data inputs stay open until the chains are stitched by location after global placement.
set scan_en_pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets scan_en]]] \
    -filter "direction == output"]
set scan_en_net [sta::sta_to_db_net [get_nets -of_objects $scan_en_pin]]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm SCE] connect $scan_en_net
        incr scan_flops
    }
}

# The ties of register REVISION are held out of the repair below, which would replace them with ties named after
# their loads, because a metal change of the revision finds them by name. The hold is lifted afterwards, since
# global_connect in the power grid stage passes over a dont_touch cell.
set held_ties {}
foreach inst [$block getInsts] {
    if {[string match u_core/u_spi/*u_metal_revision*u_tie* [string map {\\ ""} [$inst getName]]]} {
        $inst setDoNotTouch 1
        lappend held_ties $inst
    }
}

# one tie cell for each load
foreach tie [list $tie_high $tie_low] {
    set cell [lindex $tie 0]
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/[lindex $tie 1]
}
foreach inst $held_ties {
    $inst setDoNotTouch 0
}

# cell area with scan flops
set cell_area 0.0
set bank_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE* {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
        BLOCK* {
            set bank_area [expr {$bank_area + $area}]
        }
    }
}
note $report [format "standard cells with scan flops  %8d cells  %11.1f um2  (%d scan flops)" \
    $cell_count $cell_area $scan_flops]
note $report [format "banks                                       %11.1f um2" $bank_area]

# kept in the database for the floorplan check
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

# core for the starting utilization, on the site and row grid
set core_side [expr {sqrt(($cell_area + $bank_area) / $core_utilization)}]
set core_width [snap_up $core_side $site_width]
set core_height [snap_up $core_side $row_height]
note $report [format "core side at %.0f%% utilization   %.2f um, core %.2f x %.2f um" \
    [expr {100 * $core_utilization}] $core_side $core_width $core_height]

# pad rows: pads at their pitch, with a gap on each side of a supply pad
set pad_offset [expr {$sealring_offset + $bondpad_size + $bondpad_neck}]
set ring_depth [expr {$pad_offset + $pad_depth}]
set pad_row_length 0.0
foreach edge {north east south west} {
    set length 0.0
    set previous ""
    foreach pad $pad_order($edge) {
        if {$previous ne "" && ([is_supply $pad] || [is_supply $previous])} {
            set length [expr {$length + $supply_gap}]
        }
        set length [expr {$length + $pad_width}]
        set previous $pad
    }
    set row_length($edge) $length
    set pad_row_length [expr {max($pad_row_length, $length)}]
    note $report [format "%-5s pads %2d, row %.1f um" $edge [llength $pad_order($edge)] $length]
}

# die: the larger of the pad-limited and the core-limited side
set pad_limited_side [expr {2 * ($pad_offset + $corner_size) + $pad_row_length}]
set core_limited_side [expr {max($core_width, $core_height) + 2 * ($ring_margin + $ring_depth)}]
set die_side [snap_up [expr {max($pad_limited_side, $core_limited_side)}] 1.0]
note $report [format "pad-limited side %.1f um, core-limited side %.1f um, die %.1f um" \
    $pad_limited_side $core_limited_side $die_side]

set core_x [snap_down [expr {($die_side - $core_width) / 2}] $site_width]
set core_y [snap_down [expr {($die_side - $core_height) / 2}] $row_height]
set core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] -core_area $core_area -site $site
note $report [format "core at (%.2f, %.2f), %.1f um from the pads" $core_x $core_y \
    [expr {$core_x - $ring_depth}]]

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

proc pad_instance {edge pad} {
    if {[is_supply $pad]} {
        set cell [get_cells u_pad_${pad}_$edge]
    } else {
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets $pad]] -filter "ref_name =~ sg13g2_IOPad*"]
    }
    return [[sta::sta_to_db_inst $cell] getName]
}

foreach edge {north east south west} {
    set row IO_[string toupper $edge]
    set position [expr {$ring_depth + floor(($die_side - 2 * $ring_depth - $row_length($edge)) / 2)}]
    set previous ""
    foreach pad $pad_order($edge) {
        if {$previous ne "" && ([is_supply $pad] || [is_supply $previous])} {
            set position [expr {$position + $supply_gap}]
        }
        place_pad -row $row -location $position [pad_instance $edge $pad]
        set position [expr {$position + $pad_width}]
        set previous $pad
    }
}
place_corners $corner_master
foreach edge {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$edge {*}$io_fillers
}

# pad supply pins join the chip's nets before the ring buses are made by abutment
foreach {net pattern type} {VDD ^vdd$ POWER VSS ^vss$ GROUND IOVDD ^iovdd$ POWER IOVSS ^iovss$ GROUND} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $type
    add_global_connection -net $net -pin_pattern $pattern -inst_pattern .* [expr {$type eq "POWER" ? "-power" : "-ground"}]
}
global_connect
connect_by_abutment
place_bondpad -bond $bondpad_master [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
    -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-($bondpad_size + $bondpad_neck)}]]
remove_io_rows

# banks: scaled with the core, pin edge to the centre
set core_box [$block getCoreArea]
foreach {name plan_position edge} $banks {
    set inst [sta::sta_to_db_inst [get_cells $name/u_sram]]
    set orientation $pin_edge_orientation($edge)
    $inst setOrient $orientation
    set width [microns [[$inst getBBox] getDX]]
    set height [microns [[$inst getBBox] getDY]]
    lassign $plan_position plan_x plan_y
    set x [expr {$core_x + $plan_x * ($core_width - $width) / ($plan_core_side - $width)}]
    set y [expr {$core_y + $plan_y * ($core_height - $height) / ($plan_core_side - $height)}]
    set x [snap_down $x $manufacturing_grid]
    set y [snap_down $y $manufacturing_grid]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus FIRM
    note $report [format "%-18s %-4s at (%8.2f, %8.2f), pins %s" $name $orientation $x $y $edge]

    # halo as a placement blockage, narrower on the pin edge
    set halo [dict create north $halo_other south $halo_other east $halo_other west $halo_other]
    dict set halo $edge $halo_pin_edge
    set box [$inst getBBox]
    set x1 [expr {max([microns [$box xMin]] - [dict get $halo west], $core_x)}]
    set y1 [expr {max([microns [$box yMin]] - [dict get $halo south], $core_y)}]
    set x2 [expr {min([microns [$box xMax]] + [dict get $halo east], $core_x + $core_width)}]
    set y2 [expr {min([microns [$box yMax]] + [dict get $halo north], $core_y + $core_height)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]

    # Each capture register is held in the first row beyond the pin-edge halo, beside its own B_DOUT
    # pin, which leaves it the 1.4 ns that the SRAM's clock-to-output spares.
    set members [get_cells -quiet $name/capture_q*]
    if {[llength $members] == 0} {
        error "$name has no capture registers named capture_q*"
    }
    foreach member $members {
        set flop [sta::sta_to_db_inst $member]
        if {![regexp {capture_q\[(\d+)\]} [get_full_name $member] -> bit]} {
            error "[get_full_name $member] carries no bit number"
        }
        set pin [[$inst findITerm "B_DOUT\[$bit\]"] getBBox]
        set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set flop_width [microns [[$flop getMaster] getWidth]]
        switch $edge {
            north {
                set x [snap_down [expr {$pin_x - $flop_width / 2 - $core_x}] $site_width]
                set y [snap_up [expr {[microns [$box yMax]] + $halo_pin_edge - $core_y}] $row_height]
            }
            south {
                set x [snap_down [expr {$pin_x - $flop_width / 2 - $core_x}] $site_width]
                set y [snap_down [expr {[microns [$box yMin]] - $halo_pin_edge - $core_y}] $row_height]
                set y [expr {$y - $row_height}]
            }
            east {
                set x [snap_up [expr {[microns [$box xMax]] + $halo_pin_edge - $core_x}] $site_width]
                set y [snap_down [expr {$pin_y - $core_y}] $row_height]
            }
            west {
                set x [snap_down [expr {[microns [$box xMin]] - $halo_pin_edge - $flop_width - $core_x}] $site_width]
                set y [snap_down [expr {$pin_y - $core_y}] $row_height]
            }
        }
        set row [expr {round($y / $row_height)}]
        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $flop setLocation [database_units [expr {$core_x + $x}]] [database_units [expr {$core_y + $y}]]
        $flop setPlacementStatus FIRM
    }
    note $report [format "%-18s %d capture registers beside their B_DOUT pins" $name [llength $members]]
}

# rows end at the banks
cut_rows

# banks must lie inside the core, on the grid, apart
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set grid [database_units $manufacturing_grid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
            || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "[$inst getName] lies outside the core"
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {other other_corners} $bank_boxes {
        lassign $other_corners x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "[$inst getName] overlaps $other"
        }
    }
    lappend bank_boxes [$inst getName] $corners
}

close $report
write_db $build_dir/floorplan.odb
