source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/place.tcl
source $::env(FLOW_ROOT)/flow/mirror.tcl

read_db $build_dir/scan.odb
source $::env(FLOW_ROOT)/flow/timing.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/place.txt w]

# slew, capacitance, fan-out and long wires
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

# Each bit's unloaded revision tie has no net to pull it, so it goes beside the loaded one.
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $revision_tie_pattern $name]} {
        regexp {g_bit\[([0-9]+)\]} $name -> bit
        set output [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
        set loaded [expr {$output ne "NULL" && [llength [$output getITerms]] > 1}]
        dict set revision_ties $bit $loaded $inst
    }
}
if {[dict size $revision_ties] != 4} {
    error "expected the revision tie pairs of 4 bits, found [dict size $revision_ties]"
}
dict for {bit pair} $revision_ties {
    set anchor [dict get $pair 1]
    set spare [dict get $pair 0]
    lassign [$anchor getLocation] x y
    $spare setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
}

# legal rows
detailed_placement
puts "mirrored [mirror_instances] instances"
check_placement -verbose
odb::dbBoolProperty_create $block legalized 1
global_connect

# every supply pin on its net after repair
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/place_$net.rpt
}

# figures
estimate_parasitics -placement
set cell_count 0
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob [$master getType] {
        CORE* {
            incr cell_count
            set cell_area [expr {$cell_area + $area}]
        }
        BLOCK* {
            set bank_area [expr {$bank_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "standard cells      %8d  %12.1f um2" $cell_count $cell_area]
puts $report [format "banks                         %12.1f um2" $bank_area]
puts $report [format "core                          %12.1f um2" $core_area]
puts $report [format "utilization         %7.1f%%  (cells and banks over the core)" \
    [expr {100 * ($cell_area + $bank_area) / $core_area}]]
puts $report "setup at the slow corner, ideal clocks, placement parasitics"
slack_by_clock $report
close $report
write_db $build_dir/place.odb

# picture of the placed chip
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $build_dir/place.png
