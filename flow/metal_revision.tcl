source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

# A release that changes only metal steps the minor release number of REVISION. Each bit that changes has its load
# moved from one tie of its pair to the other, and only those nets are routed again, so no cell is added, removed,
# moved or resized and the fill stays. metal_route.tcl then routes them in detail.
set minor $::env(METAL_MINOR)
if {![string is integer -strict $minor] || $minor < 0 || $minor > 15} {
    error "minor release number $minor is not 0 to 15"
}
read_db $::env(METAL_BASE)
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report [open $build_dir/reports/rewire.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}
set before [cell_snapshot $block]

# tie pairs by bit and value
set pairs [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $revision_tie_pattern $name] && [regexp {g_bit\[([0-9]+)\]} $name -> bit]} {
        set level [expr {[[$inst getMaster] getName] eq [lindex $tie_high 0]}]
        set pin [$inst findITerm [lindex [expr {$level ? $tie_high : $tie_low}] 1]]
        dict set pairs $bit $level $pin
    }
}
if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3}} {
    error "REVISION tie pairs for bits [lsort -integer [dict keys $pairs]], not for bits 3 to 0"
}

proc loads {pin} {
    set found {}
    set net [$pin getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

global_route -start_incremental

set touched [dict create]
foreach bit {0 1 2 3} {
    set value [expr {($minor >> $bit) & 1}]
    set from [dict get $pairs $bit [expr {1 - $value}]]
    set to [dict get $pairs $bit $value]
    set moving [loads $from]
    if {[llength $moving] == 0} {
        if {[llength [loads $to]] == 0} {
            error "bit $bit drives nothing from either tie"
        }
        puts $report "bit $bit stays $value"
        continue
    }
    set target [$to getNet]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block revision_tie_${bit}_$value]
        $to connect $target
    }
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $target
        puts $report "bit $bit to $value: [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]\
            from [string map {\\ ""} [[$from getInst] getName]] to [string map {\\ ""} [[$to getInst] getName]]"
    }
    dict set touched [[$from getNet] getName] [$from getNet]
    dict set touched [$target getName] $target
}
if {[dict size $touched] == 0} {
    error "REVISION already reads minor release number $minor"
}

set rerouted [reroute_nets $touched]
if {[cell_snapshot $block] ne $before} {
    error "the change moved, added, removed or resized a cell"
}
puts $report "minor release number $minor, $rerouted nets routed again globally: [lsort [dict keys $touched]]"
close $report
write_db $build_dir/rewired.odb
