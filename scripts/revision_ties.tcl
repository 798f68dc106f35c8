source $::env(FLOW_ROOT)/flow/settings/common.tcl

read_db $::env(TIES_DB)
set block [ord::get_db_block]
set levels [dict create [lindex $tie_low 0] 0 [lindex $tie_high 0] 1]

# tie cells of register REVISION, one a bit, found by name
set bits [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match u_core/u_spi/*u_metal_revision*u_tie* $name]} {
        continue
    }
    if {![regexp {\[([0-9]+)\]} [string range $name [string first u_metal_revision $name] end] -> bit]} {
        error "no bit number in $name"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $levels $master]} {
        error "$name is a $master, not a tie cell"
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]\
                        ([[[$load getInst] getMaster] getName])"
                }
            }
        }
    }
    set box [$inst getBBox]
    dict set bits $bit [list $name [dict get $levels $master] $loads [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [$inst getPlacementStatus]]
}
if {[lsort -integer [dict keys $bits]] ne {0 1 2 3}} {
    error "REVISION ties for bits [lsort -integer [dict keys $bits]] in $::env(TIES_DB), not for bits 3 to 0"
}

puts "REVISION ties in $::env(TIES_DB)"
foreach bit {3 2 1 0} {
    lassign [dict get $bits $bit] name value loads x y status
    puts [format "bit %d  %-50s value %d  drives %s  at (%.2f, %.2f) %s" $bit $name $value \
        [expr {[llength $loads] ? [join $loads {, }] : "nothing"}] $x $y $status]
}
