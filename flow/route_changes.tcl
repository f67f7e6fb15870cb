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

# The router can stop with DRT-1231 on a pin of an untouched cell beside the
# changes (run 019, the SE pin of a rotator flop). That cell is then mirrored
# in its site, the wires of its nets are destroyed, and the route is run
# again. The route that follows must still end clean, and the error names no
# pin, so each attempt keeps its own log.
proc route_changes {label touched} {
  global build reports
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $reports/congestion_$label.rpt
  if {!$touched} {
    return
  }
  set mirrored {R0 MY MY R0 MX R180 R180 MX}
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set message [route_detailed ${label}_$attempt]
    if {$message eq ""} {
      return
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
