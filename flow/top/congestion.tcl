# Trial global route of the placed top, for its congestion report
# The database is not written back.

read_db $::env(PLACE_ODB)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

set report $::env(CONGESTION_REPORT)
catch {global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose} message
puts $message
