source flow/common.tcl
read_db $build/$::env(VIEW_SOURCE).odb

# VIEW CONSTRAINTS
# The model is written with the clock ports undriven, so that its clock tree
# latencies start at a sharp edge on the pin as before. The drivers that the
# SDC gives them are kept and applied after the model is written, since every
# arc is then measured as sign-off times the level.
set clock_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::clock_drivers [list {*}[lrange $args 0 end-1] $port]
    } else {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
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

# Inputs bounded by a set_max_delay -ignore_clock_latency. OpenSTA still
# reports the capture latency on those paths, though it is left out. The call
# is passed on without {*}, since OpenSTA parses the caller's frames as lists
# to name the SDC line of an exception.
set latency_free {}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  set at [lsearch -exact $args -from]
  if {"-ignore_clock_latency" in $args && $at >= 0} {
    foreach object [lindex $args $at+1] {
      if {[sta::object_type $object] eq "Port"} {
        lappend ::latency_free [get_full_name $object]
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

# SIGN-OFF CONDITIONS
foreach call $clock_drivers {
  sdc_set_driving_cell {*}$call
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# INPUT PATHS
# For each input pin, edge and side, the path with the worst slack. The check
# value follows from it once the drive delay at the pin is known.
set input_paths {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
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
      # Such a bound, or one to a pin that no clock captures, limits the data
      # alone, and the parent drops the clock pin's arrival there too.
      set bounded [expr {[$end is_path_delay] && ([$end target_clk] eq "NULL" || $name in $latency_free)}]
      lappend input_paths [list $name $rf [$end min_max] [get_name $clock] $bounded [ps [$end data_arrival_time]] \
        [ps [[lindex [get_property $end points] 0] arrival]] [ps [$end target_clk_delay]] [ps [$end margin]]]
    }
  }
}

# OUTPUT PATHS
set output_paths {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {1e15 * ([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max])}]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $end startpoint_clock]
      if {$clock in {"" NULL} || ![dict exists $clock_ports [get_name $clock]]} {
        continue
      }
      lappend output_paths [list $name $rf [$end min_max] [get_name $clock] $load [ps [$end data_arrival_time]]]
    }
  }
}

# PIN DRIVES
# OpenSTA books a driving cell's delay on the wires from the port, and with
# the net's resistance. The parent drives the view's pin capacitance, the
# larger of the pin's two, as a lumped load, so the drive delay that it adds
# at the pin is measured that way, late, and scaled by the derates for early.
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
    set start [worst_arrival $vertex $rf max]
    set arrivals [lsearch -all -inline -not -exact [lmap load $loads {worst_arrival $load $rf max}] ""]
    if {$start ne "" && [llength $arrivals]} {
      set delay [expr {[tcl::mathfunc::min {*}$arrivals] - $start}]
      dict set drive [get_full_name $port] $rf [dict create max $delay min [expr {$delay * $derate(early) / $derate(late)}]]
    }
  }
}

# CHECK ARCS
set checks {}
foreach path $input_paths {
  lassign $path name rf side clock bounded arrival start latency margin
  set clock_port [dict get $clock_ports $clock]
  set data [expr {$arrival - $start - [dict get $drive $name $rf $side]}]
  if {$side eq "max"} {
    set type setup_rising
    if {$bounded} {
      set value [expr {$data + $margin}]
    } else {
      set value [expr {$data - $latency + [dict get $drive $clock_port rise min] + $margin}]
    }
  } else {
    set type hold_rising
    set value [expr {$latency - [dict get $drive $clock_port rise max] - $data + $margin}]
  }
  set key [list $name $clock_port $type $rf]
  if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
    dict set checks $key $value
  }
}

# CLOCK-TO-OUTPUT ARCS
# Nominal values at the port's own load, which the parent scales by its
# derates: the late one for setup, the early one for hold.
set outputs {}
foreach path $output_paths {
  lassign $path name rf side clock load arrival
  set clock_port [dict get $clock_ports $clock]
  set scale [expr {$side eq "max" ? $derate(late) : $derate(early)}]
  dict set outputs [list $name $clock_port $rf] $side [expr {($arrival - [dict get $drive $clock_port rise $side]) / $scale}]
  dict set outputs [list $name $clock_port $rf] load $load
}

# Linear in the load between the table's points, as OpenSTA reads it
proc at_load {indices values load} {
  set last [expr {[llength $indices] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $indices $i+1]} {incr i} {}
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The model's delay tables keep their shape over the load and are moved to
# the measured value at the port's own load.
proc moved_arc {lines key side} {
  set moved {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> indices]} {
      set indices [lmap value [split $indices ,] {string trim $value}]
    } elseif {[regexp {^(\s*)values\("(.*)"\);} $line -> indent values] && $table ne ""} {
      set measured [dict get $::outputs [list {*}$key $table]]
      set values [lmap value [split $values ,] {string trim $value}]
      set offset [expr {[dict get $measured $side] - [at_load $indices $values [dict get $measured load]]}]
      set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $offset}]}] {, }]\");"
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
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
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
      if {![dict exists $outputs [list {*}$key $rf] $side]} {
        set measured_output 0
      }
    }
  }

  if {$type in {setup_rising hold_rising}} {
    set table ""
    foreach line $group {
      if {[regexp {^\s*(rise|fall)_constraint\(} $line -> table]} {
      } elseif {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $checks [list {*}$key $type $table]]} {
        set line [format {%svalues("%.5f");} $indent [dict get $checks [list {*}$key $type $table]]]
        incr measured
      }
      puts $file $line
    }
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
