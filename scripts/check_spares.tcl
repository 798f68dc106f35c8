source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/spares.tcl
source $::env(FLOW_ROOT)/flow/spare_reach.tcl
source $::env(FLOW_ROOT)/flow/spare_use.tcl

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set failures 0

# a test case alters the database after loading
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    puts "case $::env(SPARE_CASE)"
    source $::env(SPARE_CASE)
}

proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

# the first ten findings, to follow a result's detail
proc findings {faults} {
    if {[llength $faults] == 0} {
        return ""
    }
    return ", [join [lrange $faults 0 9] {, }]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# spares by cluster
set tie_masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
set clusters [dict create]
set spares {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(.+)_([0-9]+)_tie_[0-9]+$} $name -> unit number]} {
        lappend ties $inst
    } elseif {[regexp {^spare_(.+)_([0-9]+)_[0-9]+$} $name -> unit number]} {
        lappend spares $inst
        dict lappend clusters $unit/$number [[$inst getMaster] getName]
    }
}

# content: every unit has its clusters, each with the cells of one cluster
set wanted [lsort [concat {*}[lmap {master count} $spare_cluster {lrepeat $count $master}]]]
set wrong {}
set cluster_count [dict create]
dict for {key masters} $clusters {
    dict incr cluster_count [lindex [split $key /] 0]
    if {[lsort $masters] ne $wanted} {
        lappend wrong "$key holds [llength $masters] cells"
    }
}
foreach {unit patterns} $spare_units {
    set least 1
    if {[dict exists $spare_min_clusters $unit]} {
        set least [dict get $spare_min_clusters $unit]
    }
    if {![dict exists $cluster_count $unit] || [dict get $cluster_count $unit] < $least} {
        lappend wrong "$unit has fewer than $least clusters"
    }
}
result "spare content" [expr {[llength $wrong] == 0}] \
    "[dict size $clusters] clusters of [llength $wanted] spares, [llength $ties] ties[findings $wrong]"

# A spare is free while its outputs drive nothing but a scan input or a chain's scan output multiplexer, through the
# buffers and hold delays of a scan link at most. Only free spares must keep their ties.
set stitched 0
foreach inst $spares {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        incr stitched
    }
}

# ties: reset high, every other input low, clock and scan pins on their nets, at most the fan-out a tie
set faults {}
set used 0
set flops {}
foreach inst $spares {
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
    }
    if {[spare_in_use $inst]} {
        incr used
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        set kind [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
        switch -exact -- $pin {
            CLK - SCE {
                if {$kind eq "none" || $kind in $tie_masters} {
                    lappend faults "[$inst getName]/$pin driven by $kind"
                }
            }
            SCD {
                if {$stitched > 0 && $net eq "NULL"} {
                    lappend faults "[$inst getName]/SCD open in a stitched database"
                }
            }
            default {
                set level [lindex [expr {$pin in $spare_high_pins ? $tie_high : $tie_low}] 0]
                if {$kind ne $level} {
                    lappend faults "[$inst getName]/$pin driven by $kind, not $level"
                }
            }
        }
    }
}
set tie_nets {}
foreach tie $ties {
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$tie getName] drives nothing"
                continue
            }
            lappend tie_nets $net
            if {[llength [loads_of $net]] > $spare_fanout} {
                lappend faults "[$net getName] has [llength [loads_of $net]] loads"
            }
        }
    }
}
result "spare ties" [expr {[llength $faults] == 0}] \
    "[expr {[llength $spares] - $used}] free spares on [llength $tie_nets] tie nets, $used in use[findings $faults]"

# dont_touch on free gates, ties and tie nets, never on a flop
set faults {}
foreach inst [concat $spares $ties] {
    set flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$flop && [$inst isDoNotTouch]} {
        lappend faults "flop [$inst getName] is dont_touch"
    } elseif {!$flop && ![$inst isDoNotTouch] && ![spare_in_use $inst]} {
        lappend faults "[$inst getName] is not dont_touch"
    }
}
foreach net $tie_nets {
    if {![$net isDoNotTouch]} {
        lappend faults "net [$net getName] is not dont_touch"
    }
}
result "spare dont_touch" [expr {[llength $faults] == 0}] \
    "gates, ties and tie nets held, [llength $flops] flops free[findings $faults]"

# the first clock gate above a net, through buffers and inverters
proc gate_above {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            return [string map {\\ ""} [$driver getName]]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# once the tree is built, every spare flop sits on a leaf, a net driven by a clock buffer or inverter, and no spare
# flop is behind a gate that opens only on its registers' load
set tree [expr {[$block findNet clk_tap_free] ne "NULL"}]
set drivers [dict create]
set faults {}
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    set kind [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
    dict incr drivers $kind
    if {$tree && ![string match sg13g2_buf_* $kind] && ![string match sg13g2_inv_* $kind]} {
        lappend faults "[$inst getName] clocked by $kind"
    }
    set gate [gate_above $net]
    foreach pattern $spare_load_gates {
        if {$gate ne "" && [string match $pattern $gate]} {
            lappend faults "[$inst getName] clocked behind $gate"
        }
    }
}
set by_driver [join [lmap {kind count} $drivers {string cat $kind " " $count}] {, }]
result "spare clocks" [expr {[llength $faults] == 0}] \
    "[expr {$tree ? "clock tree built" : "no clock tree yet"}], flops by clock driver: $by_driver[findings $faults]"

# reach of every kind from every unit's named cells
set kinds [lsort -unique [dict keys $spare_cluster]]
set rows [spare_reach_table $block $spare_units $kinds $spare_reach]
puts [format "%-8s %-18s %6s %6s %9s %7s" unit kind cells spares farthest within]
set short {}
set lowest 1.0
foreach row $rows {
    lassign $row unit kind cells count farthest share
    puts [format "%-8s %-18s %6d %6d %9.1f %6.1f%%" $unit $kind $cells $count $farthest [expr {100 * $share}]]
    set lowest [expr {min($lowest, $share)}]
    if {$share < $spare_coverage} {
        lappend short [format "%s %s at %.1f%%" $unit $kind [expr {100 * $share}]]
    }
}
puts [format "FIGURE spare_reach_lowest_share %.3f" $lowest]
result "spare reach" [expr {[llength $short] == 0}] \
    [format "lowest share of named cells within %.0f um of a spare of each kind %.1f%%, at least %.0f%% needed%s" \
        $spare_reach [expr {100 * $lowest}] [expr {100 * $spare_coverage}] \
        [findings $short]]

if {$failures > 0} {
    puts "FAIL spare-check: $failures spare checks failed"
    exit 1
}
puts "PASS spare-check: content, ties, dont_touch, clocks and reach"
