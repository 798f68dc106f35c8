source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl

read_db $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl

# Parasitics are extracted where given, else estimated from the routing or the placement. A % in
# CLOCK_SPEF stands for the corner, so that each session reads its own corner's extraction.
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [string map [list % $corner] $::env(CLOCK_SPEF)]
    read_spef $spef
    source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
    set missing [spef_missing_drivers]
    if {[llength $missing] > 0} {
        error "[llength $missing] cell outputs have no net in [file tail $spef], first [lindex $missing 0]"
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

proc sink_arrival {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set failures 0
set report_dir [expr {[info exists ::env(CLOCK_OUT)] && $::env(CLOCK_OUT) ne "" ? $::env(CLOCK_OUT) : "$::env(FLOW_BUILD)/reports"}]
set source_line "[file tail $::env(CLOCK_DB)][expr {$spef eq "" ? "" : " with [file tail $spef]"}]"
set report [open $report_dir/clock_$corner.txt w]
set heading [format "%-10s %6s %8s %8s %8s %8s %10s" clock sinks "min" "mean" "max" skew "banks max"]
puts $heading
puts $report "insertion delay from the clock pad, $corner corner, late arrivals (ns)"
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
        set arrival [sink_arrival $pin]
        if {![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6} {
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
        $most [expr {$most - $least}] [if {$bank_most eq ""} {string cat -} {format %.3f $bank_most}]]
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

# branches of the core clock

# sinks reached from a pin through the tree's buffers, inverters and clock gates
proc tree_sinks {pin_name sinks registers} {
    set found {}
    set visited [dict create]
    set nets [list [get_nets -of_objects [get_pins $pin_name]]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name]} {
                lappend found $name
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $visited $cell] || [dict exists $registers $cell]} {
                continue
            }
            dict set visited $cell 1
            foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

proc statistics {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    return [list [llength $values] $least [expr {$sum / [llength $values]}] $most [expr {$most - $least}]]
}

proc figure {name value} {
    puts [format "FIGURE %s %.3f" $name $value]
}

set clock [get_clocks clk]
set arrival [dict create]
set cell_sinks [dict create]
foreach pin [clock_sinks $clock] {
    set name [get_full_name $pin]
    set value [sink_arrival $pin]
    if {$value > 0 && $value < 1e6} {
        dict set arrival $name $value
        dict lappend cell_sinks [get_full_name [get_cells -of_objects $pin]] $name
    }
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set bank_pins {}
foreach bank [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" -hierarchical *] {get_full_name $cell}]] {
    foreach port {A B} {
        if {[dict exists $arrival $bank/${port}_CLK]} {
            lappend bank_pins $bank/${port}_CLK
        } else {
            puts "FAIL clk: bank clock pin $bank/${port}_CLK is not clocked by clk"
            incr failures
        }
    }
}

# sinks by branch, the gated ones by their root gate and the rest on the free-running branch
set root_gates [lsort [lmap cell [get_cells -filter "ref_name == sg13g2_slgcp_1" $root_gate_pattern] {get_full_name $cell}]]
if {[llength $root_gates] != 8} {
    puts "FAIL clk: [llength $root_gates] root clock gates match $root_gate_pattern, the plan has 8"
    incr failures
}
set branch [dict create]
set gate_of [dict create]
foreach gate $root_gates {
    regexp {u_cg_([a-z_]+)/} $gate -> name
    dict set gate_of $name $gate
    foreach sink [tree_sinks $gate/GCLK $arrival $registers] {
        dict set branch $sink $name
    }
}
dict set gate_of free -
foreach sink [dict keys $arrival] {
    if {![dict exists $branch $sink]} {
        dict set branch $sink free
    }
}
set branch_registers [dict create]
set branch_units [dict create]
dict for {sink name} $branch {
    if {[lsearch -exact $bank_pins $sink] >= 0} {
        continue
    }
    dict lappend branch_registers $name [dict get $arrival $sink]
    set unit [regsub {^u_bank_[a-z][0-9]$} [regsub -all {\[[0-9]+\]} [lindex [split $sink /] 1] {[*]}] {u_bank_*}]
    dict incr branch_units "$name $unit"
}

# insertion by branch, registers only
set table [open $report_dir/clock_branches_$corner.txt w]
puts $table "insertion delay of the branches of clk from the clock pad, $corner corner, late arrivals (ns)"
puts $table "$source_line, [file tail [info script]]"
puts $table ""
puts $table [format "%-8s %-26s %9s %8s %8s %8s %8s" branch gate registers min mean max skew]
set branch_mean [dict create]
set register_arrivals {}
dict for {name gate} $gate_of {
    if {![dict exists $branch_registers $name]} {
        puts "FAIL clk: the branch of $gate reaches no register"
        incr failures
        continue
    }
    set values [dict get $branch_registers $name]
    lassign [statistics $values] count least mean most skew
    lappend register_arrivals {*}$values
    dict set branch_mean $name $mean
    puts $table [format "%-8s %-26s %9d %8.3f %8.3f %8.3f %8.3f" $name $gate $count $least $mean $most $skew]
    figure clk_${corner}_${name}_insertion_min_ns $least
    figure clk_${corner}_${name}_insertion_max_ns $most
    figure clk_${corner}_${name}_skew_ns $skew
}
lassign [statistics $register_arrivals] count least mean most skew
puts $table [format "%-8s %-26s %9d %8.3f %8.3f %8.3f %8.3f" all - $count $least $mean $most $skew]
figure clk_${corner}_registers_skew_ns $skew
if {[llength $bank_pins] > 0} {
    lassign [statistics [lmap pin $bank_pins {dict get $arrival $pin}]] count least mean most skew
    puts $table [format "%-8s %-26s %9s %8.3f %8.3f %8.3f %8.3f" banks - "$count pins" $least $mean $most $skew]
}
lassign [statistics [dict values $arrival]] count least mean most skew
puts $table [format "%-8s %-26s %9d %8.3f %8.3f %8.3f %8.3f" sinks - $count $least $mean $most $skew]
figure clk_${corner}_skew_ns $skew

# The banks' lead (how early a bank pin is against the mean of its branch's registers) is held by the tree stage
# within a window for each corner (flow/settings/cts.tcl), which the read path's setup relies on. Port B has ends of
# its own for each grade, found by the core clock's period.
lassign $bank_lead_window($corner) lead_low lead_high
set period [format %.3f [get_property [get_clocks clk] period]]
if {[info exists bank_lead_window_port_b($period,$corner)]} {
    lassign $bank_lead_window_port_b($period,$corner) port_b_low port_b_high
} else {
    puts "FAIL clk: no port B lead window for a period of $period ns at the $corner corner"
    incr failures
    lassign $bank_lead_window($corner) port_b_low port_b_high
}
set port_a_high $lead_high
if {[info exists bank_lead_high_port_a($corner)]} {
    set port_a_high $bank_lead_high_port_a($corner)
}
puts $table ""
puts $table "bank clock pins against the mean of the registers of their branch, lead window $lead_low to $lead_high ns,\
    port A to $port_a_high ns, port B $port_b_low to $port_b_high ns at $period ns (ns)"
puts $table [format "%-30s %-8s %8s %9s %8s" pin branch arrival registers early]
set lead_outside {}
set leads {}
foreach pin $bank_pins {
    set name [dict get $branch $pin]
    set early [expr {[dict get $branch_mean $name] - [dict get $arrival $pin]}]
    puts $table [format "%-30s %-8s %8.3f %9.3f %8.3f" $pin $name [dict get $arrival $pin] [dict get $branch_mean $name] $early]
    regexp {u_bank_([a-z0-9]+)/u_sram/([AB])_CLK} $pin -> bank port
    figure clk_${corner}_bank_${bank}_port_[string tolower $port]_insertion_ns [dict get $arrival $pin]
    lappend leads $early
    if {$port eq "A"} {
        set low $lead_low
        set high $port_a_high
    } else {
        set low $port_b_low
        set high $port_b_high
    }
    if {$early < $low || $early > $high} {
        lappend lead_outside [list $pin $early $low $high]
    }
}
if {[llength $leads] > 0} {
    figure clk_${corner}_bank_lead_min_ns [tcl::mathfunc::min {*}$leads]
    figure clk_${corner}_bank_lead_max_ns [tcl::mathfunc::max {*}$leads]
    foreach item $lead_outside {
        lassign $item pin early low high
        puts "FAIL clk: bank lead [format %.3f $early] ns at $pin, window $low to $high ns at the $corner corner and $period ns"
        incr failures
    }
    if {[llength $lead_outside] == 0} {
        puts "PASS clk: bank lead [format %.3f [tcl::mathfunc::min {*}$leads]] to [format %.3f [tcl::mathfunc::max {*}$leads]] ns,\
            window $lead_low to $lead_high ns, port A to $port_a_high, port B $port_b_low to $port_b_high at the $corner corner and $period ns"
    }
}

puts $table ""
puts $table "registers of each branch by unit"
puts $table [format "%-8s %-34s %9s" branch unit registers]
foreach {key count} [lsort -stride 2 -index 0 $branch_units] {
    puts $table [format "%-8s %-34s %9d" {*}$key $count]
}
close $table

# Paths between branches: setup at the slow corner, hold at the fast one. The root gates' enables are
# captured at the gates, above every branch, so they count as a branch of their own, named gates.
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

# the clock pin behind a path's start or end pin, and its branch
proc clock_pin {pin} {
    global cell_sinks gate_of
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact [dict values $gate_of] $cell] >= 0} {
        return $cell/CLK
    }
    if {![dict exists $cell_sinks $cell]} {
        return ""
    }
    set sinks [dict get $cell_sinks $cell]
    if {[llength $sinks] > 1} {
        set sinks [lsearch -all -inline -glob $sinks */[string index [get_property $pin lib_pin_name] 0]_CLK]
    }
    return [lindex $sinks 0]
}

proc pin_branch {pin_name} {
    global branch
    return [expr {[dict exists $branch $pin_name] ? [dict get $branch $pin_name] : "gates"}]
}

proc path_pins {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list $start $end]
}

