source flow/common.tcl
read_db $build/$::env(VIEW_SOURCE).odb

# VIEW CONSTRAINTS
# The SDC's driving cells are kept out. Every arc is measured with a ramp of
# a given transition on the pins instead, so that the parent, which drives
# the pins with its own cells and wires, reads each arc at the transition
# that it brings.
set sdc_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::sdc_drivers $args
}

# The parent derates the clock-to-output arcs of the view again with its own
# global derates, which equal these.
array set derate {early 1.0 late 1.0}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 2 && [lindex $args 0] in {-early -late}} {
    set ::derate([string range [lindex $args 0] 1 end]) [lindex $args 1]
  }
  uplevel 1 [linsert $args 0 sdc_set_timing_derate]
}

# Inputs, and pairs of launch and capture clocks, bounded by a set_max_delay
# -ignore_clock_latency. OpenSTA still reports the capture latency on those
# paths, though it is left out. A clock pair covers an input whose delay is
# given against the launch clock, such as scan_en into the hclk registers at
# the top. The call is passed on without {*}, since OpenSTA parses the
# caller's frames as lists to name the SDC line of an exception.
set latency_free {}
set latency_free_clocks {}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  set to [lsearch -exact $args -to]
  if {"-ignore_clock_latency" in $args && $from >= 0} {
    foreach object [lindex $args $from+1] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::latency_free [get_full_name $object]
      } elseif {[sta::object_type $object] eq "Clock" && $to >= 0} {
        foreach target [lindex $args $to+1] {
          if {[sta::object_type $target] eq "Clock"} {
            lappend ::latency_free_clocks [list [get_name $object] [get_name $target]]
          }
        }
      }
    }
  }
  uplevel 1 [linsert $args 0 sdc_set_max_delay]
}

if {$::env(VIEW_SOURCE) eq "place"} {
  read_timing func
  estimate_parasitics -placement
} else {
  # Parasitics ahead of the SDC, as sign-off reads them, so that the port
  # budgets take sign-off's reference register (design review R23).
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_timing func
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# The test controls are left free, as for hold repair, so that the arcs also
# cover the shift paths, such as rst_n through the reset synchronizer's bypass
# at the top.
foreach port $case_held_ports {
  unset_case_analysis [get_ports $port]
}

# TIMING VIEW
# write_timing_model moves the SDC's derates out while it works, so its arcs
# are nominal, and the parent derates none of the check arcs. Its only
# clock-to-output arc is the late one. Both are measured again below and
# written over the model's values.
set corner $::env(VIEW_CORNER)
set model $build/${top_module}_$corner.model.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $model

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_ports]} {
    lappend data_ports $port
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# SLEW GRID
# Data pins take view_data_slews and clock pins view_clock_slews, in ps. The
# top drives the lanes' data pins with transitions of up to 321 ps (run 028),
# and check arcs measured at the SDC's drive alone were up to 40 ps optimistic
# there against flat timing (view table on run 027). Each
# arc is measured along both axes through a reference point and taken as
# the sum of the two effects, since the data slew moves only the data path
# and the clock slew only the clock path.
set data_slews $view_data_slews
set clock_slews $view_clock_slews
set data_reference [lsearch -exact $data_slews $view_reference_slews(data)]
set clock_reference [lsearch -exact $clock_slews $view_reference_slews(clock)]
if {$data_reference < 0 || $clock_reference < 0} {
  fail "views: the reference slews are not points of the grid"
}

# For each input pin, edge and side, the path with the worst slack gives the
# check value. A bound by set_max_delay, or one to a pin that no clock
# captures, limits the data alone, and the parent drops the clock pin's
# arrival there too.
proc measure_checks {} {
  global clock_ports data_ports latency_free latency_free_clocks
  set checks {}
  foreach port $data_ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {!([$end is_check] || [$end is_path_delay])} {
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
          set clock [get_property $end startpoint_clock]
        }
        if {$clock in {"" NULL} || ![dict exists $clock_ports [get_name $clock]]} {
          continue
        }
        set bounded [expr {[$end is_path_delay] && ([$end target_clk] eq "NULL" || $name in $latency_free)}]
        set launch [get_property $end startpoint_clock]
        if {[$end is_path_delay] && [$end target_clk] ne "NULL" && $launch ni {"" NULL}
            && [list [get_name $launch] [get_name [$end target_clk]]] in $latency_free_clocks} {
          set bounded 1
        }
        set data [expr {[ps [$end data_arrival_time]] - [ps [[lindex [get_property $end points] 0] arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {[$end min_max] eq "max"} {
          set type setup_rising
          set value [expr {$bounded ? $data + $margin : $data - $latency + $margin}]
        } else {
          set type hold_rising
          set value [expr {$latency - $data + $margin}]
        }
        set key [list $name [dict get $clock_ports [get_name $clock]] $type $rf]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
          dict set checks $key $value
          if {$bounded} {
            dict set ::bounded_checks $key 1
          } else {
            dict unset ::bounded_checks $key
          }
        }
      }
    }
  }
  return $checks
}

# Clock-to-output arcs at the port's own load, nominal, since the parent
# scales them by its derates: the late one for setup, the early one for hold.
proc measure_outputs {} {
  global clock_ports derate
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock in {"" NULL} || ![dict exists $clock_ports [get_name $clock]]} {
          continue
        }
        set side [$end min_max]
        set scale [expr {$side eq "max" ? $derate(late) : $derate(early)}]
        set key [list $name [dict get $clock_ports [get_name $clock]] $rf]
        dict set outputs $key $side [expr {[ps [$end data_arrival_time]] / $scale}]
        dict set outputs $key load $load
      }
    }
  }
  return $outputs
}

