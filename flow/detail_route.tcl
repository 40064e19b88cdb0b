# Detailed route of tcu

set build $::env(BUILD)/tcu
set reports $build/reports
set start [clock seconds]
set_thread_count $::env(THREADS)
read_db $build/6_1_grt.odb
source [file dirname [info script]]/final_report.tcl

# Route in detail along the global route's guides
# The router stops after 30 iterations, so that a stage that does not converge
# still ends with a database whose violations can be read and repaired. In run
# route-3 the count fell to 33 by iteration 13 and then rose and fell around
# the notch's inner corner until the run was stopped at iteration 20.
detailed_route -output_drc $reports/drt_violations.rpt -drc_report_iter_step 5 -droute_end_iter 30 \
    -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "route: detailed route left $violations violations"
write_db $build/6_2_route.odb
write_summary $reports/detailed_route_drc.txt [list drc $violations runtime_s [expr {[clock seconds] - $start}]]
