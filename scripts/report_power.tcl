source $::env(FLOW_ROOT)/flow/settings/common.tcl

set corner typ
set database $::env(REPORTS_DB)
set spef $::env(REPORTS_SPEF)
set activity $::env(REPORTS_ACTIVITY)
set out $::env(REPORTS_OUT)

proc fail {text} {
    puts "FAIL power_$::corner: $text"
    exit 1
}

foreach file [list $database $spef $activity/load.vcd $activity/idle.vcd] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# functional constraints with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_db $database
set timing_corners [list $corner]
source $::env(FLOW_ROOT)/flow/corners.tcl

# parasitics
source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
set problem [read_spef_checked $spef]
if {$problem ne ""} {
    fail $problem
}

# units by instance prefix
# the pads count apart, and each pad names the unit whose logic drives it
set units {
    "receive east" {u_core/u_rx_east/ u_core/u_cg_rx_east/ u_core/g_port_reset[0].u_rst_rx_}
    "receive west" {u_core/u_rx_west/ u_core/u_cg_rx_west/ u_core/g_port_reset[1].u_rst_rx_}
    "receive add" {u_core/u_rx_add/ u_core/u_cg_rx_add/ u_core/g_port_reset[2].u_rst_rx_}
    "transmit east" {u_core/u_tx_east/ u_core/u_cg_tx_east/ u_core/g_port_reset[0].u_rst_tx_}
    "transmit west" {u_core/u_tx_west/ u_core/u_cg_tx_west/ u_core/g_port_reset[1].u_rst_tx_}
    "transmit drop" {u_core/u_tx_drop/ u_core/u_cg_tx_drop/ u_core/g_port_reset[2].u_rst_tx_}
    "read and crossbar" {u_core/u_read/ u_core/u_cg_read/}
    "aps" {u_core/u_aps/}
    "registers and spi" {u_core/u_regs/ u_core/u_spi/ u_core/u_cg_regs/ u_core/u_rst_spi/}
    "banks" {u_core/u_bank_}
    "frame and core resets" {u_core/u_frame/ u_core/u_rst_core/ u_core/u_rst_ref/}
}
set pad_units {
    "receive east" {u_pad_rxe_ g_pad_rxe_} "receive west" {u_pad_rxw_ g_pad_rxw_} "receive add" {u_pad_rxa_ g_pad_rxa_}
    "transmit east" {u_pad_txe_ g_pad_txe_} "transmit west" {u_pad_txw_ g_pad_txw_} "transmit drop" {u_pad_txd_ g_pad_txd_}
    "registers and spi" {u_pad_spi_ u_pad_irq_n}
}

proc prefix_unit {name table} {
    foreach {unit prefixes} $table {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                return $unit
            }
        }
    }
    return ""
}

# owner of each instance
# a name in the hierarchy that no unit claims stops the report, so that a renamed unit is not lost
set owner [dict create]
set pad_unit [dict create]
set flat {}
set unit_cells [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$instance getName]]
    set master [$instance getMaster]
    if {[$master isPad]} {
        dict set owner $name "pads"
        dict set pad_unit $name [prefix_unit $name $pad_units]
    } elseif {[string first / $name] >= 0} {
        set unit [prefix_unit $name $units]
        if {$unit eq ""} {
            fail "no unit claims $name"
        }
        dict set owner $name $unit
        dict incr unit_cells $unit
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        lappend flat $instance
    }
}
foreach {unit prefixes} $units {
    if {![dict exists $unit_cells $unit]} {
        fail "no instance has the prefix of $unit ([join $prefixes {, }])"
    }
}