set bounded_checks {}
proc apply_slews {data clock} {
  global data_ports clock_ports
  if {[llength $data_ports]} {
    set_input_transition $data $data_ports
  }
  set_input_transition $clock [get_ports [dict values $clock_ports]]
}

set start [clock seconds]
foreach i [lsort -integer -unique [concat [lsearch -all $data_slews *] $data_reference]] {
  apply_slews [lindex $data_slews $i] [lindex $clock_slews $clock_reference]
  set checks_at($i,$clock_reference) [measure_checks]
}
foreach j [lsearch -all $clock_slews *] {
  apply_slews [lindex $data_slews $data_reference] [lindex $clock_slews $j]
  if {$j != $clock_reference} {
    set checks_at($data_reference,$j) [measure_checks]
  }
  set outputs_at($j) [measure_outputs]
}
puts "views: [expr {[llength $data_slews] + [llength $clock_slews] - 1}] slew points measured in [expr {[clock seconds] - $start}] s"

# SIGN-OFF CONDITIONS
# The arcs are anchored where sign-off times the level: with the SDC's
# driving cells on every input. The ramps above give only the change of each
# arc with the pin's transition. A driving cell's delay is booked on the
# wires from the port, with the net's resistance, while the parent drives the
# view's pin capacitance, the larger of the pin's two, as a lumped load; the
# drive delay that the parent adds is measured that way, late, and scaled by
# the derates for early.
foreach call $sdc_drivers {
  sdc_set_driving_cell {*}$call
}
set anchor_checks [measure_checks]
set anchor_outputs [measure_outputs]
set anchor_slews {}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  foreach rf {rise fall} {
    dict set anchor_slews [get_full_name $port] $rf [get_property $pin slew_max_$rf]
  }
}

