# ROUTE CHANGES
# Shared by the stages that change a routed database. Cells that kept their
# master and place are locked while the new and resized ones are legalized,
# and a net is routed again when any of its pins changed, moved or changed
# master. Callers remove the fillers, take the state below, and open an
# incremental global route before they change anything.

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

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ECO PLACEMENT
# New and resized cells keep a site free on each side, so that none abuts a
# cell whose pins the router has already reached. In the failed clean
# rebuild of release 1.0, once the clock wire stage had legalized its copies,
# the D pin of u_tap_update.bank[460] had no access point (DRT-1231).
proc place_changes {masters_before} {
  global max_displacement
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving $name
    }
  }
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  }
  detailed_placement -max_displacement $max_displacement
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc fill_changes {} {
  global filler_cells
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# ECO ROUTING
# The wires of changed nets are destroyed. Returns the number of nets to route
# again.
proc unroute_changes {signatures_before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# One detailed route of the changes, checked as route_detailed checks it.
# Returns nothing when the route is clean, or the kind of failure (error or
# violations) and its message.
proc route_attempt {label} {
  global build detail_route_iterations
  set log $build/logs/${label}_route.log
  set report $build/reports/${label}_drc.rpt
  file delete -force $report
  if {[catch {
    tee -file $log [list detailed_route \
      -output_drc $report \
      -output_maze $build/logs/${label}_maze.log \
      -droute_end_iter $detail_route_iterations \
      -or_seed 42 \
      -verbose 1]
  } message]} {
    return [list error $message]
  }
  set handle [open $log]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} [read $handle]]
  close $handle
  if {![llength $counts]} {
    fail "detailed route $label: no violation count in $log"
  }
  if {![file exists $report]} {
    fail "detailed route $label: no report $report"
  }
  set handle [open $report]
  set listed [regexp -all {violation type} [read $handle]]
  close $handle
  set counted [lindex $counts end]
  if {$counted || $listed} {
    return [list violations "detailed route $label: $counted violations counted, $listed listed in $report"]
  }
  puts "detailed route $label: no violations"
  return {}
}

# Signal nets that the sources of a violation report name, directly or by
# one of their pins
proc violation_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
      } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin]} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The router can stop with DRT-1231 on a pin of an untouched cell beside the
# changes (run 019, the SE pin of a rotator flop). That cell is then mirrored
# in its site, the wires of its nets are destroyed, and the route is run
# again. The route that follows must still end clean, and the error names no
# pin, so each attempt keeps its own log.
# A route that ends with violations has the wires of every signal net in
# them destroyed, those of the base too, and is run again, up to
# route_violation_retries times. In run 029 the retry after a DRT-1231 stop
# stood at 568 violations through all 64 iterations, most of them M2 shorts
# between the wires of base nets and those of new hold buffers.
proc route_changes {label touched} {
  global build reports
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $reports/congestion_$label.rpt
  if {!$touched} {
    return
  }
  set retries [expr {[info exists ::route_violation_retries] ? $::route_violation_retries : 2}]
  set mirrored {R0 MY MY R0 MX R180 R180 MX}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    lassign [route_attempt ${label}_$attempt] kind message
    if {$kind eq ""} {
      return
    }
    if {$kind eq "violations"} {
      if {$attempt == 4 || $retries <= 0} {
        fail $message
      }
      incr retries -1
      set nets [violation_nets $reports/${label}_${attempt}_drc.rpt]
      if {![llength $nets]} {
        fail "$message, and the report names no signal net"
      }
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "$label: route attempt $attempt ended with violations, the wires of the [llength $nets] signal nets in them are destroyed and routed again"
      continue
    }
    set handle [open $build/logs/${label}_${attempt}_route.log]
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
    puts "$label: route attempt $attempt stopped at [$inst getName], mirrored to [$inst getOrient], its nets are routed again"
  }
}
