# Congestion estimate of tcu

# Route without Liberty loaded, which keeps the router's reports in the log.
# The guides are not saved, so 4_place.odb stays a placement.
set build $::env(BUILD)/tcu
set_thread_count $::env(THREADS)
read_db $build/4_place.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
