source $::env(FLOW_ROOT)/flow/settings/common.tcl
source $::env(FLOW_ROOT)/flow/settings/route.tcl
source $::env(FLOW_ROOT)/flow/settings/eco.tcl

read_db $build_dir/$::env(ECO_INPUT).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set scale $eco_rc_scale($::env(ECO_CORNER))
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/$::env(ECO_OUTPUT).spef
