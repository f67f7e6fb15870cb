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
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SPEF)
}
read_timing func
if {!$eco} {
  read_stage_margins
}
set_propagated_clock [all_clocks]
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set hold_target [expr {$eco ? $routed_hold_margin_ps : $hold_margin_ps}]
set hold_floor [expr {$eco ? $routed_hold_margin_ps : 0.0}]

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

# CLOCK WIRES
set leaves {}
if {[info exists ::env(LEAVES)]} {
  set handle [open $::env(LEAVES)]
  set leaves [split [read -nonewline $handle] \n]
  close $handle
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

set masters_before [cell_masters]
remove_fillers
set cells_before [llength [$block getInsts]]
set signatures_before [net_signatures]
global_route -start_incremental

# The copies' clock nets take the wire capacitance of their pins' bounding
# box until they are routed, so that the repair sees their registers' clock
# arrivals. On run 028's routed top the worst hold went from -21.1 ps to
# -40.1 ps once the copies' nets carried their loads.
if {[llength $leaves]} {
  source flow/clock_copies.tcl
  split_slow_leaves $leaves
  set estimated 0
  foreach net [$block getNets] {
    if {![dict exists $signatures_before [$net getName]] && [$net getSigType] eq "CLOCK"} {
      incr estimated [bounding_box_load $net]
    }
  }
  puts "$step round $round: wire loads on $estimated new clock nets"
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
