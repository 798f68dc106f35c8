source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl

read_db $::env(CLOCK_DB)
set timing_corners [list $::env(CLOCK_CORNER)]
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl

# parasitics: extracted where given, else estimated from the routing or the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
    set missing [spef_missing_drivers]
    if {[llength $missing] > 0} {
        error "[llength $missing] cell outputs have no net in [file tail $::env(CLOCK_SPEF)], first [lindex $missing 0]"
    }
} elseif {[[ord::get_db_block] getNets] ne "" && [grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# a test case alters the database after loading
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "case $::env(CLOCK_CASE)"
    source $::env(FLOW_ROOT)/$::env(CLOCK_CASE)
}

# Sinks are the clock pins of registers and banks. Through an inverter the rise at a pin comes from
# the falling edge at the pad, half a period later, so the earlier of its rise and fall arrivals is
# the insertion delay, pad included.
proc clock_sinks {clock} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"] {
        set names [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
        if {[get_name $clock] in $names} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set failures 0
set report_dir [expr {[info exists ::env(CLOCK_OUT)] && $::env(CLOCK_OUT) ne "" ? $::env(CLOCK_OUT) : "$::env(FLOW_BUILD)/reports"}]
set report [open $report_dir/clock_$::env(CLOCK_CORNER).txt w]
set heading [format "%-10s %6s %8s %8s %8s %8s %10s" clock sinks "min" "mean" "max" skew "banks max"]
puts $heading
puts $report "insertion delay from the clock pad, $::env(CLOCK_CORNER) corner, late arrivals (ns)"
puts $report $heading
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    set name [get_name $clock]
    set sinks [clock_sinks $clock]
    set least ""
    set most ""
    set sum 0.0
    set bank_most ""
    set count 0
    foreach pin $sinks {
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "FAIL $name: no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
        if {$least eq "" || $arrival < $least} {
            set least $arrival
        }
        if {$most eq "" || $arrival > $most} {
            set most $arrival
            set latest_pin [get_full_name $pin]
        }
        if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set bank_most [expr {$bank_most eq "" ? $arrival : max($bank_most, $arrival)}]
        }
    }
    if {$count == 0} {
        puts "FAIL $name: no clock sinks"
        incr failures
        continue
    }
    set line [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %10s" $name $count $least [expr {$sum / $count}] \
        $most [expr {$most - $least}] [expr {$bank_most eq "" ? "-" : [format %.3f $bank_most]}]]
    puts $line
    puts $report $line

    # the specification's insertion limit binds the core clock
    if {$name eq "clk"} {
        if {$most > $insertion_limit} {
            puts "FAIL clk: insertion delay [format %.3f $most] ns at $latest_pin, limit $insertion_limit ns"
            incr failures
        } else {
            puts "PASS clk: insertion delay at most [format %.3f $most] ns, limit $insertion_limit ns"
        }
    }
}
close $report
if {$failures > 0} {
    error "$failures clock checks failed at the $::env(CLOCK_CORNER) corner"
}
