# bond-pad centres of the die for scripts/bonding.py, in um from the die's lower-left corner
proc fail {text} {
    puts "FAIL bonding: $text"
    exit 1
}

foreach name {BOND_DB BOND_PADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(BOND_DB)]} {
    fail "cannot read $::env(BOND_DB)"
}

source [file join [file dirname [info script]] .. flow settings floorplan.tcl]
read_db $::env(BOND_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / $units}]
set die_y1 [expr {[$die yMin] / $units}]
set die_x2 [expr {[$die xMax] / $units}]
set die_y2 [expr {[$die yMax] / $units}]

# The bond pad's box holds the opening and, inboard of it, the neck onto the pad cell. The opening is
# the square at the outer end, so its centre lies half the pad's width in from the box's outer edge.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bondpad_master} {
        continue
    }
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "bond pad [$inst getName] is not connected"
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / $units}]
    set y1 [expr {[$box yMin] / $units}]
    set x2 [expr {[$box xMax] / $units}]
    set y2 [expr {[$box yMax] / $units}]
    set size [expr {min($x2 - $x1, $y2 - $y1)}]
    set gaps [dict create west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}] \
        south [expr {$y1 - $die_y1}] north [expr {$die_y2 - $y2}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    switch $edge {
        west {
            set x [expr {$x1 + $size / 2}]
            set y [expr {($y1 + $y2) / 2}]
        }
        east {
            set x [expr {$x2 - $size / 2}]
            set y [expr {($y1 + $y2) / 2}]
        }
        south {
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {$y1 + $size / 2}]
        }
        north {
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {$y2 - $size / 2}]
        }
    }
    lappend rows [format "pad %-5s %-12s %9.3f %9.3f %7.3f %s" $edge [[$iterm getNet] getName] $x $y $size \
        [string map {\\ ""} [$inst getName]]]
}
if {[llength $rows] == 0} {
    fail "$::env(BOND_DB) holds no bond pads"
}

set out [open $::env(BOND_PADS) w]
puts $out "# written by scripts/bond_pads.tcl from $::env(BOND_DB)"
puts $out [format "design %s" [$block getName]]
puts $out [format "die %.3f %.3f %.3f %.3f" $die_x1 $die_y1 $die_x2 $die_y2]
foreach row $rows {
    puts $out $row
}
close $out
puts "bond pads [llength $rows] written to $::env(BOND_PADS)"
