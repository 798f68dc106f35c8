source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
set report [open $build_dir/reports/eco_route.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Where a core strap on TopMetal2 meets the ring under a pad feed, the grid generator's TopVia2 array
# and the feed's own array overlap at different pitches, which breaks TV2.a and TV2.b. The feed's
# array joins the same wires, so the generator's is removed.
proc near {box other distance} {
    expr {[$box xMin] < [$other xMax] + $distance && [$box xMax] > [$other xMin] - $distance
        && [$box yMin] < [$other yMax] + $distance && [$box yMax] > [$other yMin] - $distance}
}
set distance [ord::microns_to_dbu $top_via_space]
set removed_vias 0
foreach net_name {VDD VSS} {
    set feed_vias {}
    set grid_vias {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            if {[$sbox getTechVia] ne "NULL" && [[$sbox getTechVia] getName] eq $feed_via} {
                lappend feed_vias $sbox
            } elseif {[$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
                lappend grid_vias $sbox
            }
        }
    }
    foreach grid_via $grid_vias {
        foreach feed_via_box $feed_vias {
            if {[near $grid_via $feed_via_box $distance]} {
                odb::dbSBox_destroy $grid_via
                incr removed_vias
                break
            }
        }
    }
}
puts $report "$removed_vias grid via arrays removed under the pad feeds' own"

lassign [detailed_route_with_antennas $build_dir/reports/eco_route_drc.rpt $build_dir/reports/eco_route_antenna.rpt \
    -move_cells] violations antenna_nets rounds
puts $report "detailed route after the last rounds: $violations violations, $antenna_nets antenna nets after $rounds repair rounds"
puts $report [standard_cell_summary [ord::get_db_block]]
close $report
# the limits round (flow/eco_limits.tcl) extracts it and writes final.odb
write_db $build_dir/eco_route.odb
