# LEAF BALANCING
# The tree builder leaves the top's register leaves up to 180 ps apart at SS,
# since the strips around the lane row make its H-tree branches unequal. Each
# early leaf gets delay buffers ahead of its driver until its sinks' mean
# arrival is within the tolerance of the target, a high percentile of all
# leaves. A hardened block's clock pin counts with the insertion delay that
# its timing view gives.

proc block_insertion {master {corner ss}} {
  set file [open [block_view $master _$corner.lib]]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
    fail "no clock tree path in the timing view of $master"
  }
  return $delay
}

# Groups of sinks by leaf net, each as {arrival sink-pin}, in ps at the
# slowest corner loaded.
proc sink_groups {clock {corner ss}} {
  global hardened_blocks black_boxes
  set groups {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
    set clocks [get_property $pin clocks]
    if {[get_full_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $black_boxes} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$master in $hardened_blocks} {
      set arrival [expr {$arrival + [block_insertion $master $corner]}]
      dict lappend groups "pin [get_full_name $pin]" [list $arrival $pin]
    } else {
      dict lappend groups "net [get_full_name [get_nets -of_objects $pin]]" [list $arrival $pin]
    }
  }
  return $groups
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc balance_leaves {clock} {
  global clock_balance_buffer clock_balance_tolerance_ps clock_balance_percentile clock_balance_rounds
  set inserted 0
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set groups [sink_groups $clock]
    set means {}
    dict for {group entries} $groups {
      dict set means $group [mean [lmap entry $entries {lindex $entry 0}]]
    }
    set sorted [lsort -real [dict values $means]]
    # The target is set once, since each round loads the branches above it.
    if {$round == 1} {
      set target [lindex $sorted [expr {int($clock_balance_percentile / 100.0 * ([llength $sorted] - 1))}]]
    }
    set late 0
    dict for {group value} $means {
      if {$value >= $target - $clock_balance_tolerance_ps} {
        continue
      }
      incr late
      lassign $group kind name
      set sinks [lmap entry [dict get $groups $group] {lindex $entry 1}]
      set net [get_nets -of_objects [lindex $sinks 0]]
      set loads $sinks
      if {$kind eq "net"} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set leaf [get_cells -of_objects $driver]
        if {[llength $leaf] && [regexp {^(BUF|CKINV|INV)} [get_property $leaf ref_name]]} {
          set loads [get_pins -of_objects $leaf -filter "direction == input"]
          set net [get_nets -of_objects $loads]
        }
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation]
      incr inserted
      insert_buffer -buffer_cell $clock_balance_buffer -net [get_full_name $net] -load_pins $loads \
        -location [lmap value $location {expr {double($value) / $dbu}}] \
        -buffer_name clkbal_${inserted} -net_name clkbal_net_${inserted}
    }
    puts [format "clock balance %s round %d: target %.1f ps, %d of %d leaves early, spread %.1f ps" \
      $clock $round $target $late [dict size $means] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    if {!$late} {
      break
    }
  }
  puts "clock balance $clock: $inserted buffers"
}
