# Antenna diodes at the banks' SRAMs. The router's antenna check reads a bank's pins from the SRAM's abstract, which
# leaves out the metal and the gates inside it, and the kit's rule counts a driver or a diode only from the metal
# layer that joins it to the gate. A net into an SRAM input can therefore break the rule in the GDS while the
# router's check passes, and a net that an SRAM output drives can break it at the gates that it reaches, since the
# SRAM's driver joins the net only from its pin's layer. Each SRAM input and each gate that an SRAM output drives
# gets a diode of its own beside it, whatever its route, since a new route moves the faults to other nets.
#
# macro_diodes adds the diodes that are missing and returns their number: a pin counts as served when a diode on its
# net lies within macro_diode_reach of it, so that a later stage that splits a net or moves a gate adds only what its
# change needs. The diodes are placed beside their pins; the caller legalizes them and routes their nets.

# the SRAM edge that a pin lies on: the edge nearest its centre
proc macro_pin_edge {box x y} {
    set distance [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins to serve, as {net pin place}: each SRAM input, with a place for its diode beyond the pin edge's halo and
# the capture registers' row, and each gate that an SRAM output drives, with a place at the gate. A pin is named as
# cell/pin.
proc macro_diode_pins {block} {
    set height [[[ord::get_db] findMaster $::antenna_diode] getHeight]
    set offset [expr {[ord::microns_to_dbu $::halo_pin_edge] + 2 * $height}]
    set pins {}
    set banks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        incr banks
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                set centre [iterm_centre $iterm]
                lassign $centre x y
                switch [macro_pin_edge $box $x $y] {
                    south {set y [expr {[$box yMin] - $offset}]}
                    north {set y [expr {[$box yMax] + $offset}]}
                    west {set x [expr {[$box xMin] - $offset}]}
                    east {set x [expr {[$box xMax] + $offset}]}
                }
                lappend pins [list $net [$inst getName]/[[$iterm getMTerm] getName] $centre [list $x $y]]
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {$load_inst eq $inst || [[$load_inst getMaster] getName] eq $::antenna_diode
                            || [[$load getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    set centre [iterm_centre $load]
                    lappend pins [list $net [$load_inst getName]/[[$load getMTerm] getName] $centre $centre]
                }
            }
        }
    }
    if {$banks == 0} {
        error "no hardened block in the design"
    }
    return $pins
}

# the centres of the diodes on each net, as a dictionary by net name
proc macro_diodes_by_net {block} {
    set served [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::antenna_diode} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            set box [$inst getBBox]
            dict lappend served [$net getName] \
                [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $served
}

proc macro_diode_near {served net centre} {
    if {![dict exists $served [$net getName]]} {
        return 0
    }
    set reach [ord::microns_to_dbu $::macro_diode_reach]
    lassign $centre pin_x pin_y
    foreach location [dict get $served [$net getName]] {
        lassign $location x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
            return 1
        }
    }
    return 0
}

proc macro_diodes {block tag} {
    set master [[ord::get_db] findMaster $::antenna_diode]
    if {$master eq "NULL"} {
        error "no antenna diode $::antenna_diode in the libraries"
    }
    set served [macro_diodes_by_net $block]
    set added 0
    foreach pin [macro_diode_pins $block] {
        lassign $pin net name centre place
        if {[macro_diode_near $served $net $centre]} {
            continue
        }
        set diode_name "macro_diode_${tag}_$added"
        if {[$block findInst $diode_name] ne "NULL"} {
            error "a cell named $diode_name is already in the design"
        }
        set diode [odb::dbInst_create $block $master $diode_name]
        [$diode findITerm A] connect $net
        lassign $place x y
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        dict lappend served [$net getName] $place
        incr added
    }
    global_connect
    return $added
}

# the pins, as cell/pin, that have no diode within reach once the diodes are legalized
proc macro_diodes_unserved {block} {
    set served [macro_diodes_by_net $block]
    set unserved {}
    foreach pin [macro_diode_pins $block] {
        lassign $pin net name centre
        if {![macro_diode_near $served $net $centre]} {
            lappend unserved $name
        }
    }
    return $unserved
}
