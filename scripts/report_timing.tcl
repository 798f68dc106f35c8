source $::env(FLOW_ROOT)/flow/settings/common.tcl

set mode $::env(REPORTS_MODE)
set corner $::env(REPORTS_CORNER)
set database $::env(REPORTS_DB)
set spef $::env(REPORTS_SPEF)
set out $::env(REPORTS_OUT)
set name timing_${mode}_$corner

proc fail {text} {
    puts "FAIL $::name: $text"
    exit 1
}

foreach file [list $database $spef $::env(REPORTS_CONFIG)] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# mode constraints with the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_db $database
set timing_corners [list $corner]
source $::env(FLOW_ROOT)/flow/corners.tcl

# parasitics
# the spef is read after the constraints, since a port load set after it is not seen until the spef is read again
source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
set problem [read_spef_checked $spef]
if {$problem ne ""} {
    fail $problem
}

# constraints as read
set effective $out/$name.sdc
write_sdc -no_timestamp $effective
set channel [open $effective]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $effective
if {![regexp -line {^set_timing_derate -early 0\.95} $sdc_text] || ![regexp -line {^set_timing_derate -late 1\.05} $sdc_text]} {
    fail "the constraints do not derate by 5% early and late"
}
if {[regexp {set_bus_skew} $sdc_text]} {
    fail "the constraints hold set_bus_skew, which this report does not time"
}
set held [lmap line [regexp -all -inline -line {^set_case_analysis .*$} $sdc_text] {
    regsub {set_case_analysis (\S+) \[get_ports \{(.*)\}\]} $line {\2=\1}
}]

# board-facing pad pins and crossings
set board_pins {}
set crossings {}
foreach line [split [exec python3 $::env(FLOW_ROOT)/scripts/report_config.py $::env(REPORTS_CONFIG)] \n] {
    switch [lindex $line 0] {
        macro_pin { lappend board_pins {*}[lindex $line 1] }
        crossing { lappend crossings [lrange $line 1 end] }
    }
}

# report files
set report [open $out/$name.txt w]
set paths_file [open $out/${name}_paths.txt w]
set summary [open $out/$name.summary w]
set header [list \
    "database   [file normalize $database]" \
    "parasitics [file normalize $spef]" \
    "corner     $corner ([join [lmap lib $liberty($corner) {file tail $lib}] {, }])" \
    "mode       $mode (SIGNOFF_MODE=$mode, $::env(FLOW_SDC)), held: [join $held {, }]" \
    "derate     early 0.95, late 1.05 on cells and nets, from the constraints; clocks propagated"]
foreach channel [list $report $paths_file] {
    puts $channel [join $header \n]
    puts $channel ""
}
puts $summary "$mode $corner"

# path format
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::set_report_path_fields 1 0 0 1 1 1 0 0

# the worst path of a query, kept to the paths bounded by set_max_delay (1), to the others (0) or to any.
# a query returns one end for each path group, so the ends are compared here. the timer frees its ends at
# the next query, so what the report needs is taken from the worst one at once
proc worst_end {bounded args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || ($bounded ne "any" && [$end is_path_delay] != $bounded)} {
            continue
        }
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return ""
    }
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $worst $side]
        lappend clocks [expr {$clock in {"" NULL} ? "(none)" : [get_name $clock]}]
    }
    utl::redirectStringBegin
    sta::report_path_end $worst
    set text [string trimright [utl::redirectStringEnd]]
    return [dict create slack [get_property $worst slack] clocks [join $clocks >] bounded [$worst is_path_delay] \
        start [get_full_name [get_property $worst startpoint]] end [get_full_name [get_property $worst endpoint]] \
        text $text]
}

proc slack_text {end} {
    if {$end eq ""} {
        return "no path"
    }
    return [format %.3f [dict get $end slack]]
}

proc clock_text {end} {
    expr {$end eq "" ? "" : [dict get $end clocks]}
}

proc write_path {title end} {
    puts $::paths_file "== $title"
    puts $::paths_file [expr {$end eq "" ? "no path" : [dict get $end text]}]
    puts $::paths_file ""
}

# clocks
puts $report "clocks: worst path captured by each clock, bounded crossings aside (ns)"
set line [format "%-10s %8s %10s %-22s %10s %-22s" clock period setup "" hold ""]
puts $report $line
puts $summary "  clocks, worst setup and hold (ns)"
set clock_rows 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set setup [worst_end 0 -to $clock -path_delay max]
    set hold [worst_end 0 -to $clock -path_delay min]
    if {$setup eq "" && $hold eq ""} {
        puts $report [format "%-10s %8.3f %10s" $clock_name [get_property $clock period] "no path"]
        continue
    }
    incr clock_rows
    puts $report [format "%-10s %8.3f %10s %-22s %10s %-22s" $clock_name [get_property $clock period] \
        [slack_text $setup] [clock_text $setup] [slack_text $hold] [clock_text $hold]]
    puts $summary [format "    %-10s setup %8s  hold %8s" $clock_name [slack_text $setup] [slack_text $hold]]
    write_path "setup, captured by $clock_name" $setup
    write_path "hold, captured by $clock_name" $hold
}
if {$clock_rows == 0} {
    fail "no clock has a timed path"
}
puts $report ""

