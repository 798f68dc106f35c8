source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl
source $::env(FLOW_ROOT)/flow/macro_diodes.tcl

# The repair round runs in a session of its own, because an incremental global route after detailed
# routing in one session crashed the tool (signal 11).
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/route.txt w]

set_routing_layers -signal $signal_layers -clock $clock_layers

define_process_corner -ext_model_index 0 X
proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$name.spef
    read_spef $::build_dir/$name.spef
}

# Long nets that the estimates at global routing underrated, mostly by their coupling, are repaired
# once more. The resizer cannot work on extracted parasitics in this version (EST-0104 once a SPEF is
# read), so the round works on global routing estimates with each layer's capacitance raised by the
# coupling that extraction added. The cells that the repair adds, resizes or moves lose the wires of
# their nets, which are routed again.
remove_fillers
global_route -start_incremental
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $coupling_factor}]
}
estimate_parasitics -global_routing
puts $report "setup at the slow corner and hold at the fast one, capacitance raised by $coupling_factor, before the repair round"
slack_table $report
flush $report
set placed [cell_snapshot $block]
repair_design_everywhere -slew_margin $route_slew_margin -cap_margin $route_cap_margin
# buffer removal is left out here: merging the routes of a removed buffer's two nets stopped the incremental global
# route with GRT-0013 (net not present in FastRouteCore) on release 2.0's database in run 24
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts $report "after the repair round, same estimates"
slack_table $report
puts $report "[macro_diodes $block route_repair] antenna diodes added at the SRAMs' inputs and the gates that their outputs drive"
flush $report
detailed_placement
puts $report "repair round: [reroute_nets [changed_nets $block $placed]] nets routed again"

# wires, vias and the router's own check
lassign [detailed_route_with_antennas $build_dir/reports/route_drc.rpt $build_dir/reports/route_antenna.rpt \
    -move_cells] violations antenna_nets rounds
puts $report "detailed route: $violations violations, $antenna_nets antenna nets after $rounds repair rounds"
puts $report "[llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]] antenna diodes"
set unserved [macro_diodes_unserved $block]
puts $report "SRAM pins and gates without a diode within $macro_diode_reach um: [llength $unserved] [lrange $unserved 0 19]"
flush $report

# the database keeps the router's patches, which extraction drops
write_db $build_dir/route_repair.odb

extracted_timing route_repair
puts $report "setup at the slow corner and hold at the fast one, extracted parasitics"
slack_table $report
puts $report [standard_cell_summary $block]
close $report