proc worst_arrival {vertex rf side} {
  set found ""
  set paths [$vertex path_iterator $rf $side]
  while {[$paths has_next]} {
    set arrival [ps [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

set_delay_calculator lumped_cap
sta::worst_slack_cmd max
set drive {}
foreach port [all_inputs] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set loads {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [lindex [[[$edges next] to_pin] vertices] 0]
  }
  $edges finish
  foreach rf {rise fall} {
    set start_arrival [worst_arrival $vertex $rf max]
    set arrivals [lsearch -all -inline -not -exact [lmap load $loads {worst_arrival $load $rf max}] ""]
    set delay 0.0
    if {$start_arrival ne "" && [llength $arrivals]} {
      set delay [expr {[tcl::mathfunc::min {*}$arrivals] - $start_arrival}]
    }
    dict set drive [get_full_name $port] $rf [dict create max $delay min [expr {$delay * $derate(early) / $derate(late)}]]
  }
}

# The driving cells' delays come off the anchored arcs, since the parent
# adds its own drive at the pin. A setup arc's capture clock is early and a
# hold arc's late; the data side takes the side of its check.
proc anchored_check {key} {
  global anchor_checks drive
  lassign $key name clock_port type rf
  set value [dict get $anchor_checks $key]
  if {$type eq "setup_rising"} {
    set value [expr {$value - [dict get $drive $name $rf max]}]
    if {![dict exists $::bounded_checks $key]} {
      set value [expr {$value + [dict get $drive $clock_port rise min]}]
    }
  } else {
    set value [expr {$value + [dict get $drive $name $rf min] - [dict get $drive $clock_port rise max]}]
  }
  return $value
}

# Linear in the index between two points, and beyond the ends along the
# nearest two, as OpenSTA reads a table.
proc at_index {indices values x} {
  set last [expr {[llength $indices] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $indices $i+1]} {incr i} {}
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The check table of one arc over data (rows) and clock (columns) slews: the
# value at sign-off's conditions, moved along each axis by the ramps'
# change from the transitions that sign-off's drivers give the pins. Nothing
# where a point lacks the path.
proc check_table {key} {
  global data_slews clock_slews data_reference clock_reference checks_at anchor_checks anchor_slews
  if {![dict exists $anchor_checks $key]} {
    return {}
  }
  lassign $key name clock_port type rf
  set along_data {}
  for {set i 0} {$i < [llength $data_slews]} {incr i} {
    if {![dict exists $checks_at($i,$clock_reference) $key]} {
      return {}
    }
    lappend along_data [dict get $checks_at($i,$clock_reference) $key]
  }
  set along_clock {}
  for {set j 0} {$j < [llength $clock_slews]} {incr j} {
    if {![dict exists $checks_at($data_reference,$j) $key]} {
      return {}
    }
    lappend along_clock [dict get $checks_at($data_reference,$j) $key]
  }
  set anchor [anchored_check $key]
  set data_at_anchor [at_index $data_slews $along_data [dict get $anchor_slews $name $rf]]
  set clock_at_anchor [at_index $clock_slews $along_clock [dict get $anchor_slews $clock_port rise]]
  set rows {}
  foreach data $along_data {
    lappend rows [lmap clock $along_clock {expr {$anchor + ($data - $data_at_anchor) + ($clock - $clock_at_anchor)}}]
  }
  return $rows
}

# Linear in the load between the table's points, as OpenSTA reads it
proc at_load {indices values load} {
  set last [expr {[llength $indices] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $indices $i+1]} {incr i} {}
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model's delay tables keep their shape over the load and are moved, for
# each clock slew, to the value measured at the port's own load. The result
# is a table over the clock pin's transition (rows) and the load.
proc moved_arc {lines key side} {
  global clock_slews outputs_at anchor_outputs anchor_slews drive derate
  set moved {}
  set table ""
  foreach line $lines {
    if {[regexp {^(\s*)cell_(rise|fall)\(\S+\)\s*\{} $line -> indent table]} {
      set line "${indent}cell_$table\(crx_clock_load\) \{"
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^(\s*)index_1\("(.*)"\);} $line -> indent indices] && $table ne ""} {
      set indices [lmap value [split $indices ,] {string trim $value}]
      lappend moved "${indent}index_1(\"[join [lmap slew $clock_slews {format %.5f $slew}] {, }]\");"
      set line "${indent}index_2(\"[join [lmap value $indices {format %.5f $value}] {, }]\");"
    } elseif {[regexp {^(\s*)values\("(.*)"\);} $line -> indent values] && $table ne ""} {
      set values [lmap value [split $values ,] {string trim $value}]
      set arc [list {*}$key $table]
      lassign $key name clock_port
      set scale [expr {$side eq "max" ? $derate(late) : $derate(early)}]
      set along_clock [lmap j [lsearch -all $clock_slews *] {dict get $outputs_at($j) $arc $side}]
      set clock_at_anchor [at_index $clock_slews $along_clock [dict get $anchor_slews $clock_port rise]]
      set anchor [expr {[dict get $anchor_outputs $arc $side] - [dict get $drive $clock_port rise $side] / $scale}]
      set offset [expr {$anchor - [at_load $indices $values [dict get $anchor_outputs $arc load]]}]
      set rows {}
      foreach measured $along_clock {
        set shift [expr {$offset + $measured - $clock_at_anchor}]
        lappend rows "\"[join [lmap value $values {format %.5f [expr {$value + $shift}]}] {, }]\""
      }
      set line "${indent}values([join $rows ", \\\n$indent       "]);"
      set table ""
    }
    lappend moved $line
  }
  return $moved
}

# CALIBRATED VIEW
set file [open $model]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $build/${top_module}_$corner.lib w]
set pin ""
set measured 0
set split 0
set templates 0
proc slew_list {slews} {
  return [join [lmap slew $slews {format %.5f $slew}] {, }]
}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {!$templates && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    puts $file "${indent}lu_table_template(crx_check) \{"
    puts $file "${indent}  variable_1 : constrained_pin_transition;"
    puts $file "${indent}  variable_2 : related_pin_transition;"
    puts $file "${indent}  index_1(\"[slew_list $data_slews]\");"
    puts $file "${indent}  index_2(\"[slew_list $clock_slews]\");"
    puts $file "${indent}\}"
    puts $file "${indent}lu_table_template(crx_clock_load) \{"
    puts $file "${indent}  variable_1 : input_net_transition;"
    puts $file "${indent}  variable_2 : total_output_net_capacitance;"
    puts $file "${indent}  index_1(\"[slew_list $clock_slews]\");"
    puts $file "${indent}  index_2(\"1.00000, 10.00000\");"
    puts $file "${indent}\}"
    set templates 1
  }
  if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin] || ![regexp {^(\s*)timing\(\)\s*\{$} $line -> indent]} {
    puts $file $line
    continue
  }
  set group [list $line]
  while {[set line [lindex $lines [incr i]]] ne "$indent\}"} {
    lappend group $line
  }
  lappend group $line
  set related ""
  set type ""
  foreach line $group {
    regexp {^\s*related_pin\s*:\s*"(.+)";} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
  }
  set key [list $pin $related]
  set measured_output 1
  foreach rf {rise fall} {
    foreach side {min max} {
      if {![dict exists $anchor_outputs [list {*}$key $rf] $side]} {
        set measured_output 0
      }
      foreach j [array names outputs_at] {
        if {![dict exists $outputs_at($j) [list {*}$key $rf] $side]} {
          set measured_output 0
        }
      }
    }
  }

  if {$type in {setup_rising hold_rising}} {
    # A measured arc becomes a table over the data pin's transition (rows)
    # and the clock pin's; the model's scalar stays where no path was found.
    set group_lines {}
    for {set at 0} {$at < [llength $group]} {incr at} {
      set line [lindex $group $at]
      if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{$} $line -> indent table]
          && [llength [set rows [check_table [list {*}$key $type $table]]]]} {
        lappend group_lines "${indent}${table}_constraint(crx_check) \{"
        lappend group_lines "${indent}  index_1(\"[slew_list $data_slews]\");"
        lappend group_lines "${indent}  index_2(\"[slew_list $clock_slews]\");"
        set quoted [lmap row $rows {format {"%s"} [join [lmap value $row {format %.5f $value}] {, }]}]
        lappend group_lines "${indent}  values([join $quoted ", \\\n${indent}         "]);"
        while {![regexp {^\s*\}$} [lindex $group [incr at]]]} {}
        lappend group_lines [lindex $group $at]
        incr measured
      } else {
        lappend group_lines $line
      }
    }
    puts $file [join $group_lines \n]
  } elseif {$type eq "rising_edge" && $measured_output} {
    # OpenSTA keeps only one of two equal timing groups, so the early copy
    # carries a condition that holds whenever the block is powered. The late
    # path takes the larger arc of the two and the early path the smaller.
    puts $file [join [moved_arc $group $key max] \n]
    set early [moved_arc $group $key min]
    set at [lsearch -regexp $early {timing_type}]
    regexp {^\s*} [lindex $early $at] indent
    puts $file [join [linsert $early $at+1 "${indent}when : \"VDD\";" "${indent}sdf_cond : \"VDD == 1'b1\";"] \n]
    incr split
  } else {
    puts $file [join $group \n]
  }
}
close $file
file delete $model
puts "views: $measured check tables measured, $split clock-to-output arcs split early and late"

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
}
