source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/views.tcl

# views are written in the functional mode, with the tree built; each mode's constraints in a session of their own
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set views $build_dir/views
set top $::env(FLOW_TOP)
read_db $build_dir/final.odb

if {$::env(VIEW) eq "netlist"} {
    set timing_corners {slow}
    source $::env(FLOW_ROOT)/flow/corners.tcl
    write_verilog -remove_cells [concat $fill_cells $antenna_diode] $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_pg.v
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
} elseif {$::env(VIEW) eq "sdc"} {
    # each grade's constraints: CORE_PERIOD is that grade's
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    set timing_corners {slow}
    source $::env(FLOW_ROOT)/flow/corners.tcl
    write_sdc -no_timestamp $views/${top}$::env(VIEW_GRADE)_$::env(VIEW_MODE).sdc
} else {
    # one corner loaded, so that clock-to-output and latency are that corner's alone
    set corner $::env(VIEW_CORNER)
    set timing_corners [list $corner]
    source $::env(FLOW_ROOT)/flow/corners.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -cc_factor $corner_capacitance($corner) -gndc_factor $corner_capacitance($corner)
    write_spef $views/${top}_$corner.spef
    read_spef $views/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
}
