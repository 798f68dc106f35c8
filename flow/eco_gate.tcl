source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl
source $::env(FLOW_ROOT)/flow/eco_checks.tcl

set database final
if {[info exists ::env(GATE_DB)] && $::env(GATE_DB) ne ""} {
    set database $::env(GATE_DB)
}
set corner $::env(GATE_CORNER)
if {![info exists eco_rc_scale($corner)]} {
    error "unknown corner $corner"
}
set odb $build_dir/$database.odb

# the typical corner reads the nominal extraction, which the repair round writes beside final.odb
set spef $build_dir/${database}_$corner.spef
if {$corner eq "typ"} {
    set spef $build_dir/$database.spef
}
if {![file isfile $odb]} {
    error "the gate has no $odb to read"
}
read_db $odb

# GATE_EXTRACT set: the database is only extracted at the corner's scale, as the limits rounds extract it
if {[info exists ::env(GATE_EXTRACT)] && $::env(GATE_EXTRACT) ne ""} {
    extract_slow $spef $eco_rc_scale($corner)
    exit
}

if {![file isfile $spef]} {
    error "the gate has no $spef to read"
}

set mode $::env(GATE_MODE)
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# common.tcl sets the flow's own period, so the grade's period is set after it
set ::env(CORE_PERIOD) $::env(GATE_PERIOD)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set timing_corners [list $corner]
source $::env(FLOW_ROOT)/flow/corners.tcl
read_spef $spef

set session "$database, $corner corner, $mode, $::env(CORE_PERIOD) ns"
set lines {}
set misses {}

proc judge {name figure failed} {
    lappend ::lines "$::session: $name $figure"
    if {[llength $failed] > 0} {
        lappend ::misses "$name at $::session: [join [lrange $failed 0 9] {, }]"
    }
}

proc endpoint_misses {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -slack_max 0 \
        -sort_by_slack]
    lmap path [lrange $paths 0 9] {
        if {[get_property $path slack] >= 0} {
            continue
        }
        format "%s (%.3f ns)" [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}

# setup and hold
foreach {delay name} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        error "no $name path in $session"
    }
    judge $name "[format %.3f [get_property $path slack]] ns ([get_full_name [get_property $path endpoint]])" \
        [endpoint_misses $delay]
}

# Slew and capacitance are judged with the mode's case analysis in place, as the sign-off judges each mode, where
# the limits rounds lift it.
set over [over_limits $build_dir/reports/eco_gate_${database}_${corner}_${mode}_$::env(CORE_PERIOD)_limits.rpt]
judge "slew and capacitance" "[dict size $over] pins over the limit (pads' board side left out)" \
    [lmap {name kind} $over {format "%s (%s)" $name $kind}]

# The fan-out that the timer reports counts antenna diodes, which the sign-off leaves out, so each driver that the
# report names is counted again without them.
set file $build_dir/reports/eco_gate_${database}_${corner}_${mode}_$::env(CORE_PERIOD)_fanout.rpt
report_check_types -max_fanout -violators > $file
set channel [open $file]
set text [read $channel]
close $channel
set parsed 0
set fanout_over {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+)?\s*\(VIOLATED\)} $line -> name limit]} {
        continue
    }
    incr parsed
    set net [get_nets -of_objects [pin_named $name]]
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[lsearch -exact $antenna_diode [get_property [get_cells -of_objects $load] ref_name]] < 0} {
            incr loads
        }
    }
    if {$loads > $limit} {
        lappend fanout_over "$name ($loads loads)"
    }
}
if {$parsed != [regexp -all {\(VIOLATED\)} $text]} {
    error "$file: [regexp -all {\(VIOLATED\)} $text] violations, $parsed of them read"
}
judge fan-out "[llength $fanout_over] drivers over the limit, antenna diodes left out" $fanout_over

# clock-pin slew, which the sign-off limits at the typical corner
if {$corner eq "typ"} {
    set worst 0.0
    set worst_pin ""
    set slow_pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $clock_pin_slew} {
            lappend slow_pins [list [get_full_name $pin] $slew]
        }
    }
    judge "clock-pin slew" "[format %.3f $worst] ns ($worst_pin), [llength $slow_pins] pins over $clock_pin_slew ns" \
        [lmap entry [lsort -real -decreasing -index 1 $slow_pins] {format "%s (%.3f ns)" {*}$entry}]
}

# nets in pieces
if {$corner eq "slow"} {
    set split [split_nets $spef $build_dir/reports/eco_gate_${database}_${mode}_$::env(CORE_PERIOD)_split.txt]
    judge "nets in pieces" "[llength $split] nets" $split
}

# each session's lines go to a file of their own, which the make rule appends to the stage report in a fixed order
set report_file $build_dir/reports/eco_gate_${database}_${corner}_${mode}_$::env(CORE_PERIOD).txt
set report [open $report_file w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {[llength $misses] > 0} {
    error "[llength $misses] of the gate's checks missed\n[join $misses \n]"
}
