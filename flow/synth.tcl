# TCU synthesis

yosys -import
set start [clock milliseconds]

set build $::env(BUILD)
set out $build/tcu
set reports $out/reports
file mkdir $reports
source $build/tech/tech.tcl

proc progress {message} {
    puts "synth: $message"
    flush stdout
}

# Read cells and macros as black boxes
set liberty $tech(cell_liberty,ss)
set seq_lvt [lsearch -inline -glob $liberty *_SEQ_LVT_*]
set macro_liberty $tech(macro_liberty)
progress "reading Liberty"
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty {*}$macro_liberty

# Read the RTL
set rtl_list $::env(RTL_LIST)
progress "reading RTL from $rtl_list"
read_slang -D SYNTHESIS --top tcu --ignore-assertions -f $rtl_list
hierarchy -check -top tcu

# Elaborate and flatten
# The generic gate mapping and the kit's full-adder map are skipped, since
# both give slower logic at 800 MHz on ASAP7 than the Liberty pass below.
progress "coarse synthesis"
synth -top tcu -flatten -noabc
opt -purge

# Stop on latches
select -assert-none t:\$_DLATCH*

# Name registers after their RTL signals
# Split the register buses first, so that each flop takes the name of its
# own bit (valid_q[3] rather than a generated name).
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Map flops in LVT
progress "mapping flops"
dfflibmap -liberty $seq_lvt
opt

# Map logic for delay at the SS corner
# ABC sees each net that leaves it as driven by BUFx2 and loaded by about four
# gate inputs. The HB delay cells stay out of the mapping for hold repair.
set delay_target 1250
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set abc_script "+&get,-n;&st;&dch;&nf,{D};&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&st;&syn2;&if,-g,-K,6;&synch2;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
set liberty_args {}
foreach lib $liberty {
    lappend liberty_args -liberty $lib
}
progress "mapping logic, target $delay_target ps"
setundef -zero
abc -script $abc_script {*}$liberty_args -dont_use HB* -constr $constr -D $delay_target
opt_clean -purge

# Tie constants and buffer pass-through nets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Write the netlist
progress "writing $out/1_synth.v"
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Count cells
proc count {pattern} {
    set names [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]
    return [llength [lsearch -all -inline -not -exact $names {}]]
}
set macros 0
foreach name $tech(macros) {
    incr macros [count $name]
}
set cells [expr {[count *] - $macros}]
set buffers [count BUFx*]
set inverters [count INVx*]
set flops [expr {[count DFF*] + [count SDF*]}]
set gates [count ICG*]
set shares {}
foreach vt $tech(vt) suffix {L R SL} {
    lappend shares [format "%s %.1f%%" $vt [expr {100.0 * [count *_ASAP7_75t_$suffix] / $cells}]]
}
foreach lib $macro_liberty {
    lappend liberty_args -liberty $lib
}
set stat [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module '\\tcu':\s*([0-9.]+)} $stat -> area
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Write the report
set file [open $reports/synth_stat.txt w]
puts $file "Synthesis of tcu for $delay_target ps at SS"
puts $file ""
puts $file [format "%-22s %d" "cells" $cells]
puts $file [format "%-22s %d" "buffers" $buffers]
puts $file [format "%-22s %d" "inverters" $inverters]
puts $file [format "%-22s %d" "flops" $flops]
puts $file [format "%-22s %d" "clock gates" $gates]
puts $file [format "%-22s %d" "macros" $macros]
puts $file [format "%-22s %s" "area um2" $area]
puts $file [format "%-22s %s" "Vt share" [join $shares ", "]]
puts $file [format "%-22s %.0f" "run time s" $seconds]
puts $file ""
puts $file $stat
close $file
progress "cells $cells, flops $flops, buffers $buffers, area $area um2, [join $shares {, }], $seconds s"
