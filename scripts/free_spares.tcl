source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/spare_use.tcl

read_db $::env(FREE_DB)
set block [ord::get_db_block]

# a test case alters the database after loading
if {[info exists ::env(FREE_CASE)] && $::env(FREE_CASE) ne ""} {
    puts "case $::env(FREE_CASE)"
    source $::env(FREE_CASE)
}

# spares by kind: all, those with an open output, and the free ones
set cells [dict create]
set open [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr cells $master
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
        }
    }
    if {!$driving} {
        dict incr open $master
    }
}
set free [free_spares $block]

puts [format "%-18s %7s %12s %6s" kind spares "output open" free]
set totals {0 0 0}
foreach master [lsort [dict keys $cells]] {
    set row [list [dict get $cells $master] [expr {[dict exists $open $master] ? [dict get $open $master] : 0}] \
        [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]]
    puts [format "%-18s %7d %12d %6d" $master {*}$row]
    set totals [lmap total $totals count $row {expr {$total + $count}}]
}
puts [format "%-18s %7d %12d %6d" all {*}$totals]
