# core sides of the east transmit data pads for bits 0 and 1 swapped
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] in {g_pad_txe_data[0].u_pad g_pad_txe_data[1].u_pad}} {
        lappend swapped [$inst findITerm c2p]
    }
}
if {[llength $swapped] != 2} {
    error "the case expects two transmit data pads to swap, found [llength $swapped]"
}
lassign $swapped first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
