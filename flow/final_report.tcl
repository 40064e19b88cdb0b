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

# Find setup WNS at SS, setup TNS and hold WNS at FF, in ps
# find_timing_paths gives the worst path of each group, so the least slack
# among them is the WNS.
proc slack_figures {} {
    set setup_wns 1e9
    foreach path [find_timing_paths -path_delay max -corner ss] {
        set setup_wns [expr {min($setup_wns, [get_property $path slack])}]
    }
    set hold_wns 1e9
    foreach path [find_timing_paths -path_delay min -corner ff] {
        set hold_wns [expr {min($hold_wns, [get_property $path slack])}]
    }
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    return [list [format %.1f $setup_wns] [format %.1f $setup_tns] [format %.1f $hold_wns]]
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
