source flow/common.tcl
read_db $build/global_place.odb
read_timing func
read_stage_margins
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR
# Case analysis hides the test controls from electrical repair, which would
# leave the scan enable net to every scan flop unbuffered. It is lifted for
# port buffering and repair_design alone.
estimate_parasitics -placement
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports -inputs -outputs
repair_design -max_utilization $repair_max_utilization {*}$repair_design_args
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}

# DETAILED PLACEMENT
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# SETUP REPAIR
# The first pass works on the total negative slack, the second on the worst
# paths alone.
estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
repair_timing -setup -max_utilization $repair_max_utilization -repair_tns 0 -max_passes 200 {*}$setup_repair_args
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
report_cell_usage -file $reports/place_cells.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $build/place.odb
