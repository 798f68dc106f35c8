# The smallest square that holds both the pad ring at minimum pitch and the core at its starting utilization must
# fit in the die, which is the outline fixed at release 1.0's RTL freeze. Pad, corner and filler sizes are taken
# from the database, the cell area from the floorplan report.
set utilization 0.48
set ring_pads 87
set sealring_offset 70.0
set ring_margin 40.0

proc fail {text} {
    puts "FAIL die-rule: $text"
    exit 1
}

# the outline is the specification's die area goal
set channel [open $::env(FLOW_ROOT)/signoff/lena_adm.limits.toml]
set limits [read $channel]
close $channel
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_area]} {
    fail "the limits give no die area goal"
}
set outline_side [expr {sqrt($die_area)}]

foreach name {DIE_DB DIE_REPORT} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
    }
}

# floorplan report
set channel [open $::env(DIE_REPORT)]
set report [read $channel]
close $channel
if {![regexp -line {^standard cells with scan flops\s+(\d+) cells\s+([0-9.]+) um2} $report -> cell_count cell_area]} {
    fail "$::env(DIE_REPORT) has no line of standard cells with scan flops"
}
if {![regexp -line {^banks\s+([0-9.]+) um2} $report -> bank_area]} {
    fail "$::env(DIE_REPORT) has no line of banks"
}
if {![regexp -line {^pad-limited side ([0-9.]+) um, core-limited side ([0-9.]+) um, die ([0-9.]+) um} $report \
        -> report_pad_side report_core_side report_die]} {
    fail "$::env(DIE_REPORT) has no line of die sides"
}

read_db $::env(DIE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# a test case alters the database after loading
if {[info exists ::env(DIE_CASE)] && $::env(DIE_CASE) ne ""} {
    puts "case $::env(DIE_CASE)"
    source $::env(DIE_CASE)
}

# report and database from the same netlist
set property [odb::dbDoubleProperty_find $block starting_cell_area]
if {$property eq "NULL"} {
    fail "the database does not record the starting cell area"
}
set database_bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set database_bank_area [expr {$database_bank_area + $area}]
    }
}
if {abs([$property getValue] - $cell_area) > 0.5 || abs($database_bank_area - $bank_area) > 0.5} {
    fail [format "report (cells %.1f, banks %.1f um2) and database (cells %.1f, banks %.1f um2) differ" \
        $cell_area $bank_area [$property getValue] $database_bank_area]
}

# pad sizes, corner and the narrowest filler from the kit's masters
set pad_pitch 0.0
set pad_depth 0.0
set corner 0.0
set filler 1e9
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        switch -glob [$master getType] {
            PAD_SPACER {
                if {$width == $height} {
                    set corner $width
                } else {
                    set filler [expr {min($filler, $width)}]
                }
            }
            PAD_INPUT - PAD_OUTPUT - PAD_INOUT - PAD_POWER {
                set pad_pitch [expr {max($pad_pitch, $width)}]
                set pad_depth [expr {max($pad_depth, $height)}]
            }
        }
    }
}
if {$pad_pitch == 0.0 || $corner == 0.0 || $filler == 1e9} {
    fail "the database lacks pad, corner or filler masters"
}

# pads by edge, and the bond pad's reach beyond each pad cell
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
foreach edge {north east south west} {
    set pads($edge) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "COVER"} {
        set box [$inst getBBox]
        set reach [expr {min([microns [$box xMin]], [microns [$box yMin]], $die_width - [microns [$box xMax]],
            $die_height - [microns [$box yMax]])}]
        lappend bond_outer $reach
        continue
    }
    if {![string match PAD_* $type] || $type eq "PAD_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set distance [dict create \
        west [microns [$box xMin]] south [microns [$box yMin]] \
        east [expr {$die_width - [microns [$box xMax]]}] north [expr {$die_height - [microns [$box yMax]]}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set along [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
    lappend pads($edge) [list $along [expr {$type eq "PAD_POWER"}] [dict get $distance $edge]]
}
if {![info exists bond_outer]} {
    fail "the database has no bond pads"
}
set bond_offset [tcl::mathfunc::min {*}$bond_outer]
set pad_offset 1e9
foreach edge {north east south west} {
    foreach pad $pads($edge) {
        set pad_offset [expr {min($pad_offset, [lindex $pad 2])}]
    }
}
set bond_reach [expr {$pad_offset - $bond_offset}]
set ring_depth [expr {$sealring_offset + $bond_reach + $pad_depth}]
puts [format "ring depth %.1f um: seal ring offset %.1f, bond pad and neck %.1f, pad cell %.1f" \
    $ring_depth $sealring_offset $bond_reach $pad_depth]

