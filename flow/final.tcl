source flow/common.tcl
set_thread_count $route_threads
read_db $::env(DB)
set reports $build/reports

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/antennas.txt
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

# DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# EXTRACTION
# The SDC follows the parasitics, as sign-off reads them, so that the port
# budgets take sign-off's reference register (run 024).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/final.sdc

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_cell_usage -file $reports/final_cells.txt
report_design_area
report_clock_skew -digits 1
puts "extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
