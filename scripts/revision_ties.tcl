source $::env(FLOW_ROOT)/flow/settings/common.tcl

read_db $::env(TIES_DB)
set block [ord::get_db_block]

# tie pairs of register REVISION, found by name
set bits [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $revision_tie_pattern $name]} {
        continue
    }
    if {![regexp {g_bit\[([0-9]+)\]} $name -> bit]} {
        error "no bit number in $name"
    }
    set master [[$inst getMaster] getName]
    switch $master [list \
        [lindex $tie_high 0] {set level 1} \
        [lindex $tie_low 0] {set level 0} \
        default {error "$name is a $master, not a tie cell"}]
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    set box [$inst getBBox]
    dict set bits $bit $level [list $name $loads [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [$inst getPlacementStatus]]
}
if {[lsort -integer [dict keys $bits]] ne {0 1 2 3}} {
    error "REVISION ties for bits [lsort -integer [dict keys $bits]] in $::env(TIES_DB), not for bits 3 to 0"
}

puts "REVISION ties in $::env(TIES_DB)"
foreach bit {3 2 1 0} {
    set pair [dict get $bits $bit]
    if {[dict size $pair] != 2} {
        error "bit $bit has no pair of a high and a low tie"
    }
    set driving {}
    foreach level {1 0} {
        lassign [dict get $pair $level] name loads x y status
        if {[llength $loads] > 0} {
            lappend driving $level
        }
        puts [format "bit %d  %-46s value %d  drives %s  at (%.2f, %.2f) %s" $bit $name $level \
            [expr {[llength $loads] ? [join $loads {, }] : "nothing"}] $x $y $status]
    }
    if {[llength $driving] != 1} {
        error "bit $bit is driven by [llength $driving] of its two ties"
    }
    set distance [expr {abs([lindex [dict get $pair 1] 2] - [lindex [dict get $pair 0] 2]) \
        + abs([lindex [dict get $pair 1] 3] - [lindex [dict get $pair 0] 3])}]
    puts [format "bit %d  value %d, its ties %.2f um apart" $bit [lindex $driving 0] $distance]
}
