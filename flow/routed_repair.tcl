source flow/common.tcl
source flow/route_changes.tcl
set_thread_count $route_threads

# ROUTED REPAIR
# A routed database timed on its own extracted parasitics: the top after its
# trim, and each ECO after its route. The ECO stage times its new nets by
# estimates, and its base nets that gain a load by the base's parasitics,
# which lack the new branch (run 023: three pins over the slew limit at
# sign-off, one of them an old wire buffer whose net took new loads). New
# registers also move the mean clock arrival that the port budgets follow
# (run 023: hold on rx_data[69] from +4.1 to -2.3 ps at SS).
set step $::env(STEP)
read_db $::env(DB)
set ::clock_tree_built 1
# Parasitics ahead of the SDC, as sign-off reads them, so that the port
# budgets take the reference register that sign-off takes (run 024).
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SPEF)
}
read_timing func
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]
set reports $build/reports

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "$step: routed, worst setup %.1f ps, worst hold %.1f ps, %d slew or load violations" \
  $worst_setup $worst_hold $electrical]
report_check_types -max_slew -max_capacitance -violators > $reports/${step}_routed_electrical.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/${step}_routed_hold.txt

# PORT HOLD
# In this session only, the inputs listed in the settings take their hold
# budget earlier by the extra margin, so that the repair leaves them met in
# flat timing too. The SDC's own -min 0 is replaced on the same reference
# register, and sign-off reads the SDC as written.
if {[llength $port_hold_ports]} {
  set ports [get_ports $port_hold_ports]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_extra_ps}] $ports
  set worst_hold [sta::worst_slack -min]
  puts [format "$step: %d inputs held %.1f ps earlier, worst hold %.1f ps" \
    [llength $ports] $port_hold_extra_ps $worst_hold]
}

if {$worst_setup >= 0 && $worst_hold >= $routed_hold_margin_ps && !$electrical} {
  puts "$step: nothing to repair"
  file copy -force $::env(DB) $::env(OUT)
  exit
}

set masters_before [cell_masters]
remove_fillers
set cells_before [llength [$block getInsts]]
set signatures_before [net_signatures]
global_route -start_incremental

# Slew and load on the routed parasitics; long wires are left as routed.
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_utilization $repair_max_utilization {*}[dict remove $repair_design_args -max_wire_length]
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
if {$worst_setup < 0} {
  repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
}
if {$worst_hold < $routed_hold_margin_ps} {
  foreach port $case_held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $routed_hold_margin_ps \
    -max_buffer_percent $max_hold_buffer_pct
  foreach port $case_held_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

place_changes $masters_before
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
fill_changes
set touched [unroute_changes $signatures_before]
set summary "$step: $added cells added, $resized resized, $touched nets routed again"
puts $summary
set report [open $reports/$step.txt w]
puts $report $summary
close $report
route_changes $step $touched

write_db $::env(OUT)
