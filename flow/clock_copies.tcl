# CLOCK WIRES
# A leaf of the tree builder can reach registers far from its driver: on the
# routed top of run 022 the register file's gated clock hung up to 120 um of
# wire on one buffer, and its flops saw 175 ps of slew at TT against 60 ps.
# Here, on the routed database and at the typical corner that the limit is
# given at, every leaf with a register clock pin over the limit keeps the
# loads within reach of its driver, and the rest are grouped by distance,
# each group on a copy of the driver at its centre. A copy takes the driver's
# input, so that its loads keep the number of buffers ahead of them, and one
# further than the feed length from there is fed through repeaters on the
# way. Far loads of leaves fed from one net are grouped together. Leaves
# within the limit are not touched, so the rest of the tree keeps its
# balance.

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc add_wire_buffer {master net x y} {
  global block dbu
  incr ::clock_wire_count
  set name clkwire_$::clock_wire_count
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $out
}

# Groups of loads within reach of their centre, seeded from the load furthest
# from the driver.
proc group_loads {loads origin reach} {
  set groups {}
  while {[llength $loads]} {
    set seed [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
      list [distance [lindex $load 1] $origin] $load
    }]] 0 1]
    set members {}
    foreach load $loads {
      if {[distance [lindex $load 1] [lindex $seed 1]] <= $reach} {
        lappend members $load
      }
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap load $members {lindex $load 1 0}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $members {lindex $load 1 1}]] / [llength $members]}]
    set kept [lmap load $members {expr {[distance [lindex $load 1] [list $x $y]] <= $reach ? $load : [continue]}}]
    if {![llength $kept]} {
      set kept [list $seed]
      lassign [lindex $seed 1] x y
    }
    lappend groups [list [list $x $y] $kept]
    set loads [lmap load $loads {expr {$load in $kept ? [continue] : $load}}]
  }
  return $groups
}

# The loads of a slow leaf beyond reach of its driver, by the net that feeds
# the copies: the driver's input where the driver is a buffer, else its
# output. Returns a dict of feed net name to {driver pin, loads}.
proc far_loads {net reach far} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    fail "clock leaf [$net getName] has no driver"
  }
  set origin [pin_centre $driver]
  set feed_net $net
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed_net [[[$driver getInst] findITerm A] getNet]
  }
  set feed_driver [driver_of $feed_net]
  if {$feed_driver eq ""} {
    fail "clock net [$feed_net getName] has no driver"
  }
  set name [$feed_net getName]
  if {![dict exists $far $name]} {
    dict set far $name [list $feed_driver {}]
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [distance [pin_centre $iterm] $origin] > $reach} {
      dict set far $name [list $feed_driver [concat [lindex [dict get $far $name] 1] [list [list $iterm [pin_centre $iterm]]]]]
    }
  }
  return $far
}

# The far loads of all slow leaves on one feed net are grouped together, so
# that leaves whose flops lie in one place share a copy. A feed driver that
# takes copies is sized up to the feed buffer, since its net now reaches them.
proc add_copies {feed_name feed_driver loads reach feed} {
  global block clock_wire_buffer clock_wire_feed_buffer
  set feed_net [$block findNet $feed_name]
  set feed_origin [pin_centre $feed_driver]
  set added 0
  foreach group [group_loads $loads $feed_origin $reach] {
    lassign $group centre members
    # Repeaters at equal steps on the L from the feed, x first
    set length [distance $centre $feed_origin]
    set steps [expr {int(ceil($length / $feed))}]
    set source $feed_net
    lassign $feed_origin x0 y0
    lassign $centre x1 y1
    for {set step 1} {$step < $steps} {incr step} {
      set along [expr {$length * $step / $steps}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set point [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
      } else {
        set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]]
      }
      set source [add_wire_buffer $clock_wire_buffer $source {*}$point]
      incr added
    }
    set out [add_wire_buffer $clock_wire_buffer $source {*}$centre]
    incr added
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $out
    }
    puts [format "clock wires: %d loads from %s %.1f um away to a copy at %.1f %.1f um, %d repeaters" \
      [llength $members] $feed_name [expr {$length / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] [expr {$steps - 1}]]
  }
  set inst [$feed_driver getInst]
  if {$added && [string match BUF* [[$inst getMaster] getName]]} {
    puts "clock wires: [$inst getName] from [[$inst getMaster] getName] to $clock_wire_feed_buffer"
    $inst swapMaster [[ord::get_db] findMaster $clock_wire_feed_buffer]
  }
  return $added
}

# Splits the named leaves; returns the number of buffers added.
proc split_slow_leaves {leaves} {
  global block dbu clock_wire_reach_um clock_wire_feed_um
  set ::clock_wire_count 0
  set reach [expr {$clock_wire_reach_um * $dbu}]
  set feed [expr {$clock_wire_feed_um * $dbu}]
  set far {}
  foreach name [lsort $leaves] {
    set far [far_loads [$block findNet $name] $reach $far]
  }
  dict for {name entry} $far {
    add_copies $name {*}$entry $reach $feed
  }
  puts "clock wires: $::clock_wire_count buffers added"
  return $::clock_wire_count
}
