source flow/common.tcl
set_thread_count $route_threads
read_db $build/route.odb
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

# NET SIGNATURES
# A net is routed again when any of its pins changed, moved or changed
# master.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set cells_before [llength [$block getInsts]]
set signatures_before [net_signatures]
global_route -start_incremental

# CLOCK TRIM
# The leaf balance of the tree stage was made on estimated wires. Each leaf
# still early at SS on the routed parasitics gets the number of delay buffers
# that brings it nearest the target there, SS being measured in a session of
# its own. FF is measured too but not balanced, because a branch of wire and
# a branch of buffers cannot meet at both corners, and trimming for both left
# leaves 90 ps early at SS on the top of run 013. Hold at FF is repaired by
# buffers below.
proc read_leaves {file} {
  set leaves {}
  set steps {}
  set handle [open $file]
  foreach line [split [read -nonewline $handle] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "step"} {
      dict set steps [lindex $fields 1] [lindex $fields 2]
      continue
    }
    lassign $fields clock kind name arrival
    dict set leaves [list $clock $kind $name] $arrival
  }
  close $handle
  return [list $leaves $steps]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc chain_ahead {kind name count} {
  global block dbu clock_balance_buffer trimmed
  if {$kind eq "net"} {
    set net [get_nets $name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    if {[llength $leaf] && [regexp {^(BUF|CKINV|INV)} [get_property $leaf ref_name]]} {
      set loads [get_pins -of_objects $leaf -filter "direction == input"]
    }
  } else {
    set loads [get_pins $name]
  }
  set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set net [get_nets -of_objects [lindex $loads 0]]
    incr trimmed
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_full_name $net] -load_pins $loads \
      -location [lmap value $location {expr {double($value) / $dbu}}] \
      -buffer_name clktrim_${trimmed} -net_name clktrim_net_${trimmed}
    # With a single load the buffer may take a name of the tool's own, so the
    # next one goes ahead of whatever now drives the load.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

set trimmed 0
if {[llength $clock_balance_clocks]} {
  lassign [read_leaves $reports/trim_leaves_ss.tsv] slow slow_steps
  lassign [read_leaves $reports/trim_leaves_ff.tsv] fast fast_steps
  foreach clock $clock_balance_clocks {
    set keys [lsearch -all -inline -index 0 [dict keys $slow] $clock]
    set fraction [expr {$clock_balance_percentile / 100.0}]
    set slow_target [percentile [lmap key $keys {dict get $slow $key}] $fraction]
    set fast_target [percentile [lmap key $keys {dict get $fast $key}] $fraction]
    set slow_step [dict get $slow_steps $clock]
    set fast_step [dict get $fast_steps $clock]
    set early 0
    foreach key $keys {
      set slow_gap [expr {$slow_target - [dict get $slow $key]}]
      if {$slow_gap <= $clock_balance_tolerance_ps} {
        continue
      }
      set count [expr {min(8, int(round($slow_gap / $slow_step)))}]
      if {$count} {
        incr early
        lassign $key clock kind name
        chain_ahead $kind $name $count
      }
    }
    puts [format "clock trim %s: targets %.1f ps at SS and %.1f ps at FF, steps %.1f and %.1f ps, %d of %d leaves trimmed" \
      $clock $slow_target $fast_target $slow_step $fast_step $early [llength $keys]]
  }
}
puts "clock trim: $trimmed buffers"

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

# ECO PLACEMENT
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
filler_placement $filler_cells
global_connect
check_placement -verbose

# ECO ROUTING
set signatures_after [net_signatures]
set touched 0
dict for {name pins} $signatures_after {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "trim: $added cells added, $touched nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_trim.rpt
if {$touched} {
  detailed_route \
    -output_drc $reports/trim_drc.rpt \
    -output_maze $build/logs/trim_maze.log \
    -droute_end_iter $detail_route_iterations \
    -or_seed 42 \
    -verbose 1
}

write_db $build/trim.odb
