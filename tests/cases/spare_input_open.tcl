# the first mux2 of the SPI unit's first cluster loses the tie on its A0 input
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_spi_0_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
        set pin [$inst findITerm A0]
        set net [$pin getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $pin disconnect
        $net setDoNotTouch 1
        $inst setDoNotTouch 1
        break
    }
}
