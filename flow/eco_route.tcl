source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
set report [open $build_dir/reports/final.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -output_drc $build_dir/reports/final_drc.rpt -drc_report_iter_step 10 -verbose 1]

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
