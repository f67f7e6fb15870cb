source flow/common.tcl
read_db $build/cts_unmirrored.odb

# MIRRORING
# The cells are mirrored in a session of their own, which make starts with a
# fixed environment. optimize_mirroring decides one buffer of the top by the
# process's environment and by what the session did before: in the clock
# tree stage's own session, four runs on one placed top mirrored 14,332 or
# 14,333 cells, and a session that reads the database changes its choice
# when one variable is added to its environment.
mirror_cells
check_placement -verbose

# CONSTRAINTS
set ::clock_tree_built 1
read_timing func
read_stage_margins
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_cell_usage -file $reports/cts_cells.txt
report_design_area
report_clock_skew -digits 1
foreach corner [dict keys $corners] {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 > $reports/cts_hold_$corner.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $build/cts.odb
