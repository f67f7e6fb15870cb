source flow/common.tcl
source flow/clock_balance.tcl
set_thread_count $place_threads
read_db $build/place.odb
read_timing func
read_stage_margins
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $out
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A clock gate is told from a register by its output, which drives clock
# pins.
proc gated_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        return $net
      }
    }
  }
  return ""
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. Their clock pins are taken off the net
# here and hung on the nearest register leaf once the tree is built.
set sram_clocks {}
foreach inst [instances_of $black_boxes] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $inst [[$iterm getNet] getName]
  $iterm disconnect
}

# CLOCK REGIONS
# The top's registers lie in the strips around the lane row, which an H-tree
# over the whole core serves with unequal branches. Each strip gets a root
# of its own, at the centre of its sinks, and a tree of its own below it.
# The north and south strips are split at the middle of the lane row.
set lanes [instances_of $hardened_blocks]
set row_left [[[lindex $lanes 0] getBBox] xMin]
set row_right [[[lindex $lanes end] getBBox] xMax]
set row_bottom [[[lindex $lanes 0] getBBox] yMin]
set row_top [[[lindex $lanes 0] getBBox] yMax]
set row_middle [expr {($row_left + $row_right) / 2}]

proc clock_region {x y} {
  global row_right row_top row_middle
  if {$x > $row_right} {
    return east
  }
  set half [expr {$x < $row_middle ? "west" : "east"}]
  return [expr {$y > $row_top ? "north_$half" : "south_$half"}]
}

# The lanes come off the net too, since their flops lie a view's insertion
# delay behind their clock pins.
set clock_net [[$block findBTerm clk] getNet]
set lane_pins {}
foreach lane $lanes {
  set iterm [$lane findITerm clk]
  $iterm disconnect
  lappend lane_pins $iterm
}

set regions {}
foreach iterm [$clock_net getITerms] {
  dict lappend regions [clock_region {*}[pin_centre $iterm]] $iterm
}

# TRUNK
# A hub at the clock pin feeds the south roots, the lanes, a riser over the
# lane row on M7 to a north hub, and an east hub at the foot of the east
# strip. Region roots start at their sinks' centre.
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x
set south_y [expr {([$core yMin] + $row_bottom) / 2}]
set north_y [expr {($row_top + [$core yMax]) / 2}]
set east_x [expr {($row_right + [$core xMax]) / 2}]
set hub_net [add_clock_buffer clktrunk_hub $clock_trunk_buffer $clock_net $pin_x $south_y]
set trunk_nets [dict create \
  south_west $hub_net \
  south_east $hub_net \
  north_west [add_clock_buffer clktrunk_north $clock_trunk_buffer $hub_net $pin_x $north_y] \
  east [add_clock_buffer clktrunk_east $clock_trunk_buffer $hub_net $east_x $south_y]]
dict set trunk_nets north_east [dict get $trunk_nets north_west]

