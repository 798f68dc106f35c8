source $::env(FLOW_ROOT)/flow/settings/common.tcl

set database $::env(CLASSES_DB)
set spef $::env(CLASSES_SPEF)
set out $::env(CLASSES_OUT)
set margin $::env(CLASSES_MARGIN)

proc fail {text} {
    puts "FAIL path-classes: $text"
    exit 1
}

foreach file [list $database $spef] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# functional mode at the slow corner, the tree built, the grade's period from CORE_PERIOD
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_db $database
set timing_corners {slow}
source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/scripts/spef_coverage.tcl
set problem [read_spef_checked $spef]
if {$problem ne ""} {
    fail $problem
}
set period [get_property [get_clocks clk] period]

# The read pipeline's edges are told apart by their ends: edge 0 to 1 ends on a bank's port B, edge 1 to 2 starts
# at its clock, edge 2 to 3 starts at a capture register, edge 3 to 4 ends on the crossbar output register and edge
# 4 to 5 starts there. Every other path is classed by the unit of its end, a clock gate's enable first.
set classes {
    {read:address        {u_core/u_bank_*/u_sram/B_*}     {}}
    {read:sram_to_capture {u_core/u_bank_*/capture_q*}     {u_core/u_bank_*/u_sram/*}}
    {read:flight         {u_core/u_read/u_xbar/source_q*}  {}}
    {read:select         {u_core/u_read/u_xbar/column_q*}  {}}
    {read:fifo_entry     {}                                {u_core/u_read/u_xbar/column_q*}}
    {gate:root           {u_core/u_cg_*}                  {}}
    {gate:unit           {*u_cg_*}                         {}}
    {bank:port_a         {u_core/u_bank_*/u_sram/A_*}     {}}
    {unit:read           {u_core/u_read/*}                 {}}
    {unit:regs           {u_core/u_regs/*}                 {}}
    {unit:aps            {u_core/u_aps/*}                  {}}
    {unit:tx             {u_core/u_tx_*}                   {}}
    {unit:rx             {u_core/u_rx_*}                   {}}
    {unit:spi            {u_core/u_spi/* spi_*}            {}}
    {unit:frame          {u_core/u_frame/*}                {}}
    {port:output         {tx* irq_n}                       {}}
    {bank:other          {u_core/u_bank_*}                 {}}
}

proc class_of {start end} {
    foreach entry $::classes {
        lassign $entry name end_patterns start_patterns
        set end_hit [expr {[llength $end_patterns] == 0}]
        foreach pattern $end_patterns {
            if {[string match $pattern $end]} {
                set end_hit 1
            }
        }
        set start_hit [expr {[llength $start_patterns] == 0}]
        foreach pattern $start_patterns {
            if {[string match $pattern $start]} {
                set start_hit 1
            }
        }
        if {$end_hit && $start_hit} {
            return $name
        }
    }
    return other
}

# worst path to each endpoint under the margin, every path group
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -sort_by_slack]
set rows [dict create]
set listing [open $out/paths.txt w]
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set capture [get_name [get_property $path endpoint_clock]]
    set class [class_of $start $end]
    puts $listing [format "%8.3f  %-18s %-8s %s -> %s" $slack $class $capture $start $end]
    if {![dict exists $rows $class]} {
        dict set rows $class [list 0 $slack 0.0 $start $end]
    }
    lassign [dict get $rows $class] count worst total first_start first_end
    incr count
    if {$slack < 0.0} {
        set total [expr {$total + $slack}]
    }
    dict set rows $class [list $count [expr {min($worst, $slack)}] $total $first_start $first_end]
}
close $listing

set report [open $out/classes.txt w]
foreach channel [list stdout $report] {
    puts $channel "database   [file normalize $database]"
    puts $channel "parasitics [file normalize $spef]"
    puts $channel [format "setup, func, slow corner, clk at %.3f ns: endpoints under %.3f ns of slack, worst path each" \
        $period $margin]
    puts $channel [format "%-18s %6s %9s %9s  %s" class count "WNS (ns)" "TNS (ns)" "worst path"]
    foreach class [lsort [dict keys $rows]] {
        lassign [dict get $rows $class] count worst total start end
        puts $channel [format "%-18s %6d %9.3f %9.3f  %s -> %s" $class $count $worst $total $start $end]
    }
}
close $report
puts "PASS path-classes: [llength $paths] endpoints in [dict size $rows] classes"
