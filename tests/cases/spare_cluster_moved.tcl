# every spare of the SPI unit moved to the south-west corner of the core, far from its logic
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_spi_* [$inst getName]]} {
        $inst setLocation [expr {[$core xMin] + 2000}] [expr {[$core yMin] + 2000}]
    }
}
