# a spare flop of the SPI unit's first cluster drives a nand2 of its cluster, whose output drives an inverter there
set block [ord::get_db_block]
set picked [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_spi_0_* [$inst getName]] && ![string match *_tie_* [$inst getName]]
            && $master in {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_inv_1} && ![dict exists $picked $master]} {
        dict set picked $master $inst
    }
}
set flop [dict get $picked sg13g2_sdfrbpq_1]
set gate [dict get $picked sg13g2_nand2_1]
set inverter [dict get $picked sg13g2_inv_1]

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
    $iterm connect $net
}

move_pin $gate A [[$flop findITerm Q] getNet]
set link [odb::dbNet_create $block spare_case_link]
[$gate findITerm Y] connect $link
move_pin $inverter A $link
puts "[$flop getName] drives [$gate getName], which drives [$inverter getName]"
