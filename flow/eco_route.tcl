source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
set report [open $build_dir/reports/final.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -output_drc $build_dir/reports/final_drc.rpt -drc_report_iter_step 10 -verbose 1]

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

filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route {*}$arguments

# antenna rounds as after the first detailed route
set rounds 0
while {[check_antennas] && $rounds < $route_antenna_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route {*}$arguments
    incr rounds
}
set antenna_nets [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
global_connect

set violations 0
if {[file exists $build_dir/reports/final_drc.rpt]} {
    set channel [open $build_dir/reports/final_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts $report "detailed route after the last rounds: $violations violations, $antenna_nets antenna nets after $rounds repair rounds"
write_db $build_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef

set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" \
            && ![string match *antenna* [$master getName]]} {
        incr cell_count
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts $report [format "standard cells %d, %.1f um2, fill and diodes left out" $cell_count $cell_area]
close $report
