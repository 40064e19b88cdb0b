# Stage figures of tcu

# Count the cells, leaving out taps and fill
proc cell_count {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr cells
        }
    }
    return $cells
}

# Worst slack of one corner and check, in ps
# find_timing_paths gives the worst path of each group, so the least slack
# among them is the WNS.
proc corner_wns {corner delay} {
    set wns 1e9
    foreach path [find_timing_paths -path_delay $delay -corner $corner] {
        set wns [expr {min($wns, [get_property $path slack])}]
    }
    return [format %.1f $wns]
}

# Setup WNS at SS, setup TNS and hold WNS at FF, in ps
proc slack_figures {} {
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    return [list [corner_wns ss max] [format %.1f $setup_tns] [corner_wns ff min]]
}

# Setup and hold at both corners, as summary figures
proc corner_figures {} {
    return [list setup_wns_ff_ps [corner_wns ff max] hold_wns_ss_ps [corner_wns ss min] \
        hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]]
}

# Report the worst paths and electrical misses of a stage
proc report_stage_paths {prefix} {
    report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > ${prefix}_setup_paths.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > ${prefix}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# Write a stage summary, one figure a line
proc write_summary {path figures} {
    set file [open $path w]
    foreach {name value} $figures {
        puts $file "$name $value"
    }
    close $file
    puts "summary: [join $figures { }]"
    puts "summary: written to $path"
}
