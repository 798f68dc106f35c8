source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl

read_db $build_dir/global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments
write_db $build_dir/route.odb

