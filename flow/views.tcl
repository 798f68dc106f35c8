source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/views.tcl

# views are written in the functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set views $build_dir/views
read_db $build_dir/final.odb

if {$::env(VIEW) eq "netlist"} {
    set timing_corners {slow}
    source $::env(FLOW_ROOT)/flow/corners.tcl
    write_verilog -remove_cells $fill_cells $views/$::env(FLOW_TOP).v
    write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
    write_sdc -no_timestamp $views/$::env(FLOW_TOP).sdc
} else {
    # one corner loaded, so that clock-to-output and latency are that corner's alone
    set corner $::env(VIEW_CORNER)
    set timing_corners [list $corner]
    source $::env(FLOW_ROOT)/flow/corners.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -cc_factor $corner_capacitance($corner) -gndc_factor $corner_capacitance($corner)
    write_spef $views/$::env(FLOW_TOP)_$corner.spef
    read_spef $views/$::env(FLOW_TOP)_$corner.spef
    write_timing_model -library_name $::env(FLOW_TOP)_$corner $views/$::env(FLOW_TOP)_$corner.lib
}
