source flow/common.tcl
source flow/scan.tcl
set_thread_count $route_threads
read_db $::env(DB_IN)
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set prefix eco_[string tolower $::env(REV)]

# BASE NETLIST
# Fill, decaps and taps carry no signal, so they stay out of the dump.
set dump [open $build/eco_base.tsv w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set direction [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    lappend pins "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  if {![llength $pins]} {
    continue
  }
  puts $dump "inst\t[$inst getName]\t[[$inst getMaster] getName]"
  puts $dump [join $pins \n]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
close $dump

# NETLIST DIFFERENCE
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files [cell_liberty $group $vt SS]
  }
}
puts [exec python3 flow/eco_netlist.py --base $build/eco_base.tsv --netlist $::env(NETLIST) \
  --liberty {*}$liberty_files --prefix $prefix --out $build/eco_changes.tsv]

# BEFORE
proc physical_only {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![physical_only $inst]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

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

set states_before [cell_states]
remove_fillers
set signatures_before [net_signatures]
global_route -start_incremental

# NETLIST CHANGES
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "eco: net $name is missing"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: instance $name is missing"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "eco: master $name is missing"
  }
  return $master
}

set added_cells {}
set new_flops {}
set copies {}
set released {}
set endpoints {}
set handle [open $build/eco_changes.tsv]
foreach line [split [read -nonewline $handle] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields kind name master
      lappend added_cells [odb::dbInst_create $block [find_master $master] $name]
    }
    connect {
      lassign $fields kind name pin net
      [[find_inst $name] findITerm $pin] connect [find_net $net]
    }
    flop {
      lassign $fields kind name master data output clock
      set flop [odb::dbInst_create $block [find_master $master] $name]
      [$flop findITerm D] connect [find_net $data]
      [$flop findITerm QN] connect [find_net $output]
      lappend added_cells $flop
      lappend new_flops [list $flop $clock]
    }
    reconnect {
      lassign $fields kind name pin net
      set iterm [[find_inst $name] findITerm $pin]
      lappend released [[$iterm getNet] getName]
      lappend endpoints $name/$pin
      $iterm disconnect
      $iterm connect [find_net $net]
    }
    port {
      lassign $fields kind name net
      set bterm [$block findBTerm $name]
      lappend released [[$bterm getNet] getName]
      $bterm disconnect
      $bterm connect [find_net $net]
    }
    copies {
      dict set copies [lindex $fields 1] [lrange $fields 2 end]
    }
  }
}
close $handle

# DEAD LOGIC
# Gates whose outputs drive nothing after the reconnection go, back through
# their fan-in, up to registers and macros. Nets are held by name, since
# several pins may release one net.
while {[llength $released]} {
  set net [$block findNet [lindex $released end]]
  set released [lrange $released 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend released [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# PLACEMENT HINTS
# Each new cell starts at the mean of the placed cells on its nets, leaving
# out nets of many pins where it can, and legalization then finds it free
# space nearby.
proc place_hint {inst limit} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    return 0
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

foreach limit {24 24 24 24 1000000} {
  foreach inst $added_cells {
    if {[$inst getPlacementStatus] eq "NONE" || $limit == 24} {
      place_hint $inst $limit
    }
  }
}
foreach inst $added_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "eco: [$inst getName] has no placed neighbour"
  }
}

# CLOCK AND SCAN OF NEW FLOPS
# A new flop takes the clock leaf of the nearest flop under the same clock
# source, and enters the scan chain of the nearest flop under the same root
# ahead of it. Its SI takes that flop's SI net and its QN feeds that SI pin,
# as the stitching of the flow connects every SI to a QN.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return "inst [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set existing_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $added_cells} {
    lappend existing_flops $inst
  }
}
foreach entry $new_flops {
  lassign $entry flop clock
  set nearest_leaf NULL
  set nearest_chain NULL
  foreach inst $existing_flops {
    if {[clock_source [$inst findITerm CLK]] eq $clock} {
      if {$nearest_leaf eq "NULL" || [distance $flop $inst] < [distance $flop $nearest_leaf]} {
        set nearest_leaf $inst
      }
    }
  }
  if {$nearest_leaf eq "NULL"} {
    fail "eco: no flop is clocked from $clock for [$flop getName]"
  }
  set root [clock_root [$nearest_leaf findITerm CLK]]
  foreach inst $existing_flops {
    if {[clock_root [$inst findITerm CLK]] eq $root && [[$inst findITerm SI] getNet] ne "NULL"} {
      if {$nearest_chain eq "NULL" || [distance $flop $inst] < [distance $flop $nearest_chain]} {
        set nearest_chain $inst
      }
    }
  }
  [$flop findITerm CLK] connect [[$nearest_leaf findITerm CLK] getNet]
  set scan_input [$nearest_chain findITerm SI]
  [$flop findITerm SI] connect [$scan_input getNet]
  [$flop findITerm SE] connect [[$nearest_chain findITerm SE] getNet]
  $scan_input disconnect
  $scan_input connect [[$flop findITerm QN] getNet]
  lappend endpoints [$flop getName]/SI [$nearest_chain getName]/SI
  puts "eco: [$flop getName] on leaf [[[$flop findITerm CLK] getNet] getName], ahead of [$nearest_chain getName] in the chain"
}

