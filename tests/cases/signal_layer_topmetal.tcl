# a 10 um TopMetal1 segment added to the routing of the first routed signal net, at its first pin
set target ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 0} {
        set target $net
        break
    }
}
if {$target eq ""} {
    error "the case found no routed signal net"
}
set box [[lindex [$target getITerms] 0] getBBox]
set length [expr {10 * [$block getDbUnitsPerMicron]}]
set encoder [odb::dbWireEncoder]
$encoder append [$target getWire]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + $length}] [$box yMin]
$encoder end
puts "case net [$target getName]"
