source $::env(FLOW_ROOT)/flow/settings/common.tcl

set limit_pct 15.0
set out $::env(POWER_OUT)

proc fail {text} {
    puts "FAIL idle-power: $text"
    exit 1
}

read_db $::env(POWER_DB)
set timing_corner typ
source $::env(FLOW_ROOT)/flow/timing.tcl

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file exists $::env(POWER_SPEF)]} {
        fail "$::env(POWER_SPEF) does not exist"
    }
    read_spef $::env(POWER_SPEF)
    source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
    set missing [spef_missing_drivers]
    if {[llength $missing] > 0} {
        fail "[llength $missing] cell outputs have no net in [file tail $::env(POWER_SPEF)], first [lindex $missing 0]"
    }
    set estimate 0
} else {
    estimate_parasitics -placement
    set estimate 1
}

# standard cells are the total less the macro and pad groups
proc standard_cell_power {state} {
    set vcd $::out/$state.vcd
    if {![file exists $vcd]} {
        fail "$vcd does not exist"
    }
    read_vcd -scope idle_power_tb/dut $vcd
    report_activity_annotation > $::out/${state}_annotation.txt
    set channel [open $::out/${state}_annotation.txt]
    set text [read $channel]
    close $channel
    if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
        fail "no activity annotation summary for $state"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]
    if {$coverage < 99.0} {
        fail [format "%s: only %.2f%% of the pins have activity from the simulation" $state $coverage]
    }

    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] != 24} {
        fail "design power of $state has [llength $power] fields"
    }
    lassign [lmap index {3 7 11 15 19 23} {expr {1000.0 * [lindex $power $index]}}] \
        total sequential combinational clock macro pad
    set cells [expr {$total - $macro - $pad}]
    puts [format "%-4s standard cells %8.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW,\
pads %.3f mW, %.2f%% of pins annotated" $state $cells $sequential $combinational $clock $macro $pad $coverage]
    return $cells
}

set load [standard_cell_power load]
set idle [standard_cell_power idle]
if {$load <= 0.0} {
    fail "full-load standard-cell power is $load mW"
}
set ratio [expr {100.0 * $idle / $load}]

# idle power by instance and by unit, with the idle activity still loaded
set rows {}
set units [dict create]
set clocked [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13_* $master]} {
        continue
    }
    set name [get_full_name $cell]
    set power [expr {1000.0 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    lappend rows [list $power $name $master]
    set path [split $name /]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $path] == 1 && [llength $output] == 1 && [llength [get_property $output clocks]] > 0} {
        set unit "(clock tree of [join [lsort [lmap clock [get_property $output clocks] {get_name $clock}]] {, }])"
    } elseif {[llength $path] == 1} {
        set unit "(flattened logic)"
    } elseif {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
        set unit u_core/[lindex $path 1]
    } else {
        set unit [lindex $path 0]
    }
    dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $power : $power}]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 1 && [lindex [get_property $clock_pin activity] 0] > 0.0} {
        dict incr clocked $unit
    }
}
set channel [open $out/idle_instances.txt w]
puts $channel "idle power by unit (mW), with the cells whose clock pin toggles"
foreach {unit power} [lsort -real -decreasing -stride 2 -index 1 $units] {
    set count [expr {[dict exists $clocked $unit] ? [dict get $clocked $unit] : 0}]
    puts $channel [format "  %9.4f  %5d  %s" $power $count $unit]
}
puts $channel "highest idle power, 20 instances (mW)"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
    puts $channel [format "  %9.4f  %-24s %s" {*}$row]
}
close $channel

# before clock tree synthesis the whole core clock hangs on the pad's net, and the tree's own power is missing
set clock_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins u_pad_clk/p2c]] \
    -filter "direction == input"]]
set tree [expr {$clock_loads > 50 ? "no clock tree" : "clock tree built"}]
if {$estimate} {
    puts "estimate: placement parasitics on [file tail $::env(POWER_DB)], typical corner, $tree"
} else {
    puts "extracted parasitics [file tail $::env(POWER_SPEF)] on [file tail $::env(POWER_DB)], typical corner, $tree"
}
puts [format "core clock %s ns: idle %.3f mW over full load %.3f mW, limit %.0f%%" $::env(CORE_PERIOD) $idle $load $limit_pct]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $limit_pct} {
    set channel [open $out/idle_instances.txt]
    puts [string trimright [read $channel]]
    close $channel
    puts [format "FAIL idle-power: idle standard-cell power is %.2f%% of full load, limit %.0f%%" $ratio $limit_pct]
    exit 1
}
puts "PASS idle-power"
