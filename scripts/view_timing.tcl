set session $::env(SESSION)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc constraints/${level}_$mode.sdc
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc stop {message} {
  puts "VIEW ERROR: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# INPUTS
if {$session ni {view signoff}} {
  stop "session $session is neither view nor signoff"
}
if {$level ni {crx_lane crx_top}} {
  stop "level $level is neither crx_lane nor crx_top"
}
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$session eq "view"} {
  set inputs [list $::env(VIEW) $::env(REFERENCE)]
} else {
  set inputs [list $::env(NETLIST) $::env(SPEF) $::env(EFFECTIVE_SDC)]
  if {$level eq "crx_top"} {
    lappend inputs $::env(LANE_VIEW)
  }
}
foreach file [concat $inputs $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
file mkdir [file dirname $out]
file delete -force $out

# LIBERTY
# The kit's cells put timing groups on some output pins.
sta::suppress_msg 1212
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$session eq "view"} {
  read_liberty $::env(VIEW)
} elseif {$level eq "crx_top"} {
  read_liberty $::env(LANE_VIEW)
}

# NETLIST
# The wrapper gives every pin of the view a port of the same name. The view
# lists VDD and VSS as plain inputs without arcs, and they stay unconnected.
if {$session eq "view"} {
  set cell [sta::find_liberty_cell $level]
  if {$cell eq "NULL"} {
    stop "$::env(VIEW) holds no cell $level"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    if {$name in {VDD VSS} || [$port is_bus_bit]} {
      continue
    }
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      stop "pin $name of the view is $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $out]_wrapper.v
  set file [open $wrapper w]
  puts $file "module view_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $level u_view ("
  puts $file [join $connections ",\n"]
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_wrapper
} else {
  read_verilog $::env(NETLIST)
  link_design $level
  if {$level eq "crx_top"} {
    foreach lane $lanes {
      if {[get_property [get_cells $lane] ref_name] ne "crx_lane"} {
        stop "$lane is not a crx_lane view"
      }
    }
  }
  read_spef $::env(SPEF)
}

# REFERENCE OF THE PORT BUDGETS
# In the sign-off session at_mean_arrival names the register that sign-off's
# own resolved constraints name, so that both take one reference.
# The wrapper holds no register. There at_mean_arrival marks the delay, and
# the budget is moved by the clock arrival that the sign-off session measured
# at that register: the late arrival for -max and the early one for -min,
# added on inputs and taken off outputs. OpenSTA counts a -reference_pin so
# on both (an output's setup check takes the late arrival, not the early
# one). A virtual clock would need the SDC's clock exceptions and
# uncertainty copied to it, and its capture would take the early latency.
set helper /opt/signoff/sdc.tcl
set reference {}
if {$session eq "signoff"} {
  set file [open $::env(EFFECTIVE_SDC)]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set reference $clock $pin 1
    }
  }
  close $file
  dict for {clock pins} $reference {
    if {[dict size $pins] != 1} {
      stop "sign-off's budgets on $clock take [dict size $pins] reference pins"
    }
    set name [lindex [dict keys $pins] 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "reference pin $name is not in the netlist"
    }
    dict set reference $clock $pin
  }
  proc mean_reference {clock} {
    if {![dict exists $::reference $clock]} {
      stop "sign-off's constraints name no reference pin for $clock"
    }
    return [list -clock $clock -reference_pin [dict get $::reference $clock]]
  }
} else {
  set file [open $::env(REFERENCE)]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set reference [lindex $fields 1] [lrange $fields 3 4]
    }
  }
  close $file
  if {![dict size $reference]} {
    stop "$::env(REFERENCE) holds no reference arrival"
  }
  proc mean_reference {clock} {
    if {![dict exists $::reference $clock]} {
      stop "the sign-off session measured no reference arrival for $clock"
    }
    return [list -clock $clock -mean_reference]
  }
  proc shift_budget {direction words} {
    set at [lsearch -exact $words -mean_reference]
    if {$at < 0} {
      return [uplevel #0 [list sdc_set_${direction}_delay {*}$words]]
    }
    set words [lreplace $words $at $at]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    lassign [dict get $::reference $clock] early late
    set sides {}
    foreach side {max min} {
      if {"-$side" in $words} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    set delay [lindex $words end-1]
    set objects [lindex $words end]
    set options [lsearch -inline -all -not -regexp [lrange $words 0 end-2] {^-(max|min)$}]
    foreach side $sides {
      set offset [dict get [list input,max $late input,min $early output,max [expr {-$late}] output,min [expr {-$early}]] $direction,$side]
      uplevel #0 [list sdc_set_${direction}_delay {*}$options -$side [expr {$delay + $offset}] $objects]
    }
  }
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {
    shift_budget input $args
  }
  proc set_output_delay {args} {
    shift_budget output $args
  }
}

# The SDC sources the helper, which defines at_mean_arrival anew, so the
# session's own version is put back after that file.
rename source tcl_source
proc source {args} {
  catch {uplevel 1 [list tcl_source {*}$args]} result options
  if {[file normalize [lindex $args end]] eq $::helper} {
    proc ::at_mean_arrival {clock} {
      return [mean_reference $clock]
    }
  }
  return -options $options $result
}

# CONSTRAINTS
# The timer is set up as sign-off sets it, so that the sign-off session
# reproduces its slacks.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The worst slack of a set of paths in ps, or "no path"
proc worst {path_delay args} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return "no path"
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

set rows {}

# REFERENCE ARRIVAL
if {$session eq "signoff"} {
  sta::worst_slack_cmd max
  dict for {clock pin} $reference {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set times [::clock_arrival::edges $vertex rise $side]
      set keys [lsearch -all -inline -glob [dict keys $times] [list $clock * rise]]
      if {[llength $keys] != 1} {
        stop "no single $side rise arrival of $clock at [get_full_name $pin]"
      }
      set arrival($side) [ps [dict get $times [lindex $keys 0]]]
    }
    lappend rows [list reference $clock [get_full_name $pin] $arrival(min) $arrival(max)]
    puts "reference $clock at [get_full_name $pin]: early $arrival(min) ps, late $arrival(max) ps"
  }
  lappend rows [list worst setup [ps [sta::worst_slack_cmd max]]]
  lappend rows [list worst hold [ps [sta::worst_slack_cmd min]]]
}

