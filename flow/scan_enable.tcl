# Scan enable tree

# Rebuild the buffer tree from the scan_en port buffer to the SE and SI pins
# Repair resizes thousands of scan flops, and while one net reaches all their
# SE pins each resize reduces that net's whole RC tree again, which took most
# of the run. The tree is therefore rebuilt alone, ahead of other repair, with
# the case analysis lifted so that the resizer treats scan_en as a signal.
proc repair_scan_enable {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_en] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]

    # Find the tree's buffers from the scan pins up
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm SE] getNet] [[$inst findITerm SI] getNet]
        }
    }
    set pending [lsort -unique $pending]
    set buffers {}
    while {[llength $pending] > 0} {
        set driver [[lindex $pending 0] getFirstOutput]
        set pending [lrange $pending 1 end]
        if {$driver eq "NULL" || [$driver getInst] eq $port_buffer} {
            continue
        }
        set inst [$driver getInst]
        if {[lsearch -exact $buffers [$inst getName]] < 0} {
            lappend buffers [$inst getName]
            lappend pending [[$inst findITerm A] getNet]
        }
    }
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
    }

    # Repair that one net
    set tree [get_nets [[[$port_buffer findITerm Y] getNet] getName]]
    unset_case_analysis [get_ports scan_en]
    set_dont_touch [get_nets *]
    unset_dont_touch $tree
    repair_design
    unset_dont_touch [get_nets *]
    set_case_analysis 0 [get_ports scan_en]
    puts "scan_enable: [llength $buffers] buffers removed, [llength [get_pins -of_objects $tree]] pins on the rebuilt root net"
}
