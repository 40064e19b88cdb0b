# Timing set-up for the placement stages

source $::env(BUILD)/tech/tech.tcl

# Read both corners
# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# and ignores.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
    foreach lib $tech(liberty,$corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the constraints
# Any STA warning here is a constraint that matches nothing or cannot apply,
# so it stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
    utl::error FLW 1 "[llength $sdc_warnings] warnings reading $::env(SDC)"
}

# Set wire RC and cells to avoid
source $tech(rc)
source $tech(margins)
# Cells without Liberty, such as taps and fill, are never used by the
# resizer, so only Liberty cells are named.
set dont_use {}
set file [open $tech(dont_use)]
foreach cell [split [read $file] "\n"] {
    if {$cell ne ""} {
        lappend dont_use {*}[get_lib_cells -quiet */$cell]
    }
}
close $file
set_dont_use $dont_use