# LEGALIZATION
# Only new and resized cells may move.
proc legalize_new {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new $added_cells

# NEAREST COPIES
# A new cell that reads a net with copies of equal value, such as a level of
# the core reset's buffer tree, takes the copy whose driver is nearest to it,
# so that its wire does not load the root of the tree (run 023: the threshold
# flops' reset on the core reset flop's own output cost 98 ps of setup on
# the register file's clock gate).
proc driver_distance {net inst} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] x1 y1
  lassign [$inst getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set rehung 0
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || ![dict exists $copies [$net getName]]} {
      continue
    }
    set best $net
    # A copy that the dead logic took away is gone.
    foreach name [dict get $copies [$net getName]] {
      set other [$block findNet $name]
      if {$other eq "NULL" || [$other getSigType] ni {SIGNAL} || [llength [$other getBTerms]]} {
        continue
      }
      if {[driver_distance $other $inst] < [driver_distance $best $inst]} {
        set best $other
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
puts "eco: $rehung new cell inputs moved to a nearer copy of their net"

# PARASITICS
# The base's routed parasitics time every net that the ECO left as it was.
# A base net that gained or lost a pin is dropped from them, since its old
# network lacks the new branch: in run 025 the phase-error path was timed at
# +19.9 ps here and came out at -130.1 ps routed, through a base gate whose
# net now reached the new cells. Such nets, and the new ones, are timed on
# an RC tree of their pins until they are routed (wire_spef): on run 027's
# top that gave -121.0 ps on the phase-error path, routed at -130.1 ps,
# where the wire capacitance of the pins' bounding box alone gave -112.7 ps
# (run 030). Clock nets keep their network, since a leaf that lost all its
# wire would clock its flops early. The SDC follows the parasitics, as
# sign-off reads them.
set changed_nets [open $build/eco_changed_nets.txt w]
set estimated {}
set signatures_now [net_signatures]
dict for {name pins} $signatures_before {
  if {![dict exists $signatures_now $name]} {
    puts $changed_nets $name
  }
}
dict for {name pins} $signatures_now {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
    continue
  }
  if {[[$block findNet $name] getSigType] ne "SIGNAL"} {
    continue
  }
  puts $changed_nets $name
  dict set estimated $name 1
}
close $changed_nets
puts [exec python3 flow/spef_drop.py --spef [file rootname $::env(DB_IN)].spef \
  --nets $build/eco_changed_nets.txt --out $build/eco_base.spef]
set modelled [wire_spef [lmap name [dict keys $estimated] {$block findNet $name}] $build/eco_wires.spef \
  $eco_wire_ohm_per_um $eco_wire_cap_ff_per_um]
puts "eco: $modelled changed nets timed on a wire model"
exec cat $build/eco_base.spef $build/eco_wires.spef > $build/eco_timed.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/eco_timed.spef
}
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]

# The nets that the repair below adds take the wire capacitance of their
# pins' bounding box.
proc estimate_wire_loads {} {
  global block estimated signatures_before
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $estimated $name] || [dict exists $signatures_before $name]} {
      continue
    }
    incr count [bounding_box_load $net]
  }
  return $count
}
puts "eco: wire loads on [estimate_wire_loads] nets without parasitics"

