# kit views
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $pdk_dir/libs.ref/sg13g2_sram/lef/$sram_name.lef]

# corners: standard cells, SRAM and I/O Liberty
set corner_names {slow fast typ}
set liberty(slow) [list \
    $pdk_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_dir/libs.ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib \
    $pdk_dir/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(fast) [list \
    $pdk_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_dir/libs.ref/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib \
    $pdk_dir/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set liberty(typ) [list \
    $pdk_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk_dir/libs.ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib \
    $pdk_dir/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]

# the core clock's period that the flow closes at; the SDC reads it from CORE_PERIOD, which a check at the
# other grade sets itself
set core_period_ns 6.430
if {[info exists ::env(FLOW_STAGE)] || ![info exists ::env(CORE_PERIOD)]} {
    set ::env(CORE_PERIOD) $core_period_ns
}

# cells the tools never pick
# The repairs never pick sg13g2_buf_1: at 6.430 ns their fan-out trees on the crossbar's inputs (36 loads a bit) were
# chains of it driving up to 240 fF with 0.8 to 1.2 ns of slew, which failed the select by up to 0.79 ns in run 25.
# The clock stages place their own sg13g2_buf_1 cells by name, which this does not touch.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# tie cells of the metal revision, a high and a low one a bit
set revision_tie_pattern {u_core/u_spi/u_metal_revision/g_bit*}

set build_dir $::env(FLOW_BUILD)
set threads $::env(THREADS)

# The stage's reads, for its stamp (flow/stage.sh): this file and every file that the stage sources or reads as
# constraints, one path a line in BUILD/STAGE.read.
if {[info exists ::env(FLOW_STAGE)] && [llength [info commands ::flow_note_read]] == 0} {
    proc ::flow_note_read {command args} {
        set channel [open $::env(FLOW_BUILD)/$::env(FLOW_STAGE).read a]
        puts $channel [file normalize [lindex $command end]]
        close $channel
    }
    ::flow_note_read [list source [info script]]
    foreach command {source read_sdc} {
        if {[llength [info commands $command]] > 0} {
            trace add execution $command enter ::flow_note_read
        }
    }
}

# FLOW_TRACE set: after each call of a command below that can change the design, the database is written to
# BUILD/trace/SESSION/NNN_COMMAND.odb and its SHA-256 appended to BUILD/trace/SESSION.txt, so that two builds of one
# commit can be compared command by command (make trace-compare). SESSION is the stage, and for the ECO stage's
# sessions its round. The stage's own results are not changed by it.
if {[info exists ::env(FLOW_STAGE)] && [info exists ::env(FLOW_TRACE)] && $::env(FLOW_TRACE) ne ""
        && [llength [info commands ::flow_trace_leave]] == 0} {
    set ::flow_trace_count 0
    set ::flow_trace_session $::env(FLOW_STAGE)
    foreach variable {ECO_OUTPUT LIMITS_ROUND LIMITS_MODE GATE_DB GATE_CORNER GATE_MODE GATE_PERIOD} {
        if {[info exists ::env($variable)]} {
            append ::flow_trace_session _$::env($variable)
        }
    }
    if {$::flow_trace_session eq "eco"} {
        append ::flow_trace_session _route
    }
    proc ::flow_trace_leave {command code result operation} {
        if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
            return
        }
        set folder $::env(FLOW_BUILD)/trace/$::flow_trace_session
        file mkdir $folder
        set name [lindex $command 0]
        set file [format "%s/%03d_%s.odb" $folder [incr ::flow_trace_count] $name]
        write_db $file
        set digest [lindex [exec sha256sum $file] 0]
        set channel [open $::env(FLOW_BUILD)/trace/$::flow_trace_session.txt a]
        puts $channel [format "%03d %-24s %s" $::flow_trace_count $name $digest]
        close $channel
    }
    foreach command {detailed_placement optimize_mirroring improve_placement clock_tree_synthesis repair_clock_nets
            repair_design repair_timing repair_tie_fanout remove_buffers insert_buffer buffer_ports global_route
            detailed_route repair_antennas filler_placement remove_fillers global_connect extract_parasitics
            global_placement} {
        if {[llength [info commands $command]] > 0} {
            trace add execution $command leave ::flow_trace_leave
        }
    }
}