# PORT GROUPS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} {
    continue
  }
  dict lappend groups [regsub {\[\d+\]$} $name {}] $port
}
if {![dict size $groups]} {
  stop "no port groups found"
}
dict for {group ports} $groups {
  set direction [lsort -unique [lmap port $ports {get_property $port direction}]]
  switch $direction {
    input {
      set through [list -from $ports]
    }
    output {
      set through [list -to $ports]
    }
    default {
      stop "group $group is $direction"
    }
  }
  lappend rows [list group $group $direction [worst max {*}$through] [worst min {*}$through]]
}

# LANE EDGES
# Paths from top registers into each lane's view and from the view's clk pin
# to top registers, in the port patterns of the flat timing report.
if {$session eq "signoff" && $level eq "crx_top"} {
  set top_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $lanes} {
      lappend top_clock_pins $pin
    }
  }
  set top_data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $lanes} {
      lappend top_data_pins $pin
    }
  }
  if {![llength $top_clock_pins] || ![llength $top_data_pins]} {
    stop "no top registers found"
  }
  foreach lane $lanes {
    foreach pattern {win_* tap_* cfg_* rst_n} {
      set pins [get_pins $lane/$pattern]
      set setup [worst max -from $top_clock_pins -to $pins]
      set hold [worst min -from $top_clock_pins -to $pins]
      lappend rows [list edge $lane in $pattern $setup $hold]
    }
    foreach pattern {eq_* grad_* rpl_*} {
      set pins [get_pins $lane/$pattern]
      set setup [worst max -from [get_pins $lane/clk] -through $pins -to $top_data_pins]
      set hold [worst min -from [get_pins $lane/clk] -through $pins -to $top_data_pins]
      lappend rows [list edge $lane out $pattern $setup $hold]
    }
  }
}

# RESULTS
set file [open $out.part w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
file rename -force $out.part $out
puts "view_timing $session $level $corner $mode: [llength $rows] rows in $out"
exit 0
