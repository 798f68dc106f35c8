source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/macro_diodes.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/global_route.txt w]

# layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# A run that overflows stops here with its congestion report, ahead of detailed routing.
pin_access
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
set log [utl::teeStringEnd]
puts $report "global route, adjustments [join [lmap layer [lsort [array names layer_adjustment]] {string cat $layer " " $layer_adjustment($layer)}] {, }]"
foreach line [split $log \n] {
    if {[regexp {^(Layer|-----|Metal|Total)} $line]} {
        puts $report $line
    }
}
estimate_parasitics -global_routing
puts $report "setup at the slow corner and hold at the fast one, global route parasitics, before repair"
slack_table $report
flush $report

# repair on routed parasitics, then legal rows and the changed nets routed again
global_route -start_incremental
repair_design_everywhere
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set macro_diode_count [macro_diodes $block global_route]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_repair.rpt

# diodes where a net's metal outgrows its gates, then fill in every free site
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts $report "after repair, antenna repair and fill"
slack_table $report
set diodes [llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]]
puts $report "antenna diodes $diodes, $macro_diode_count of them at the SRAMs' inputs and the gates that their outputs drive"
set unserved [macro_diodes_unserved $block]
puts $report "SRAM pins and gates without a diode within $macro_diode_reach um after legalization: [llength $unserved] [lrange $unserved 0 19]"
close $report
write_db $build_dir/global_route.odb
