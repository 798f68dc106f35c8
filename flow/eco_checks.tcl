proc extract_slow {spef scale} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
}

# nets of a SPEF file whose resistor network leaves a pin apart, by flow/spef_split_nets.py
proc split_nets {spef {list ""}} {
    if {$list eq ""} {
        set list [file rootname $spef]_split.txt
    }
    puts [exec python3 $::env(FLOW_ROOT)/flow/spef_split_nets.py $spef $list]
    set channel [open $list]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

# pins over the slew or capacitance limit in this session's corner, the pads' board side left out (the sign-off
# holds those to the pad's tables and does not judge them), as a dict of pin name to check; the limits rounds lift
# case analysis first, since the sign-off judges the pins behind it in the other mode
proc over_limits {{file ""}} {
    if {$file eq ""} {
        set file $::build_dir/reports/eco_limits_check.rpt
    }
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set over [dict create]
    set check ""
    set parsed 0
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set check $kind
        } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            if {$check eq ""} {
                error "a violation before its check's header in $file: $line"
            }
            incr parsed
            set pin [pin_named $name]
            if {!([get_property $pin lib_pin_name] eq "pad"
                    && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]])} {
                dict set over $name $check
            }
        }
    }
    if {$parsed != [regexp -all {\(VIOLATED\)} $text]} {
        error "$file: [regexp -all {\(VIOLATED\)} $text] violations, $parsed of them read"
    }
    return $over
}

proc pin_named {name} {
    set cut [string last / $name]
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_full_name $pin] eq $name} {
            return $pin
        }
    }
    error "no pin $name in the design"
}

# larger sizes of a cell's family that the tools may use, smallest first
proc larger_masters {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> other] || $other <= $size} {
            continue
        }
        set usable 1
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes [list $other $name]
        }
    }
    lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}
}
