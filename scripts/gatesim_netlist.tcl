source $::env(FLOW_ROOT)/flow/settings/common.tcl

set out $::env(GATESIM_OUT)
read_db $::env(GATESIM_DB)

# a test case alters the database after loading
if {[info exists ::env(GATESIM_CASE)] && $::env(GATESIM_CASE) ne ""} {
    puts "case $::env(GATESIM_CASE)"
    source $::env(GATESIM_CASE)
}

# bond pads, pad fillers, corners, core fillers, decaps and antenna diodes have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/netlist.v

# Cell models come from the Liberty functions, except for those of tests/verilator_cells.sv. The Liberty has no pads,
# and Yosys cannot read the clock gate's statetable.
set channel [open $::env(FLOW_ROOT)/tests/verilator_cells.sv r]
set hand_models [lmap {match name} [regexp -all -inline -line {^module (\w+)} [read $channel]] {set name}]
close $channel
exec yosys -q -p "read_liberty -ignore_miss_func [lindex $liberty(slow) 0];\
    delete $hand_models; write_verilog -noattr $out/cells.v" >& $out/yosys.log

# every logic cell of the netlist modelled
set channel [open $out/cells.v r]
set modelled [lmap {match name} [regexp -all -inline -line {^module (\w+)\(} [read $channel]] {set name}]
lappend modelled {*}$hand_models
close $channel
set missing {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        continue
    }
    incr count
    if {[[$inst getMaster] getType] ne "BLOCK" && $name ni $modelled && $name ni $missing} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "no model for [join $missing {, }]"
}
puts "netlist of $count instances"
