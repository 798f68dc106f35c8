# slow and fast views in one session: setup is repaired at the slow corner and hold at the fast one
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $liberty($corner) {
        read_liberty -corner $corner $lib
    }
}

# parasitics estimate from the platform's correlation, the same as the front half of the flow
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

# constraints, read again whenever ::clock_tree_built changes; an object that the design lacks stops the stage
proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        utl::teeStringBegin
        set failed [catch {read_sdc $::env(FLOW_ROOT)/$sdc} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            error "reading $sdc failed: $message"
        }
        set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $log]
        if {[llength $unmatched] > 0} {
            error "$sdc names objects that the design lacks:\n[join $unmatched \n]"
        }
    }
}
if {[llength $::env(FLOW_SDC)] == 0} {
    error "design.json names no flow SDC, so the design cannot be timed"
}
read_constraints
set_dont_use $dont_use_cells

# With both corners loaded, a forwarded clock's latency mixes them (slow data against a fast strobe),
# so the transmit data ports are left out of repair in such a session and judged with one corner loaded.
proc forwarded_ports_apart {} {
    if {[llength $::timing_corners] > 1 && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set_false_path -to [get_ports {tx*_data[*] tx*_fp}]
    }
}
forwarded_ports_apart

# worst and total slack of each clock, setup at the slow corner and hold at the fast one
proc slack_table {channel} {
    puts $channel [format "%-12s %10s %10s %10s %10s" clock "WNS (ns)" "TNS (ns)" "hold WNS" "hold TNS"]
    foreach clock [all_clocks] {
        set row [list [get_name $clock]]
        foreach {delay corner} {max slow min fast} {
            # Each path group (the clock's own, asynchronous, path delay) gives its worst path in a fixed order,
            # so the paths are sorted by slack before the first is taken.
            set path [lindex [find_timing_paths -path_delay $delay -to $clock -corner $corner -sort_by_slack] 0]
            set worst none
            if {$path ne ""} {
                set worst [format %.3f [get_property $path slack]]
            }
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -to $clock -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $path slack]}]
            }
            lappend row $worst [format %.3f $total]
        }
        puts $channel [format "%-12s %10s %10s %10s %10s" {*}$row]
    }
}

# Case analysis leaves the pins that it holds, and the logic behind them, without slews, so that
# repair_design would pass over their nets, which sign-off still judges. It is lifted for the repair.
proc repair_design_everywhere {args} {
    foreach port $::case_analysis_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    read_constraints
    forwarded_ports_apart
}
