source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/floorplan.tcl
source $::env(FLOW_ROOT)/flow/settings/cts.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl

# The repair round runs in a session of its own, because an incremental global route after detailed
# routing in one session crashed the tool (signal 11).
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/flow/corners.tcl
set block [ord::get_db_block]
set report [open $build_dir/reports/route.txt w]

set_routing_layers -signal $signal_layers -clock $clock_layers
set arguments [list -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]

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
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
repair_design_everywhere -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
puts $report "after the repair round, same estimates"
slack_table $report
flush $report
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts $report "repair round: [dict size $touched] nets routed again"
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route {*}$arguments

# Antenna repair reroutes the nets that take a diode, and those can break the rule again. The diodes
# need free sites, so the fill comes out around each round.
set rounds 0
while {[check_antennas] && $rounds < $route_antenna_rounds} {
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route {*}$arguments
    incr rounds
}
set antenna_nets [check_antennas -report_file $build_dir/reports/route_antenna.rpt]
global_connect

# wires, vias and the router's own check
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set channel [open $build_dir/reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts $report "detailed route: $violations violations, $antenna_nets antenna nets after $rounds repair rounds"
puts $report "[llength [get_cells -quiet -filter "ref_name == $antenna_diode" *]] antenna diodes"
flush $report

# the database keeps the router's patches, which extraction drops
write_db $build_dir/route_repair.odb

extracted_timing route_repair
puts $report "setup at the slow corner and hold at the fast one, extracted parasitics"
slack_table $report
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
