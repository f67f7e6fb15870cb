source flow/common.tcl
source flow/route_changes.tcl
set_thread_count $route_threads

# ROUTED REPAIR
# A routed database timed on its own extracted parasitics: each level after
# its route, and each ECO after its own. The parasitics come ahead of the
# SDC, as sign-off reads them, so that the port budgets take the reference
# register that sign-off takes (run 024). The flow's own repair keeps the
# stage margins and its hold margin; an ECO's repair keeps neither, so that
# it reaches only what the ECO moved. New registers of an ECO move the mean
# clock arrival that the port budgets follow (run 023: hold on rx_data[69]
# from +4.1 to -2.3 ps at SS).
set step $::env(STEP)
set round $::env(ROUND)
set eco [string match eco* $step]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set hold_target [expr {$eco ? $routed_hold_margin_ps : $hold_margin_ps}]
set hold_floor [expr {$eco ? $routed_hold_margin_ps : 0.0}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# CLOCK WIRES
set leaves {}
if {[info exists ::env(LEAVES)]} {
  set handle [open $::env(LEAVES)]
  set leaves [split [read -nonewline $handle] \n]
  close $handle
}
remove_fillers
set masters_before [cell_masters]
set cells_before [llength [$block getInsts]]
set signatures_before [net_signatures]
global_route -start_incremental

# Slow leaves are split ahead of the timing. A leaf that gives loads to its
# copies keeps its net, whose extracted parasitics then no longer hold: on
# run 028's top a leaf of the register file was timed on its old 10.1 fF,
# and once routed its copies hung 45.7 fF and 18.5 ps of wire on it, so a
# register that the first round left at +12.2 ps of hold came out at
# -10.4 ps and needed a second round. Every net that the split changes or
# makes is therefore dropped from the extracted parasitics and timed on an
# RC tree of its pins (wire_spef), which gave that register -5.3 ps before
# the repair (run 030).
if {[llength $leaves]} {
  source flow/clock_copies.tcl
  split_slow_leaves $leaves
}
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
set spef $::env(SPEF)
if {[llength $changed]} {
  set handle [open $build/${step}_${round}_modelled.txt w]
  puts $handle [join [lmap net $changed {$net getName}] \n]
  close $handle
  set kept $build/${step}_${round}_kept.spef
  puts [exec python3 flow/spef_drop.py --spef $::env(SPEF) --nets $build/${step}_${round}_modelled.txt --out $kept]
  set modelled [wire_spef $changed $build/${step}_${round}_wires.spef $clock_wire_ohm_per_um $clock_wire_ff_per_um]
  set spef $build/${step}_${round}_timed.spef
  exec cat $kept $build/${step}_${round}_wires.spef > $spef
  file delete $kept
  puts "$step round $round: $modelled nets changed by the clock wires timed on a wire model"
}

# TIMING
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}
read_timing func
if {!$eco} {
  read_stage_margins
}
set_propagated_clock [all_clocks]
set_flow_dont_use

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "$step round $round: routed, worst setup %.1f ps, worst hold %.1f ps, %d slew or load violations" \
  $worst_setup $worst_hold $electrical]
report_check_types -max_slew -max_capacitance -violators > $reports/${step}_${round}_electrical.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/${step}_${round}_setup.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $reports/${step}_${round}_hold.txt
# Each name is looked up alone, since a list of them loses the escapes of
# the bus brackets (run 028 found 20 of 84).
if {[info exists ::env(ENDPOINTS)]} {
  set handle [open $::env(ENDPOINTS)]
  set names [split [read -nonewline $handle] \n]
  close $handle
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet $name]
  }
  puts [format "$step round $round: %d of the ECO's %d changed endpoints timed, worst setup %.1f ps, worst hold %.1f ps" \
    [llength $pins] [llength $names] [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] \
    [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]]
}

# PORT HOLD
# In this session only, the inputs listed in the settings take their hold
# budget earlier by the extra margin, so that the repair leaves them met in
# flat timing too. The SDC's own -min 0 is replaced on the same reference
# register, and sign-off reads the SDC as written.
if {[llength $port_hold_ports]} {
  set ports [get_ports $port_hold_ports]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_extra_ps}] $ports
  set worst_hold [sta::worst_slack -min]
  puts [format "$step round $round: %d inputs held %.1f ps earlier, worst hold %.1f ps" \
    [llength $ports] $port_hold_extra_ps $worst_hold]
}

set summary [open $reports/${step}_${round}.txt w]
# The flow's first round always repairs to its margins. Later rounds, and
# every round of an ECO, repair only what fails.
set needed [expr {($round == 1 && !$eco) || $worst_setup < 0 || $worst_hold < $hold_floor || $electrical || [llength $leaves]}]
if {!$needed || $::env(ACTION) eq "check"} {
  set verdict [expr {$needed ? "left to sign-off" : "nothing to repair"}]
  puts "$step round $round: $verdict"
  puts $summary "$step round $round: $verdict"
  close $summary
  exit
}

# REPAIR
# Nets that this stage adds have no parasitics until they are routed, so
# long wires are left to the placed stages and only slew and load are
# repaired here.
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -max_utilization $repair_max_utilization {*}[dict remove $repair_design_args -max_wire_length]
foreach port $case_held_ports {
  set_case_analysis 0 [get_ports $port]
}
if {!$eco || $worst_setup < 0} {
  repair_timing -setup -max_utilization $repair_max_utilization {*}$setup_repair_args
}
if {$worst_hold < $hold_target} {
  foreach port $case_held_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_timing -hold -max_utilization $repair_max_utilization -hold_margin $hold_target \
    -max_buffer_percent $max_hold_buffer_pct
  foreach port $case_held_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# ECO PLACEMENT AND ROUTING
place_changes $masters_before
set added [expr {[llength [$block getInsts]] - $cells_before}]
set resized 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
fill_changes
set touched [unroute_changes $signatures_before]
set line "$step round $round: $added cells added, $resized resized, $touched nets routed again"
puts $line
puts $summary $line
close $summary
if {!$added && !$resized && !$touched} {
  exit
}
route_changes ${step}_$round $touched

write_db $::env(OUT)