# shares of the flattened logic, buffers and clock tree
# a cell outside the hierarchy is shared evenly among the units whose registers, banks or pads its fan-out
# reaches through other such cells, or, if it reaches none (an antenna diode), among those of its driver
interp recursionlimit {} 20000
set reach [dict create]
proc load_units {instance} {
    set name [string map {\\ ""} [$instance getName]]
    if {[dict exists $::reach $name]} {
        return [dict get $::reach $name]
    }
    dict set ::reach $name {}
    set found {}
    foreach terminal [$instance getITerms] {
        if {![$terminal isOutputSignal] || [set net [$terminal getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            set other_name [string map {\\ ""} [$other getName]]
            if {[dict exists $::pad_unit $other_name]} {
                lappend found {*}[dict get $::pad_unit $other_name]
            } elseif {[dict exists $::owner $other_name]} {
                lappend found [dict get $::owner $other_name]
            } else {
                lappend found {*}[load_units $other]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::reach $name $found
    return $found
}

proc driver_units {instance} {
    set found {}
    foreach terminal [$instance getITerms] {
        if {![$terminal isInputSignal] || [set net [$terminal getNet]] eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set driver_name [string map {\\ ""} [[$driver getInst] getName]]
            if {[dict exists $::pad_unit $driver_name]} {
                lappend found {*}[dict get $::pad_unit $driver_name]
            } elseif {[dict exists $::owner $driver_name]} {
                lappend found [dict get $::owner $driver_name]
            } else {
                lappend found {*}[load_units [$driver getInst]]
            }
        }
    }
    return [lsort -unique $found]
}

set shares [dict create]
set unreached {}
foreach instance $flat {
    set name [string map {\\ ""} [$instance getName]]
    set found [load_units $instance]
    if {[llength $found] == 0} {
        set found [driver_units $instance]
    }
    if {[llength $found] == 0} {
        set found [list "(reaches no unit)"]
        lappend unreached $name
    }
    dict set shares $name $found
}

# report header
set header [list \
    "database   [file normalize $database]" \
    "parasitics [file normalize $spef]" \
    "corner     $corner ([join [lmap lib $liberty($corner) {file tail $lib}] {, }])" \
    "mode       func (SIGNOFF_MODE=func, $::env(FLOW_SDC)), clocks propagated" \
    "activity   [file normalize $activity]/{load,idle}.vcd" \
    "           gate-level simulation of tests/idle_power_tb.sv by scripts/idle_power.sh"]
set verdict "no verdict"
if {[file exists $activity/power.log]} {
    set channel [open $activity/power.log]
    set check_log [read $channel]
    close $channel
    regexp -line {^(PASS|FAIL) idle-power.*$} $check_log verdict
    if {[regexp -line {^FIGURE idle_power_pct (\S+)} $check_log -> figure]} {
        append verdict ", idle standard cells $figure% of full load"
    }
}
lappend header "check      idle-power on the same activity: $verdict"
set report [open $out/power_$corner.txt w]
set summary [open $out/power_$corner.summary w]
puts $report [join $header \n]
puts $report ""
puts $summary "power, $corner corner, func, workload (load) and standby (idle) activity"
puts $summary "idle-power check on the same activity: $verdict"

proc add_power {sums_name unit value} {
    upvar $sums_name sums
    dict set sums $unit [expr {([dict exists $sums $unit] ? [dict get $sums $unit] : 0.0) + $value}]
}

set group_names {total sequential combinational clock macro pad}
set group_power [dict create]
set unit_power [dict create]

# each state's activity
foreach state {load idle} {
    read_vcd -scope idle_power_tb/dut $activity/$state.vcd
    utl::redirectStringBegin
    report_activity_annotation
    set text [utl::redirectStringEnd]
    if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
        fail "no activity annotation summary for $state"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$coverage < 99.0} {
        fail [format "%s: only %.2f%% of the pins have activity from the simulation" $state $coverage]
    }

    puts $report "== $state: [format %.2f $coverage]% of the pins annotated from $state.vcd"
    utl::redirectStringBegin
    report_power -digits 4
    puts $report [string trim [utl::redirectStringEnd]]
    puts $report ""

    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24} {
        fail "design power of $state has [llength $power] fields"
    }
    foreach group $group_names index {0 1 2 3 4 5} {
        dict set group_power $state $group [lmap value [lrange $power [expr {4 * $index}] [expr {4 * $index + 3}]] {
            expr {1000.0 * $value}
        }]
    }

    # by unit
    set sums [dict create]
    set drawing {}
    foreach cell [get_cells *] {
        set value [expr {1000.0 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        if {$value > 0.0} {
            lappend drawing [list $value $cell]
        }
        set name [get_full_name $cell]
        if {[dict exists $owner $name]} {
            add_power sums [dict get $owner $name] $value
        } elseif {[dict exists $shares $name]} {
            set sharing [dict get $shares $name]
            foreach unit $sharing {
                add_power sums $unit [expr {$value / [llength $sharing]}]
            }
        } elseif {$value != 0.0} {
            fail "$name draws [format %.6f $value] mW and belongs to no unit"
        }
    }
    set total [lindex [dict get $group_power $state total] 3]
    set unit_total [tcl::mathop::+ {*}[dict values $sums]]
    if {abs($unit_total - $total) > 0.001 * $total} {
        fail [format "%s: the units add up to %.3f mW, the design to %.3f mW" $state $unit_total $total]
    }
    dict set unit_power $state $sums

    set highest [lmap entry [lrange [lsort -real -decreasing -index 0 $drawing] 0 19] {lindex $entry 1}]
    utl::redirectStringBegin
    report_power -instances $highest -digits 4
    puts $report "== $state: highest 20 instances\n[string trim [utl::redirectStringEnd]]"
    puts $report ""
}

proc row {channel label load idle} {
    set ratio "-"
    if {$load > 0.0} {
        set ratio [format %.2f [expr {100.0 * $idle / $load}]]
    }
    puts $channel [format "  %-24s %10.3f %10.3f %8s" $label $load $idle $ratio]
}

# the two splits
foreach channel [list $report $summary] {
    puts $channel "by group (mW)                  load       idle  idle %"
    foreach group $group_names {
        row $channel $group [lindex [dict get $group_power load $group] 3] [lindex [dict get $group_power idle $group] 3]
    }
    set cells_load [expr {[lindex [dict get $group_power load total] 3] - [lindex [dict get $group_power load macro] 3] \
        - [lindex [dict get $group_power load pad] 3]}]
    set cells_idle [expr {[lindex [dict get $group_power idle total] 3] - [lindex [dict get $group_power idle macro] 3] \
        - [lindex [dict get $group_power idle pad] 3]}]
    row $channel "standard cells" $cells_load $cells_idle
    puts $channel ""
    puts $channel "by unit (mW)                   load       idle  idle %"
    foreach unit [list {*}[dict keys $units] pads "(reaches no unit)"] {
        set load [dict get [dict merge [dict create $unit 0.0] [dict get $unit_power load]] $unit]
        set idle [dict get [dict merge [dict create $unit 0.0] [dict get $unit_power idle]] $unit]
        if {$unit eq "(reaches no unit)" && $load == 0.0 && $idle == 0.0} {
            continue
        }
        row $channel $unit $load $idle
    }
    row $channel total [tcl::mathop::+ {*}[dict values [dict get $unit_power load]]] \
        [tcl::mathop::+ {*}[dict values [dict get $unit_power idle]]]
    puts $channel ""
}
puts $report "Cells outside the hierarchy ([llength $flat]: flattened logic, buffers, clock tree, scan multiplexers)\
are shared evenly among the units that their fan-out reaches. Banks hold the SRAM macros."
if {[llength $unreached] > 0} {
    puts $report "[llength $unreached] cells reach no unit: [join [lrange $unreached 0 9] {, }]"
}
puts $report "by group, internal, switching and leakage (mW)"
foreach state {load idle} {
    foreach group $group_names {
        puts $report [format "  %-5s %-14s %10.4f %10.4f %10.4f" $state $group {*}[lrange [dict get $group_power $state $group] 0 2]]
    }
}
close $report
close $summary
puts "power_$corner: [file normalize $out/power_$corner.txt]"