# pad rows at minimum pitch, with the narrowest filler beside each supply pad
set longest_row 0.0
set pad_count 0
foreach edge {north east south west} {
    set row 0.0
    set previous ""
    foreach pad [lsort -integer -index 0 $pads($edge)] {
        set supply [lindex $pad 1]
        if {$previous ne "" && ($supply || $previous)} {
            set row [expr {$row + $filler}]
        }
        set row [expr {$row + $pad_pitch}]
        set previous $supply
    }
    incr pad_count [llength $pads($edge)]
    set longest_row [expr {max($longest_row, $row)}]
    puts [format "%-5s %2d pads, row %.1f um at %.0f um pitch" $edge [llength $pads($edge)] $row $pad_pitch]
}
set pad_limited [expr {$longest_row + 2 * ($ring_depth - $pad_depth + $corner)}]

# core at the starting utilization, on the site and row grid
set row [lindex [$block getRows] 0]
if {$row eq ""} {
    fail "the database has no rows"
}
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]
set core_side [expr {sqrt(($cell_area + $bank_area) / $utilization)}]
set core_width [snap_up $core_side $site_width]
set core_height [snap_up $core_side $row_height]
set core_limited [expr {max($core_width, $core_height) + 2 * ($ring_margin + $ring_depth)}]
set rule_side [expr {max($pad_limited, $core_limited)}]
puts [format "cells %.1f um2 and banks %.1f um2 at %.0f%%: core %.2f x %.2f um" \
    $cell_area $bank_area [expr {100 * $utilization}] $core_width $core_height]
puts [format "pad-limited side %.2f um, core-limited side %.2f um, rule %.2f um (%s)" \
    $pad_limited $core_limited $rule_side [expr {$pad_limited >= $core_limited ? "pad-limited" : "core-limited"}]]

# die and core in the database
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set excess [expr {$die_width - $rule_side}]
puts [format "die %.3f x %.3f um at (%.3f, %.3f), core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height \
    [microns [$die xMin]] [microns [$die yMin]] [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] \
    $core_x1 $core_y1]
puts [format "FIGURE die_side_um %.3f" $die_width]
puts [format "FIGURE die_excess_um %.3f" $excess]

set findings {}
if {$die_width != $die_height || [$die xMin] != 0 || [$die yMin] != 0} {
    lappend findings "the die is not a square from the origin"
}
if {$excess < -1e-6} {
    lappend findings [format "the rule needs a side of %.3f um, over the die's %.3f um" $rule_side $die_width]
}
if {abs($die_width - $outline_side) > 1e-3} {
    lappend findings [format "die side %.3f um against the fixed outline of %.1f um" $die_width $outline_side]
}
if {abs($core_x2 - $core_x1 - $core_width) > 1e-3 || abs($core_y2 - $core_y1 - $core_height) > 1e-3} {
    lappend findings [format "core %.2f x %.2f um against %.2f x %.2f um" [expr {$core_x2 - $core_x1}] \
        [expr {$core_y2 - $core_y1}] $core_width $core_height]
}
# the core's corner snaps down to the site and row grid, which moves it off centre by less than one step
if {abs($core_x1 - ($die_width - $core_x2)) >= 2 * $site_width
        || abs($core_y1 - ($die_height - $core_y2)) >= 2 * $row_height} {
    lappend findings "the core is not centred in the die"
}
if {abs($report_die - $die_width) > 1e-3} {
    lappend findings [format "the floorplan report gives a die of %.1f um, the database %.3f um" $report_die $die_width]
}
if {$pad_count != $ring_pads} {
    lappend findings "$pad_count pads in the ring, $ring_pads expected"
}

foreach finding $findings {
    puts "FAIL die-rule: $finding"
}
if {[llength $findings] > 0} {
    exit 1
}
puts "PASS die-rule"