# The timer frees the paths of one search at the next search or arrival query, so each is read at once.
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack {*}[path_pins $path]]
        }
    }
    return $worst
}

set members [dict create]
dict for {sink name} $branch {
    dict lappend members $name $sink
}
set pair_count [dict create]
set pair_worst [dict create]
foreach launch [dict keys $gate_of] {
    set paths [find_timing_paths -from [get_pins [dict get $members $launch]] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set end_clock [get_property $path endpoint_clock]
        set endpoint [get_property $path endpoint]
        if {$end_clock eq "NULL" || [get_name $end_clock] ne "clk" || [sta::object_type $endpoint] ne "Pin"} {
            continue
        }
        set capture_pin [clock_pin $endpoint]
        if {$capture_pin eq "" || [pin_branch $capture_pin] eq $launch} {
            continue
        }
        set key "$launch [pin_branch $capture_pin]"
        dict incr pair_count $key
        set slack [get_property $path slack]
        if {![dict exists $pair_worst $key] || $slack < [lindex [dict get $pair_worst $key] 0]} {
            dict set pair_worst $key [list $slack {*}[path_pins $path] [clock_pin [get_property $path startpoint]] $capture_pin]
        }
    }
}

set table [open $report_dir/clock_branch_paths_$corner.txt w]
puts $table "worst $check path of clk between branches and its late clock arrivals at start and end, $corner corner (ns)"
puts $table "$source_line, [file tail [info script]]"
puts $table ""
puts $table [format "%-8s %-8s %9s %8s %8s %8s  %s" launch capture endpoints slack start end "startpoint, endpoint"]
set overall ""
foreach key [lsort [dict keys $pair_worst]] {
    lassign [dict get $pair_worst $key] slack start end launch_pin capture_pin
    lassign $key launch capture
    puts $table [format "%-8s %-8s %9d %8.3f %8.3f %8.3f  %s, %s" $launch $capture [dict get $pair_count $key] $slack \
        [sink_arrival [get_pins $launch_pin]] [sink_arrival [get_pins $capture_pin]] $start $end]
    figure clk_${corner}_${check}_${launch}_to_${capture}_ns $slack
    if {$overall eq "" || $slack < [lindex $overall 0]} {
        set overall [list $slack $launch $capture $start $end]
    }
}