# bounded crossings
proc record_bound {args} {
    lappend ::bounds $args
}
set bounds {}
foreach line [split $sdc_text \n] {
    if {[string match "set_max_delay *" $line]} {
        eval [regsub {^set_max_delay} $line record_bound]
    }
}
if {[llength $bounds] == 0} {
    fail "the constraints bound no crossing"
}

proc object_text {objects} {
    set names [lsort -unique [lmap object $objects {
        if {[catch {get_full_name $object} object_name]} {
            set object_name [get_name $object]
        }
        regsub {\[\d+\]$} $object_name {[*]}
    }]]
    set tails [lsort -unique [lmap object_name $names {file tail $object_name}]]
    if {[llength $names] > 4 && [llength $tails] == 1} {
        return "*/[lindex $tails 0] ([llength $names] pins)"
    }
    return [join $names " "]
}

puts $report "crossings and asynchronous pins bounded by set_max_delay (ns)"
puts $report [format "%-26s %-26s %7s %10s %-22s %10s" from to bound setup "" hold]
puts $summary "  bounded crossings, worst setup (hold cut unless given)"
foreach bound $bounds {
    set query {}
    set text [dict create -from "(any)" -to "(any)"]
    set value [lindex $bound end]
    set words [lrange $bound 0 end-1]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set option [lindex $words $index]
        if {$option in {-from -to -through}} {
            incr index
            set objects [concat {*}[lindex $words $index]]
            lappend query $option $objects
            dict set text $option [object_text $objects]
        }
    }
    set from_text [dict get $text -from]
    set to_text [dict get $text -to]
    set setup [worst_end 1 {*}$query -path_delay max]
    set hold [worst_end 0 {*}$query -path_delay min]
    set hold_text [expr {$hold eq "" ? "cut" : [slack_text $hold]}]
    if {$setup eq ""} {
        fail "no path under the bound from $from_text to $to_text"
    }
    puts $report [format "%-26s %-26s %7.3f %10s %-22s %10s" $from_text $to_text $value \
        [slack_text $setup] [clock_text $setup] $hold_text]
    puts $summary [format "    %-26s %-26s %8s  hold %s" $from_text $to_text [slack_text $setup] $hold_text]
    write_path "bound $value ns from $from_text to $to_text" $setup
    if {$hold ne ""} {
        write_path "hold from $from_text to $to_text" $hold
    }
}
puts $report ""

# crossings of the sign-off configuration
# a register's name is matched without its bus index and the suffix that synthesis gives it
set registers {}
foreach cell [all_registers -cells] {
    # spare flops have their clock pins tied and carry no clock
    set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
    set clocks [expr {$clock_pin eq "" ? "" : [get_property $clock_pin clocks]}]
    set clock [expr {[llength $clocks] == 0 ? "" : [get_name [lindex $clocks 0]]}]
    if {$clock ne ""} {
        lappend registers [list $cell [regsub {\[\d+\]$} [regsub {\$_.*$} [get_full_name $cell] {}] {}] $clock]
    }
}

proc by_clock {patterns} {
    set groups [dict create]
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            dict lappend groups "" $port
        }
        foreach register $::registers {
            lassign $register cell register_name clock
            if {[string match $pattern $register_name]} {
                dict lappend groups $clock $cell
            }
        }
    }
    return $groups
}

puts $report "crossings of the sign-off configuration, worst path into another clock (ns)"
puts $report [format "%-13s %10s %-22s %-14s %s" scheme slack "" bound "from > to"]
puts $summary "  crossings of the sign-off configuration, worst slack"
foreach crossing $crossings {
    lassign $crossing scheme from to modes
    if {[llength $modes] > 0 && $mode ni $modes} {
        continue
    }
    set starts [by_clock $from]
    if {[dict size $starts] == 0} {
        fail "no register or port matches the crossing from $from"
    }
    set ends [by_clock [expr {[llength $to] > 0 ? $to : "*"}]]
    set worst ""
    dict for {launch start_group} $starts {
        dict for {capture end_group} $ends {
            if {$capture eq $launch} {
                continue
            }
            set end [worst_end any -from $start_group -to $end_group -path_delay max]
            if {$end ne "" && ($worst eq "" || [dict get $end slack] < [dict get $worst slack])} {
                set worst $end
            }
        }
    }
    if {$worst eq ""} {
        fail "no path crosses from $from"
    }
    set to_text [expr {[llength $to] > 0 ? [join $to " "] : "(any)"}]
    set bound_text [expr {[dict get $worst bounded] ? "set_max_delay" : "none"}]
    puts $report [format "%-13s %10s %-22s %-14s %s > %s" $scheme [slack_text $worst] [clock_text $worst] $bound_text \
        [join $from " "] $to_text]
    puts $summary [format "    %-13s %8s  %s > %s" $scheme [slack_text $worst] [join $from " "] $to_text]
    write_path "crossing $scheme from [join $from { }] to $to_text" $worst
}
puts $report ""

