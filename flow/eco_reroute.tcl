source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

# The detailed route runs in a session of its own, as after the release 1.0 repair round. Only nets without
# wires, or with violations, change; the others keep their routes.
read_db $build_dir/place.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report [open $build_dir/reports/final.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [detailed_route_closed $build_dir/reports/final_drc.rpt $build_dir/reports/final_antenna.rpt] \
    violations antenna_nets rounds second
puts $report "detailed route: $violations violations, $antenna_nets antenna nets after $rounds repair rounds,\
    $second nets left open by the first pass and routed again"
write_db $build_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts $report "setup at the slow corner and hold at the fast one, extracted parasitics"
slack_table $report

puts $report [standard_cell_summary $block]
close $report
