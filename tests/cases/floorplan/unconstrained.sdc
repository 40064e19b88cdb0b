# Functional constraints without the drain port's budget

set file [open constraints/tcu_func.sdc]
set text [read $file]
close $file
if {![regsub -line {^port_budget \S+ \d+ l2_\*$} $text {} text]} {
    error "the drain port's budget line was not found"
}
info script constraints/tcu_func.sdc
eval $text
