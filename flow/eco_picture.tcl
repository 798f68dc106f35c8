source $::env(FLOW_ROOT)/flow/settings/common.tcl

# cells of the ECO database by kind, for the picture of the patch: release 1.0, patch, spare, fill
read_db $build_dir/final.odb
set block [ord::get_db_block]
set added [dict create]
set patch_list $build_dir/reports/added_cells.txt
if {[info exists ::env(PICTURE_PATCH)]} {
    set patch_list $::env(PICTURE_PATCH)
}
set channel [open $patch_list]
while {[gets $channel line] >= 0} {
    dict set added [lindex [split $line " "] 0] 1
}
close $channel

set channel [open $build_dir/picture_cells.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    # fill is inserted anew by the final stage, so its list of new cells holds every filler too
    if {[info exists ::env(PICTURE_PATCH)] && [dict exists $added $name]} {
        set kind patch
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {[dict exists $added $name]} {
        set kind patch
    } elseif {[string match CORE* $type]} {
        set kind base
    } else {
        set kind block
    }
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
