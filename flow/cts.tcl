source flow/common.tcl
set_thread_count $place_threads
read_db $build/place.odb
read_timing func
read_stage_margins
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. Their clock pins are taken off the net
# here and hung on the nearest register leaf once the tree is built.
set sram_clocks {}
foreach inst [instances_of $black_boxes] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_clocks $inst [$net getName]
  $iterm disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5, where the router puts the tree, in place
# of the platform's average of 51 ohm/um. Levels are balanced so that the
# branches behind the clock gates meet the free branches.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# SRAM LEAVES
proc nearest_leaf {source x y} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    # Leaves are named clknet_leaf_N_SOURCE, clknet_leaf_N_SOURCE_regs or
    # clknet_N_M__leaf_SOURCE.
    if {![regsub {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)} [$net getName] {} root]} {
      continue
    }
    if {$root ne $source && $root ne "${source}_regs"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

foreach {inst source} $sram_clocks {
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf $source $x $y]
  # A gated net too small for a tree of its own keeps the SRAM on the gate.
  if {$leaf eq ""} {
    set leaf [$block findNet $source]
  }
  $iterm connect $leaf
  puts "clock: [$inst getName] on [$leaf getName]"
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean register arrival, so the SDC is read again
# with the tree in place.
set ::clock_tree_built 1
read_timing func
read_stage_margins
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement -max_displacement $max_displacement

# LEAF BALANCING
if {[llength $clock_balance_clocks]} {
  source flow/clock_balance.tcl
  foreach clock $clock_balance_clocks {
    balance_leaves $clock
  }
  read_timing func
  read_stage_margins
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  detailed_placement -max_displacement $max_displacement
}

# SETUP AND HOLD REPAIR
# Hold is repaired with the test controls free, so that the shift paths
# through the scan inputs get their buffers too.
estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $hold_margin_ps \
  -max_buffer_percent $max_hold_buffer_pct
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement -max_displacement $max_displacement
mirror_cells
check_placement -verbose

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
