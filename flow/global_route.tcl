source flow/common.tcl
set_thread_count $route_threads
read_db $build/cts.odb
set ::clock_tree_built 1
read_timing func
read_stage_margins
set_propagated_clock [all_clocks]
set_flow_dont_use
set_wire_rc -clock -layer M5
set reports $build/reports

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_utilization $repair_max_utilization {*}$repair_design_args
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $hold_margin_ps \
  -max_buffer_percent $max_hold_buffer_pct
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/groute_hold.txt
puts "global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $build/global_route.odb