# port budgets
set port_groups {
    rxe_data {rxe_data[*]} rxe_fp rxe_fp rxw_data {rxw_data[*]} rxw_fp rxw_fp rxa_data {rxa_data[*]} rxa_fp rxa_fp
    txe_data {txe_data[*]} txe_fp txe_fp txw_data {txw_data[*]} txw_fp txw_fp txd_data {txd_data[*]} txd_fp txd_fp
    spi_cs_n spi_cs_n spi_mosi spi_mosi spi_miso spi_miso
}
puts $report "port budgets (ns)"
puts $report [format "%-10s %10s %-22s %-14s %10s %-22s %-14s" port setup "" "at" hold "" "at"]
puts $summary "  port budgets, worst setup and hold (ns)"
set port_rows 0
foreach {group pattern} $port_groups {
    set ports [get_ports $pattern]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set pin_side [expr {$side eq "-from" ? "start" : "end"}]
    set setup [worst_end 0 $side $ports -path_delay max]
    set hold [worst_end 0 $side $ports -path_delay min]
    if {$setup ne "" || $hold ne ""} {
        incr port_rows
    }
    set setup_port [expr {$setup eq "" ? "" : [dict get $setup $pin_side]}]
    set hold_port [expr {$hold eq "" ? "" : [dict get $hold $pin_side]}]
    puts $report [format "%-10s %10s %-22s %-14s %10s %-22s %-14s" $group [slack_text $setup] [clock_text $setup] \
        $setup_port [slack_text $hold] [clock_text $hold] $hold_port]
    puts $summary [format "    %-10s setup %8s  hold %8s" $group [slack_text $setup] [slack_text $hold]]
    write_path "port $group setup" $setup
    write_path "port $group hold" $hold
}
if {$port_rows == 0} {
    fail "no port has a timed path"
}
puts $report ""

# slew, capacitance and fan-out
# the pad pins that face the board are counted apart, since the board's load lies beyond their limit and
# the sign-off holds them to their tables instead. fan-out is counted as the timer does, antenna diodes
# included, and again without them
proc board_pin {pin} {
    foreach pattern $::board_pins {
        if {[string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}

proc fanout_without_diodes {pin} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set count 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
            incr count
        }
    }
    return $count
}

puts $report "slew, capacitance and fan-out (violations, worst slack)"
puts $report [format "%-16s %6s %12s %8s %10s  %s" check over "board pads" others "worst" "worst pin apart from the board pads"]
puts $summary "  electrical: violations (board-facing pads apart), worst other slack"
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    utl::redirectStringBegin
    report_check_types $option -max_count 1000 -digits 3
    set text [utl::redirectStringEnd]
    puts $paths_file "== max $check, worst pins\n[string trim $text]\n"
    set over 0
    set board 0
    set worst ""
    set worst_pin ""
    set diodes_only 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]*)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> pin limit value slack]} {
            continue
        }
        if {$slack eq ""} {
            set slack [expr {$limit - $value}]
        }
        set violated [expr {$slack < 0}]
        if {[board_pin $pin]} {
            incr board $violated
            incr over $violated
            continue
        }
        if {$violated && $check eq "fanout" && [fanout_without_diodes $pin] <= $limit} {
            incr diodes_only
        }
        incr over $violated
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {$worst eq ""} {
        fail "no max $check check reported"
    }
    set others [expr {$over - $board}]
    set note [expr {$check eq "fanout" && $diodes_only > 0 ? ", $diodes_only of them within the limit without antenna diodes" : ""}]
    puts $report [format "%-16s %6d %12d %8d %10.3f  %s%s" "max $check" $over $board $others $worst $worst_pin $note]
    puts $summary [format "    max %-12s %4d over (%d at board pads, %d others%s), worst other %.3f at %s" \
        $check $over $board $others $note $worst $worst_pin]
}
puts $report ""

# worst of every path group
set worst_setup [worst_end 0 -path_delay max]
set worst_bounded [worst_end 1 -path_delay max]
set worst_hold [worst_end 0 -path_delay min]
puts $report "worst of all: setup [slack_text $worst_setup] ([clock_text $worst_setup]),\
bounded [slack_text $worst_bounded] ([clock_text $worst_bounded]), hold [slack_text $worst_hold] ([clock_text $worst_hold])"
puts $summary "  worst of all: setup [slack_text $worst_setup], bounded [slack_text $worst_bounded], hold [slack_text $worst_hold]"
utl::redirectStringBegin
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
puts $paths_file "== worst of each path group\n[string trim [utl::redirectStringEnd]]"

close $report
close $paths_file
close $summary
puts "$name: [file normalize $out/$name.txt]"
