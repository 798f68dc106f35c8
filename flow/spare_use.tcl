# A spare is in use once an output reaches an input other than a scan input (SCD) or a chain's scan output
# multiplexer, through buffers and hold delays at most. An open output alone does not tell, because a spare flop's
# output drives the next scan input of its chain.
proc spare_in_use {inst} {
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                foreach iterm [[$load getInst] getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend queue [$iterm getNet]
                    }
                }
            } elseif {[[$load getMTerm] getName] ne "SCD" && ![string match u_scan_out_* [[$load getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# free spares by master, ties left out
proc free_spares {block} {
    set free [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]
                && ![spare_in_use $inst]} {
            dict lappend free [[$inst getMaster] getName] $inst
        }
    }
    return $free
}
