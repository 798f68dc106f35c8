source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

# The rewired nets are routed in detail into the release folder. The fill stays where release 1.1 put it and no
# antenna diode is added, so a net that breaks the antenna rule stops the stage, to be mended by its route or a
# nearer spare.
read_db $build_dir/rewired.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set release $build_dir/release
file mkdir $release/reports
set report [open $release/reports/final.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers
set before [cell_snapshot $block]

route_in_detail $release/reports/final_drc.rpt
set violations [route_violations $release/reports/final_drc.rpt]
set antenna_nets [check_antennas -report_file $release/reports/final_antenna.rpt]
set open [unrouted_nets $block]
puts $report "detailed route: $violations violations, $antenna_nets antenna nets, [llength $open] nets without wires"
if {$violations > 0 || $antenna_nets > 0 || [llength $open] > 0} {
    close $report
    error "the route of the rewired nets is not clean: $violations violations, $antenna_nets antenna nets,\
        [llength $open] open nets"
}
if {[cell_snapshot $block] ne $before} {
    error "the detailed route changed a cell"
}
global_connect
write_db $release/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $release/final.spef
read_spef $release/final.spef
puts $report "setup at the slow corner and hold at the fast one, extracted parasitics"
slack_table $report
close $report
