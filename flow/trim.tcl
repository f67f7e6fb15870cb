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
# The router can stop with DRT-1231 on a pin of an untouched cell beside the
# changes (run 019, the SE pin of a rotator flop). That cell is then mirrored
# in its site, the wires of its nets are destroyed, and the route is run again.
# The error names no pin and the stage log is written late, so each attempt
# keeps its own log.
set mirrored {R0 MY MY R0 MX R180 R180 MX}
for {set attempt 1} {$touched && $attempt <= 4} {incr attempt} {
  set route_log $build/logs/trim_route_$attempt.log
  if {![catch {
    tee -file $route_log [list detailed_route \
      -output_drc $reports/trim_drc.rpt \
      -output_maze $build/logs/trim_maze.log \
      -droute_end_iter $detail_route_iterations \
      -or_seed 42 \
      -verbose 1]
  } message]} {
    break
  }
  set handle [open $route_log]
  set lines [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} [read $handle]]
  close $handle
  if {$attempt == 4 || ![llength $lines]} {
    fail "detailed route: $message"
  }
  set name [lindex $lines end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    fail "detailed route: $message, no instance $name"
  }
  $inst setOrient [dict get $mirrored [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "trim: route attempt $attempt stopped at [$inst getName], mirrored to [$inst getOrient], its nets are routed again"
}

write_db $build/trim.odb
