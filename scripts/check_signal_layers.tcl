# Signal and clock nets are routed on Metal1 to Metal5 only, because TopMetal1 and TopMetal2 carry the supply grid.
# The ports are pins on TopMetal2 over the bond pads, not routing, so they are reported and not counted.
set allowed_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set listed_limit 20

proc fail {text} {
    puts "FAIL signal-layers: $text"
    exit 1
}

if {![info exists ::env(LAYERS_DB)] || $::env(LAYERS_DB) eq ""} {
    fail "LAYERS_DB is not set"
}
if {![file exists $::env(LAYERS_DB)]} {
    fail "$::env(LAYERS_DB) does not exist"
}
if {[catch {read_db $::env(LAYERS_DB)} message]} {
    fail "$::env(LAYERS_DB) cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(LAYERS_DB) has no block"
}
set units [$block getDbUnitsPerMicron]

# a test case alters the database after loading
if {[info exists ::env(LAYERS_CASE)] && $::env(LAYERS_CASE) ne ""} {
    puts "case $::env(LAYERS_CASE)"
    source $::env(LAYERS_CASE)
}

proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc via_layers {via} {
    set cuts {}
    set metals {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] in [concat $cuts $metals]} {
            continue
        }
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName]
        } else {
            lappend metals [$layer getName]
        }
    }
    return [concat $cuts $metals]
}

proc count_shape {net kind layers where} {
    dict incr ::shape_counts $kind
    dict incr ::layer_counts [lindex $layers 0]
    set outside_layers {}
    foreach layer $layers {
        if {$layer ni $::allowed_layers} {
            lappend outside_layers $layer
        }
    }
    if {[llength $outside_layers] > 0} {
        incr ::outside
        if {[llength $::outside_list] < $::listed_limit} {
            lappend ::outside_list "[$net getName] [join $outside_layers /] $kind $where"
        }
    }
}

set shape_counts [dict create segment 0 via 0 patch 0 special 0]
set layer_counts [dict create]
set outside 0
set outside_list {}
set signal_nets 0
set routed_nets 0
set via_cache [dict create]

# routing of every net that is not a supply
set decoder [odb::dbWireDecoder]
set end_code $odb::dbWireDecoder_END_DECODE
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    set wire [$net getWire]
    set swires [$net getSWires]
    if {$wire ne "NULL" || [llength $swires] > 0} {
        incr routed_nets
    }

    if {$wire ne "NULL"} {
        $decoder begin $wire
        set has_point 0
        set previous {0 0}
        while {[set opcode [$decoder next]] != $end_code} {
            if {$opcode in $path_codes} {
                set has_point 0
            } elseif {$opcode in $point_codes} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$has_point} {
                    count_shape $net segment [[$decoder getLayer] getName] [format "at (%s, %s)-(%s, %s)" \
                        [microns [lindex $previous 0]] [microns [lindex $previous 1]] \
                        [microns [lindex $point 0]] [microns [lindex $point 1]]]
                }
                set previous $point
                set has_point 1
            } elseif {$opcode in $via_codes} {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                if {![dict exists $via_cache $via]} {
                    dict set via_cache $via [via_layers $via]
                }
                count_shape $net via [dict get $via_cache $via] \
                    "at ([microns [lindex $previous 0]], [microns [lindex $previous 1]])"
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                count_shape $net patch [[$decoder getLayer] getName] \
                    "at ([microns [lindex $previous 0]], [microns [lindex $previous 1]])"
            }
        }
    }

    foreach swire $swires {
        foreach box [$swire getWires] {
            set where "at ([microns [$box xMin]], [microns [$box yMin]])-([microns [$box xMax]], [microns [$box yMax]])"
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                count_shape $net special [via_layers $via] $where
            } else {
                count_shape $net special [[$box getTechLayer] getName] $where
            }
        }
    }
}

# ports and bond pad nets, for information
set ports 0
set signal_ports 0
set top_ports 0
foreach bterm [$block getBTerms] {
    incr ports
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
    set on_top 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                set on_top 1
            }
        }
    }
    incr top_ports $on_top
}
set bond_pads 0
set bond_pad_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "adm_bondpad"} {
        continue
    }
    incr bond_pads
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ni $bond_pad_nets} {
            lappend bond_pad_nets $net
        }
    }
}
set bond_pad_signal_nets 0
foreach net $bond_pad_nets {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr bond_pad_signal_nets
    }
}

# summary
set shapes [tcl::mathop::+ {*}[dict values $shape_counts]]
puts [format "signal and clock nets %d, routed %d: %d segments, %d vias, %d patches, %d special shapes" \
    $signal_nets $routed_nets [dict get $shape_counts segment] [dict get $shape_counts via] \
    [dict get $shape_counts patch] [dict get $shape_counts special]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $layer_counts [$layer getName]]} {
        puts [format "  %-10s %8d" [$layer getName] [dict get $layer_counts [$layer getName]]]
    }
}
puts "ports $ports ($signal_ports signal and clock), $top_ports on TopMetal2"
puts "bond pads $bond_pads on [llength $bond_pad_nets] nets ($bond_pad_signal_nets signal and clock)"
puts "FIGURE signal_layers_outside_shapes $outside"
foreach line $outside_list {
    puts "outside Metal1-Metal5: $line"
}
if {$outside > $listed_limit} {
    puts "first $listed_limit of $outside listed"
}

if {$shapes == 0} {
    fail "no routed signal wire in $::env(LAYERS_DB)"
}
if {$outside > 0} {
    fail "$outside signal shapes outside Metal1-Metal5"
}
puts "PASS signal-layers"
