source flow/common.tcl
source flow/route_changes.tcl
set_thread_count $route_threads
read_db $::env(DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]
set reports $build/reports

# FAULT
# A logic cell is placed over its neighbour in the row, and the router is
# given a single iteration. On the routed lane of run 027 its first
# iteration left 62 violations, which later ones cleared, so the route now
# ends with violations and the stage's route check must fail. RETRIES sets
# how often the violations' nets are routed again first (none by default).
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match {*x1_ASAP7*} [[$inst getMaster] getName]] \
      && ![[$inst getMaster] isSequential]} {
    lappend cells $inst
  }
}
set victim [lindex $cells [expr {[llength $cells] / 2}]]
lassign [$victim getLocation] x y
set mover ""
foreach inst $cells {
  lassign [$inst getLocation] other_x other_y
  if {$inst ne $victim && $other_y == $y && abs($other_x - $x) < 2000} {
    set mover $inst
    break
  }
}
if {$mover eq ""} {
  fail "no neighbour of [$victim getName] in its row"
}
remove_fillers
global_route -start_incremental
$mover setLocation $x $y
set touched 0
foreach inst [list $victim $mover] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
set detail_route_iterations 1
set route_violation_retries [expr {[info exists ::env(RETRIES)] ? $::env(RETRIES) : 0}]
puts "route fault: [$mover getName] placed over [$victim getName], $touched nets routed again in one iteration"
route_changes fault $touched
puts "route fault: the route passed its check"
