# Detailed router's violation reports

# Find a net by the name that the router's report gives
# The report keeps the escapes of a name with brackets.
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    return $net
}

# Violations of a router's report: nets, layer and box of each
# The report must list as many violations as the router counted, and every
# one of them must parse.
proc violation_report {report count} {
    set file [open $report]
    set text [read $file]
    close $file
    set pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set markers {}
    foreach {- srcs x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        set names {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
            lappend names $name
        }
        lappend markers [list $names $layer $x1 $y1 $x2 $y2]
    }
    set blocks [regexp -all {violation type:} $text]
    if {[llength $markers] != $blocks || $blocks != $count} {
        utl::error FLW 55 "$report lists $blocks violations and parses [llength $markers] of them, the router counted $count"
    }
    return $markers
}
