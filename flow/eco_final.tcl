source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/route_common.tcl

# The nets that the timing round changed are routed in detail in a session of its own, as after the route stage,
# into the release folder that the GDS, the views and the sign-off read.
read_db $build_dir/timed.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set release $build_dir/release
file mkdir $release/reports
set report [open $release/reports/final.txt w]
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [detailed_route_closed $release/reports/final_drc.rpt $release/reports/final_antenna.rpt] \
    violations antenna_nets rounds second
puts $report "detailed route: $violations violations, $antenna_nets antenna nets after $rounds repair rounds,\
    $second nets left open by the first pass and routed again"
write_db $release/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $release/final.spef
read_spef $release/final.spef
puts $report "setup at the slow corner and hold at the fast one, extracted parasitics"
slack_table $report

puts $report [standard_cell_summary $block]
close $report

# cells that release 1.0 lacks, for the picture of the patch
set base [dict create]
set channel [open $build_dir/netlist_base.txt]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "I"} {
        dict set base [lindex $fields 1] 1
    }
}
close $channel
set channel [open $release/reports/added_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]]} {
        puts $channel "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $channel