# REPAIR
# The changed endpoints, with the scan inputs that the new flops feed and
# take, are timed with the new nets unwired. Repair runs only when one of
# them fails or a pin is over its slew or load limit, and the routed
# parasitics keep it to those paths.
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend endpoints "[$load_inst getName]/D"
        }
      }
    }
  }
}
foreach entry $new_flops {
  lappend endpoints "[[lindex $entry 0] getName]/D"
}
set endpoints [lsort -unique $endpoints]
set handle [open $build/eco_endpoints.txt w]
puts $handle [join $endpoints \n]
close $handle

# A reconnected cell that a later change left without loads is gone.
proc endpoint_slack {label} {
  global block endpoints
  set worst_setup 1e30
  set worst_hold 1e30
  foreach pin $endpoints {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      if {[$block findInst [file dirname $pin]] ne "NULL"} {
        fail "eco: endpoint $pin is not timed"
      }
      continue
    }
    set worst_setup [expr {min($worst_setup, [get_property $found slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $found slack_min])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: %s, %d changed endpoints, worst setup %.1f ps, worst hold %.1f ps, %d slew or load violations" \
    $label [llength $endpoints] $worst_setup $worst_hold $electrical]
  return [list $worst_setup $worst_hold $electrical]
}
lassign [endpoint_slack estimate] worst_setup worst_hold electrical
# Setup is repaired only when a changed endpoint fails it, since the repair
# works on every failing endpoint of the design (run 023: on the base's own
# misses it resized 85 cells).
if {$worst_setup < 0 || $worst_hold < 0 || $electrical} {
  foreach port $case_held_ports {
    unset_case_analysis [get_ports $port]
  }
  # Only the nets that the ECO changed are buffered here. The base's own
  # nets stay as routed: in run 024 the length rule split two scan nets of
  # the base (216 um each, within the slew limit as revision A routed them),
  # and the split nets, routed again, came out at 363 and 349 ps of slew.
  set kept {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
      set net [$block findNet $name]
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept $net
      }
    }
  }
  repair_design -max_utilization $repair_max_utilization {*}$repair_design_args
  foreach net $kept {
    $net setDoNotTouch 0
  }
  puts "eco: [llength $kept] unchanged nets of the base kept out of the slew and length repair"
  foreach port $case_held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  if {$worst_setup < 0} {
    repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
  }
  if {$worst_hold < 0} {
    foreach port $case_held_ports {
      unset_case_analysis [get_ports $port]
    }
    repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $hold_margin_ps \
      -max_buffer_percent $max_hold_buffer_pct
    foreach port $case_held_ports {
      set_case_analysis 0 [get_ports $port]
    }
  }
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical_only $inst]} {
      continue
    }
    if {![dict exists $states_before $name] || [lindex [dict get $states_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
    }
  }
  legalize_new $repaired
  puts "eco: wire loads on [estimate_wire_loads] nets without parasitics"
  endpoint_slack "estimate after repair"
}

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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
# The router would find access points for the changed cells alone and index
# them again per master, which leaves old cells of those masters with none
# (DRT-1231 once a rip-up reaches one). All are cleared, so that it finds
# them again for every cell.
set pin_access {}
foreach inst [$block getInsts] {
  dict set pin_access [$inst getMaster] [$inst getPinAccessIdx] 1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {master indices} $pin_access {
  foreach index [dict keys $indices] {
    if {$index >= 0} {
      $master clearPinAccess $index
    }
  }
}
set message [route_detailed eco]
if {$message ne ""} {
  fail "detailed route: $message"
}

# CHANGE REPORT
set states_after [cell_states]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $states_after {
  if {![dict exists $states_before $name]} {
    incr added
    continue
  }
  lassign [dict get $states_before $name] master location orient
  if {[lindex $state 0] ne $master} {
    incr resized
  }
  if {[lrange $state 1 2] ne [list $location $orient]} {
    incr moved
  }
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
  }
}
set summary [format "eco %s: %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
  $::env(REV) $added $removed $resized $moved $touched]
puts $summary
set report [open $reports/eco_changes.txt w]
puts $report $summary
close $report

# The routed ECO; routed_repair.tcl times it on its own parasitics.
write_db $build/eco_routed.odb
