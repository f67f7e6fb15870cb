source flow/common.tcl
source flow/route_changes.tcl
set_thread_count $route_threads
# The routed database: the route stage's, or at the top the clock wire
# stage's.
read_db $::env(DB)
set ::clock_tree_built 1
read_timing func
read_stage_margins
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/trim_routed.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
puts "routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set masters_before [cell_masters]
remove_fillers
set cells_before [llength [$block getInsts]]
set signatures_before [net_signatures]
global_route -start_incremental

# CLOCK LEAVES
# The leaves are measured on the routed parasitics at SS and FF, each corner
# in a session of its own, and reported. They are not trimmed here: on the
# routed top of run 013, delay buffers on the early leaves brought the SS
# spread from 151 to 79 ps but lost 56 ps of setup, since every buffer below
# the common part of the tree takes the 5% derate at both ends of a path.
proc read_leaves {file} {
  set leaves {}
  set handle [open $file]
  foreach line [split [read -nonewline $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "step"} {
      continue
    }
    lassign $fields clock kind name arrival
    dict set leaves [list $clock $kind $name] $arrival
  }
  close $handle
  return $leaves
}

foreach corner {ss ff} {
  set leaves [read_leaves $reports/trim_leaves_$corner.tsv]
  foreach clock $clock_balance_clocks {
    set arrivals [lsort -real [lmap key [lsearch -all -inline -index 0 [dict keys $leaves] $clock] {dict get $leaves $key}]]
    if {![llength $arrivals]} {
      fail "no leaves of $clock measured at $corner"
    }
    puts [format "clock leaves %s at %s: %d, %.1f to %.1f ps, spread %.1f ps" $clock $corner \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# REPAIR
# Nets that this stage splits have no parasitics until they are routed, so
# long wires are left to the placed stages and only slew and load are
# repaired here.
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_utilization $repair_max_utilization {*}[dict remove $repair_design_args -max_wire_length]
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $hold_margin_ps \
  -max_buffer_percent $max_hold_buffer_pct
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}

# ECO PLACEMENT AND ROUTING
place_changes $masters_before
set added [expr {[llength [$block getInsts]] - $cells_before}]
fill_changes
set touched [unroute_changes $signatures_before]
puts "trim: $added cells added, $touched nets routed again"
route_changes trim $touched

write_db $build/trim.odb