set region_pins {}
set region_nets {}
dict for {region iterms} $regions {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $iterms]
  set net [add_clock_buffer clkroot_$region $clock_root_buffer [dict get $trunk_nets $region] \
    [expr {$x / $count}] [expr {$y / $count}]]
  move_loads $iterms $net
  lappend region_nets [$net getName]
  dict set region_pins $region [lmap iterm $iterms {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  puts [format "clock region %s: %d sinks, root at %.1f %.1f um" $region $count \
    [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# The lanes hang in pairs on two buffers of equal wire, fed from the middle.
set x 0.0
foreach iterm $lane_pins {
  set x [expr {$x + [lindex [pin_centre $iterm] 0]}]
}
set lane_net [add_clock_buffer clktrunk_lanes $clock_root_buffer $hub_net [expr {$x / [llength $lane_pins]}] $south_y]
foreach side {west east} pair [list [lrange $lane_pins 0 1] [lrange $lane_pins 2 3]] {
  set x [expr {([lindex [pin_centre [lindex $pair 0]] 0] + [lindex [pin_centre [lindex $pair 1]] 0]) / 2}]
  move_loads $pair [add_clock_buffer clktrunk_lanes_$side $clock_trunk_buffer $lane_net $x $south_y]
}
detailed_placement -max_displacement $max_displacement

# CLOCK TREE
# Clock wires are estimated on M5, where the router puts the tree, in place
# of the platform's average of 51 ohm/um. The builder works below the region
# roots and the clock gates only, and the trunk above them is balanced by
# measurement.
set gate_nets {}
set clock_gates {}
dict for {region iterms} $regions {
  foreach iterm $iterms {
    set net [gated_net [$iterm getInst]]
    if {$net ne ""} {
      dict set gate_nets [$net getName] [list $region [[$iterm getInst] getName]]
      dict set clock_gates [[$iterm getInst] getName] $region
    }
  }
}
set_wire_rc -clock -layer M5
set hclk_net [[$block findBTerm hclk] getNet]
clock_tree_synthesis \
  -clk_nets [join [concat $region_nets [dict keys $gate_nets] [$hclk_net getName]]] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM LEAVES
# Leaves are named clknet_leaf_N_ROOT or clknet_N_M__leaf_ROOT. An SRAM that
# hung on the main clock takes the nearest leaf of any region.
proc nearest_leaf {roots x y} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {![regsub {^clknet_(leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)} [$net getName] {} root]} {
      continue
    }
    if {[lsearch -exact $roots $root] < 0 && [lsearch -exact $roots [string map {_regs {}} $root]] < 0} {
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
  set roots [expr {$source eq [$clock_net getName] ? $region_nets : [list $source]}]
  set leaf [nearest_leaf $roots {*}[pin_centre $iterm]]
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

# TRUNK BALANCE
# Delay buffers go ahead of a clock gate whose branch is early against the
# rest of its region, then ahead of the root of a region that is early
# against the latest one, so that each buffer is shared by a whole branch.
# The lanes are aimed at the same target less the insertion delay of their
# view. Arrivals are the SS estimates.
proc sinks_below {net} {
  set sinks {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::clock_gates [$inst getName]] || [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [[$output getNet] getName]]
        }
      }
    } else {
      lappend sinks [format %s/%s [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc balance_branches {label branches} {
  global block dbu clock_balance_buffer clock_balance_tolerance_ps clock_balance_rounds
  set inserted 0
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {name branch} $branches {
      lassign $branch pin sinks extra
      dict set means $name [expr {[mean [lmap sink $sinks {get_property [get_pins $sink] arrival_max_rise}]] + $extra}]
    }
    # The target is set once, since each buffer loads the net above it.
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early 0
    dict for {name value} $means {
      if {$value >= $target - $clock_balance_tolerance_ps} {
        continue
      }
      incr early
      set pin [lindex [dict get $branches $name] 0]
      set iterm [$block findITerm $pin]
      lassign [[$iterm getInst] getLocation] x y
      incr ::clock_balance_inserted
      set buffer clkbal_$::clock_balance_inserted
      insert_buffer -buffer_cell $clock_balance_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr inserted
    }
    detailed_placement -max_displacement $::max_displacement
    puts [format "clock balance %s round %d: target %.1f ps, %d of %d branches early, %.1f to %.1f ps" $label $round \
      $target $early [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {!$early} {
      break
    }
  }
  return $inserted
}

set clock_balance_inserted 0
dict for {region pins} $region_pins {
  set regs_net [$block findNet clkroot_${region}_net_regs]
  if {$regs_net eq "NULL"} {
    continue
  }
  # The tree builder splits a root with clock gates below it, and its
  # register half starts at one buffer.
  set branches {}
  foreach iterm [$regs_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      dict set branches registers [list $driver/A [sinks_below [$regs_net getName]] 0.0]
    }
  }
  dict for {net owner} $gate_nets {
    lassign $owner gate_region gate
    if {$gate_region eq $region} {
      dict set branches $gate [list $gate/CLK [sinks_below $net] 0.0]
    }
  }
  balance_branches $region $branches
}

set branches {}
dict for {region pins} $region_pins {
  dict set branches $region [list clkroot_$region/A [sinks_below clkroot_${region}_net] 0.0]
}
set lane_insertion [block_insertion [[[lindex $lanes 0] getMaster] getName]]
dict set branches lanes [list clktrunk_lanes/A [lmap iterm $lane_pins {format %s/clk [[$iterm getInst] getName]}] $lane_insertion]
balance_branches trunk $branches
puts "clock balance: $clock_balance_inserted buffers"

# CONSTRAINTS ON THE BALANCED TREE
read_timing func
read_stage_margins
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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
write_db $build/cts_unmirrored.odb
