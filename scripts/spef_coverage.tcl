# Standard-cell outputs whose nets the SPEF lacks, which happens when cells were added or renamed
# after extraction. Ports, pads and unused bank outputs have no extracted net and are expected, and so
# has an output on no net at all (the spare cells, whose outputs are left open) or on a net without a load.
proc spef_missing_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::redirectStringEnd]
    set missing {}
    foreach line [split $log \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} {
                lappend missing $name
            }
            continue
        }
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            continue
        }
        # the unloaded tie of each REVISION bit drives a net with no load, which extraction leaves out
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 0} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sg13g2_IOPad* $master] && ![string match RM_IHPSG13_* $master] && $master ne "adm_bondpad"} {
            lappend missing $name
        }
    }
    return $missing
}

# reads a SPEF and returns what went wrong, or nothing
proc read_spef_checked {spef} {
    utl::teeStringBegin
    read_spef $spef
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line -nocase {^.*(warning|error).*$} $log]
    if {[llength $problems] > 0} {
        return "[llength $problems] messages reading [file tail $spef], first [lindex $problems 0]"
    }
    set missing [spef_missing_drivers]
    if {[llength $missing] > 0} {
        return "[llength $missing] cell outputs have no net in [file tail $spef], first [lindex $missing 0]"
    }
    return ""
}
