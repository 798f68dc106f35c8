source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/eco_netlist.tcl

# ECO_CHECK_DB names a finished ECO database to check against the patched synthesis in place of a patch
set checking [info exists ::env(ECO_CHECK_DB)]
read_db [expr {$checking ? $::env(ECO_CHECK_DB) : $eco_base_db}]
set db [ord::get_db]
set block [ord::get_db_block]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "netlist"}]

# netlist of the routed database for the patch script
set dump $build_dir/[expr {$checking ? "check_database" : "${output}_base"}].txt
set channel [open $dump w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $channel "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $channel "N [$net getName] CLOCK"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $channel "I [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
        [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $channel "P [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]"
        }
    }
}
close $channel

set liberty_files [lrange $liberty(slow) 0 end]
if {$checking} {
    exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/scripts/eco_netlist.py --old $eco_base_synth --new $build_dir/synth.v \
        --database $dump --check $build_dir/${output}_base.txt --liberty {*}$liberty_files \
        --report $build_dir/reports/check.txt --tree-buffers $eco_tree_buffers --delay-cells $eco_delay_cells \
        >@ stdout 2>@ stderr
    exit
}

# the patch, unless one is given
if {[info exists ::env(ECO_PATCH)]} {
    set patch $::env(ECO_PATCH)
} else {
    set patch $build_dir/$output.patch
    exec $::env(PYTHON_EXE) $::env(FLOW_ROOT)/scripts/eco_netlist.py --old $eco_base_synth --new $build_dir/synth.v \
        --database $dump --liberty {*}$liberty_files --patch $patch --report $build_dir/reports/${output}_patch.txt \
        --flop-map {*}$eco_flop_map --scan-enable-pin $eco_scan_enable_pin --prefix $eco_prefix \
        --tree-buffers $eco_tree_buffers --delay-cells $eco_delay_cells --spare-radius $eco_spare_radius --diode $eco_diode_master \
        --ties {*}$tie_low {*}$tie_high >@ stdout 2>@ stderr
}

# edits
set added [dict create]
set changed [dict create]
set touched [dict create]
set removed [dict create]

proc lookup {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        error "eco_netlist: the patch names a missing [string tolower $kind] $name"
    }
    return $object
}

proc remove_cell {inst} {
    global removed touched
    dict lappend removed [[$inst getMaster] getName] [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

set channel [open $patch]
set lines [split [string trim [read $channel]] \n]
close $channel
foreach line $lines {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_netlist: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "eco_netlist: cannot create $name, the name is taken"
            }
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            dict set added $name $master_name
        }
        net {
            set name [lindex $fields 1]
            if {[odb::dbNet_create $block $name] eq "NULL"} {
                error "eco_netlist: cannot create net $name, the name is taken"
            }
            dict set touched $name 1
        }
        connect {
            lassign $fields - inst_name pin net_name
            set inst [lookup Inst $inst_name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco_netlist: $inst_name has no pin $pin"
            }
            set net [lookup Net $net_name]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
            if {![dict exists $added $inst_name]} {
                dict lappend changed $inst_name $pin
            }
        }
        remove_register {
            # The scan chain is closed over the register: whatever its output fed on the chain, a scan data
            # pin or a hold buffer, moves to the net on its own scan data pin.
            set inst [lookup Inst [lindex $fields 1]]
            set chain [[$inst findITerm SCD] getNet]
            set out [[$inst findITerm Q] getNet]
            if {$chain ne "NULL" && $out ne "NULL"} {
                foreach iterm [$out getITerms] {
                    set load [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SCD"
                            || [regexp "^($eco_delay_cells|$eco_tree_buffers)\$" [[$load getMaster] getName]]} {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $chain
                        }
                    }
                }
            }
            remove_cell $inst
        }
        default {
            error "eco_netlist: cannot read patch line '$line'"
        }
    }
}

# supplies of the new cells
set power [$block findNet VDD]
set ground [$block findNet VSS]
dict for {name master_name} $added {
    foreach iterm [[$block findInst $name] getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect $power }
            GROUND { $iterm connect $ground }
        }
    }
}

# sweep of cells that drive nothing
# The revision ties stay even when the patch leaves them without a load, since a later metal-only release moves
# a bit's load from one tie of its pair to the other.
proc kept {inst} {
    global eco_keep_masters revision_tie_pattern
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]} {
        return 1
    }
    if {[string match $revision_tie_pattern [string map {\\ ""} [$inst getName]]]} {
        return 1
    }
    foreach pattern $eco_keep_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc live_loads {net} {
    global eco_diode_master
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $eco_diode_master} {
            return 1
        }
    }
    return 0
}

proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [live_loads $net]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set pending [dict keys $touched]
while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && ![kept $driver] && [dead $driver]} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                    lappend next [$input getName]
                }
            }
            remove_cell $driver
        }
    }
    set pending [lsort -unique $next]
}

# Nets left without a driver or a live load go. Their diodes stay where they are, unconnected: the antenna repair
# names a new diode by the count of diodes, so a removed one would make it take a name in use.
set destroyed 0
set unhooked 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [live_loads $net]} {
        continue
    }
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {$driven} {
        continue
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        incr unhooked
    }
    odb::dbNet_destroy $net
    incr destroyed
}

# list of the change
set list [open $build_dir/$output.txt w]
set by_master [dict create]
dict for {name master_name} $added {
    dict incr by_master $master_name
}
puts $list "cells added: [dict size $added]"
foreach master_name [lsort [dict keys $by_master]] {
    puts $list [format "  %-24s %6d" $master_name [dict get $by_master $master_name]]
}
set removed_count 0
dict for {master_name names} $removed {
    incr removed_count [llength $names]
}
puts $list "cells removed: $removed_count"
foreach master_name [lsort [dict keys $removed]] {
    puts $list [format "  %-24s %6d" $master_name [llength [dict get $removed $master_name]]]
}
set registers_added [lsort [dict keys [dict filter $added value [lindex $eco_flop_map 1]]]]
puts $list "registers added: [llength $registers_added]"
foreach name $registers_added {
    puts $list "  $name"
}
puts $list "cells with reconnected inputs: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
    puts $list "  $name [lsort -unique [dict get $changed $name]]"
}
puts $list "nets touched: [dict size $touched], of which $destroyed destroyed, $unhooked diodes left unconnected"
foreach name [lsort [dict keys $touched]] {
    puts $list "  $name"
}
puts $list "cells removed by name:"
foreach master_name [lsort [dict keys $removed]] {
    foreach name [lsort [dict get $removed $master_name]] {
        puts $list "  $master_name $name"
    }
}
close $list
puts [exec sed -n {/^registers added/q;p} $build_dir/$output.txt]

write_db $build_dir/$output.odb