# Bank paths at each port: out of the bank (DOUT) and into it (address, data, enables). A bank pin that
# came on time with its branch's registers would move each slack by how early it is, in opposite senses.
puts $table ""
puts $table "worst $check path of each bank clock pin, as placed and with the pin at its branch's register mean (ns)"
puts $table [format "%-30s %8s %8s %8s %8s %8s" pin early out "on time" in "on time"]
set sign [expr {$check eq "setup" ? -1 : 1}]
foreach pin $bank_pins {
    set early [expr {[dict get $branch_mean [dict get $branch $pin]] - [dict get $arrival $pin]}]
    regexp {^(.*)/([AB])_CLK$} $pin -> bank port
    set inputs {}
    foreach input [get_pins -of_objects [get_cells $bank] -filter "direction == input"] {
        set name [get_property $input lib_pin_name]
        if {[string match ${port}_* $name] && $name ne "${port}_CLK"} {
            lappend inputs $input
        }
    }
    set out [worst_path [find_timing_paths -from [get_pins $pin] -path_delay $delay]]
    set in [worst_path [find_timing_paths -to $inputs -path_delay $delay]]
    set row [list $pin [format %.3f $early]]
    foreach worst [list $out $in] shift [list [expr {$sign * $early}] [expr {-$sign * $early}]] {
        if {$worst eq ""} {
            lappend row - -
        } else {
            lappend row [format %.3f [lindex $worst 0]] [format %.3f [expr {[lindex $worst 0] + $shift}]]
        }
    }
    puts $table [format "%-30s %8s %8s %8s %8s %8s" {*}$row]
}
close $table

if {$overall eq ""} {
    puts "FAIL clk: no $check paths between branches at the $corner corner"
    incr failures
} else {
    lassign $overall slack launch capture start end
    figure clk_${corner}_${check}_between_branches_ns $slack
    if {$slack < 0} {
        puts "FAIL clk: $check slack [format %.3f $slack] ns from the $launch branch to the $capture branch, $start to $end"
        incr failures
    } else {
        puts "PASS clk: $check slack between branches at least [format %.3f $slack] ns at the $corner corner"
    }
}

if {$failures > 0} {
    error "$failures clock checks failed at the $corner corner"
}
