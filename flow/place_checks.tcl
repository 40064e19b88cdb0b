# Placement checks of tcu

set_thread_count $::env(THREADS)
read_db $::env(DB)
source [file dirname [info script]]/timing.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "place_checks: FAIL $message"
    incr failures
}

# Check that every endpoint is constrained
puts "place_checks: constraints"
if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked paths"
}

# Check the macros against the L, the site grid and each other
puts "place_checks: macros"
set side [[$block getDieArea] xMax]
set half [expr {$side / 2}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    fail "found [llength $macros] macros, expected 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "$name is turned [$inst getOrient]"
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
        fail "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the row grid"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMax] > $half && [$box yMax] > $half} {
        fail "$name reaches into the notch"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name} {
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }
}

# Check the supplies
# Cells are not on their rows until legalization, so the grid check covers
# the grid, the macros and the taps, and the cells are checked pin by pin.
puts "place_checks: supplies"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid: $message"
    }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    fail "$floating supply pins are not connected"
}

puts "place_checks: $failures failures"
if {$failures > 0} {
    exit 1
}
