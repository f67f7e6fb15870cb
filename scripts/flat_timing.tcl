set corner $::env(CORNER)
set mode $::env(MODE)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set lane_netlist $::env(LANE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set lane_spef $::env(LANE_SPEF)
set top_spef $::env(TOP_SPEF)
set out $::env(OUT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/crx_top_$mode.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set report $out/flat_${corner}_$mode.rpt
set summary $out/flat_${corner}_$mode.summary

proc stop {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# A section goes to the report in any case. One that fails or holds no path
# or row is named in the log, and the run ends with an error after the last.
set empty {}
proc section {title body} {
  set start [clock seconds]
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$code} {
    set text "$text\n$message"
  }
  if {$code || [string trim $text] eq "" || [string match "*No paths found*" $text]} {
    puts "FLAT ERROR: section $title is empty or failed"
    lappend ::empty $title
  }
  puts "section $title: [expr {[clock seconds] - $start}] s"
  set file [open $::report a]
  puts $file "\n=== [string toupper $title] ===\n"
  puts $file $text
  close $file
}

proc row {args} {
  sta::report_line [join $args "  "]
}

# INPUTS
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
if {$clocks ni {propagated ideal}} {
  stop "clocks must be propagated or ideal, not $clocks"
}
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
file mkdir $out
file delete -force $report $summary

# LIBERTY
# The lane's own Liberty view is never read, so that crx_lane in the top
# netlist links to the lane netlist's module.
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design crx_top
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} {
    stop "$lane did not link to the lane netlist"
  }
}

# PARASITICS
# Each SPEF is read once, ahead of the SDC, as sign-off reads its parasitics
# ahead of its constraints: the port budgets take the register nearest the
# mean clock arrival when the SDC is read, and read before the parasitics
# they took one whose unwired arrival was near the mean (run 024: hold on
# rx_data[69] -0.5 ps here against +4.1 ps at sign-off). A second read of the
# same nets with no timing update between them doubled their wire load, and
# the lanes' SPEF must follow the top's, or the nets across the lane edge
# lose their lane side.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# CONSTRAINTS
# The top SDC places its port budgets at the mean clock arrival, which here
# counts the lanes' registers too.
if {$clocks eq "propagated"} {
  set clock_tree_built 1
}
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The lane SDC gives the lane's sample SRAMs the wider derate of a typical-only
# view, and the top SDC leaves them out.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers without parasitics are allowed only where nothing is loaded, such as
# the SRAM outputs above bit 47.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no count"
}
if {$partial} {
  stop "$partial drivers have parasitics on part of their net only"
}
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
    puts "no parasitics on the loaded net of $name"
  }
}
if {$bare} {
  stop "$bare loaded nets have no parasitics"
}

# REGISTERS BY LEVEL
set top_clock_pins {}
set top_data_pins {}
foreach lane $lanes {
  set lane_clock_pins($lane) {}
  set lane_data_pins($lane) {}
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level in $lanes} {
    lappend lane_clock_pins($level) $pin
  } else {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level in $lanes} {
    lappend lane_data_pins($level) $pin
  } else {
    lappend top_data_pins $pin
  }
}
set all_lane_clock_pins {}
set all_lane_data_pins {}
foreach lane $lanes {
  if {![llength $lane_clock_pins($lane)]} {
    stop "$lane holds no registers"
  }
  lappend all_lane_clock_pins {*}$lane_clock_pins($lane)
  lappend all_lane_data_pins {*}$lane_data_pins($lane)
}

# Registers of one level whose instance name matches a pattern
proc registers {pins prefix pattern} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match $prefix$pattern $name]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    stop "no register matches $prefix$pattern"
  }
  return $found
}

# The slack of the worst path, and its launch and capture registers
proc worst {path_delay args} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set launch [[get_property $end startpoint] instance]
  set capture [[get_property $end endpoint] instance]
  return [list [get_property $end slack] [get_full_name $launch] [get_full_name $capture]]
}

set fields {slew cap fanout}
set inward {win_* tap_* cfg_* rst_n}
set outward {eq_* grad_* rpl_*}

# SUMMARY FIGURES
set setup_wns [ps [sta::worst_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set instances [llength [get_cells -hierarchical *]]

section "inputs" {
  row corner $corner
  row mode $mode
  row clocks $clocks
  row "lane netlist" $lane_netlist
  row "top netlist" $top_netlist
  row "lane SPEF" $lane_spef
  row "top SPEF" $top_spef
  row "instances, hierarchical ones included" $instances
  row "drivers without parasitics, none of them loaded" [regexp -all -line {^ \S+$} $annotation]
}

section "summary" {
  row check "WNS (ps)" "TNS (ps)" "failing endpoints"
  row setup $setup_wns $setup_tns $setup_count
  row hold $hold_wns $hold_tns $hold_count
}

section "worst setup paths" {
  report_checks -path_delay max -group_path_count 5 -fields $fields -digits 1
}

section "worst hold paths" {
  report_checks -path_delay min -group_path_count 5 -fields $fields -digits 1
}

# LANE EDGES
set edge_rows {}
foreach lane $lanes {
  foreach {direction patterns from to} [list \
      in $inward $top_clock_pins $lane_data_pins($lane) \
      out $outward $lane_clock_pins($lane) $top_data_pins] {
    set through [get_pins [lmap pattern $patterns {string cat $lane/ $pattern}]]
    section "$lane edge $direction, setup" {
      report_checks -path_delay max -from $from -through $through -to $to -format full_clock_expanded -fields $fields -digits 1
    }
    section "$lane edge $direction, hold" {
      report_checks -path_delay min -from $from -through $through -to $to -format full_clock_expanded -fields $fields -digits 1
    }
    foreach pattern $patterns {
      set group_pins [get_pins $lane/$pattern]
      set setup [worst max -from $from -through $group_pins -to $to]
      set hold [worst min -from $from -through $group_pins -to $to]
      lappend edge_rows [list $lane $direction $pattern $setup $hold]
    }
  }
}

section "lane edges by port group" {
  row lane direction ports "setup (ps)" "hold (ps)"
  foreach entry $edge_rows {
    lassign $entry lane direction pattern setup hold
    set setup_text [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "no path"}]
    set hold_text [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "no path"}]
    row $lane $direction $pattern $setup_text $hold_text
  }
}

# TAP-UPDATE LOOP
# Gradient registers in the lanes, the top's sum and tap accumulators with
# the broadcast register, then the lanes' tap input and tap registers.
set gradient_through [get_pins u_lane*/grad_*]
set broadcast_through [get_pins u_lane*/tap_*]
set update_launch [registers $top_clock_pins "" u_tap_update.*]
set tap_input_launch {}
set tap_capture {}
foreach lane $lanes {
  lappend tap_input_launch {*}[registers $lane_clock_pins($lane) $lane/ u_taps.*]
  lappend tap_capture {*}[registers $lane_data_pins($lane) $lane/ taps*]
}
foreach {stage from through to} [list \
    "gradient return" $all_lane_clock_pins $gradient_through $top_data_pins \
    "sum and accumulate" $update_launch {} $top_data_pins \
    "broadcast" $top_clock_pins $broadcast_through $all_lane_data_pins \
    "tap load" $tap_input_launch {} $tap_capture] {
  set through_args [expr {[llength $through] ? [list -through $through] : {}}]
  section "tap-update loop, $stage" {
    report_checks -path_delay max -from $from {*}$through_args -to $to -fields $fields -digits 1
    report_checks -path_delay min -from $from {*}$through_args -to $to -fields $fields -digits 1
  }
}

# CARRIER LOOP
set carrier_launch [registers $top_clock_pins "" u_carrier.*]
set carrier_capture [registers $top_data_pins "" u_carrier.*]
section "carrier loop" {
  report_checks -path_delay max -from $carrier_launch -to $carrier_capture -group_path_count 3 -fields $fields -digits 1
  report_checks -path_delay min -from $carrier_launch -to $carrier_capture -group_path_count 3 -fields $fields -digits 1
}

# CLOCK ARRIVAL ACROSS THE LANE EDGE
# Each register's arrival is the midpoint of its early and late clock
# latency, as the port budgets of the SDC count it. Ideal clocks arrive at 0,
# though the timer still finds a delay along the unbuffered clock nets.
set arrival {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set time [expr {$clocks eq "ideal" ? 0.0 : [sta::time_sta_ui [lindex [dict values $corners] 0]]}]
  dict set arrival [get_full_name [$pin instance]] $time
}
proc spread {names} {
  set values [lmap name $names {dict get $::arrival $name}]
  if {![llength $values]} {
    stop "no clk arrival among [lindex $names 0] and the rest"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
set top_names {}
dict for {name time} $arrival {
  if {[lindex [split $name /] 0] ni $lanes} {
    lappend top_names $name
  }
}
lassign [spread $top_names] top_min top_mean top_max

section "clock arrival at lane and top registers" {
  row registers count "min (ps)" "mean (ps)" "max (ps)" "lane mean less top mean (ps)"
  row top [llength $top_names] [format %.1f $top_min] [format %.1f $top_mean] [format %.1f $top_max] -
  foreach lane $lanes {
    set names [lsearch -all -inline -glob [dict keys $arrival] $lane/*]
    lassign [spread $names] low mean high
    row $lane [llength $names] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$mean - $top_mean}]]
  }
}

section "clock skew on the worst lane-edge paths" {
  row lane direction check "slack (ps)" "launch arrival (ps)" "capture arrival (ps)" "skew (ps)" launch capture
  foreach lane $lanes {
    foreach {direction patterns from to} [list \
        in $inward $top_clock_pins $lane_data_pins($lane) \
        out $outward $lane_clock_pins($lane) $top_data_pins] {
      set through [get_pins [lmap pattern $patterns {string cat $lane/ $pattern}]]
      foreach {check path_delay} {setup max hold min} {
        set path [worst $path_delay -from $from -through $through -to $to]
        if {![llength $path]} {
          continue
        }
        lassign $path slack launch capture
        if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
          error "no clk arrival at $launch or $capture"
        }
        set launch_time [dict get $arrival $launch]
        set capture_time [dict get $arrival $capture]
        row $lane $direction $check [format %.1f $slack] [format %.1f $launch_time] [format %.1f $capture_time] \
          [format %.1f [expr {$capture_time - $launch_time}]] $launch $capture
      }
    }
  }
}

if {$clocks eq "propagated"} {
  section "clock skew, setup" {
    report_clock_skew -setup -digits 1
  }
  section "clock skew, hold" {
    report_clock_skew -hold -digits 1
  }
}

# SUMMARY LINE
set verdict [expr {$setup_count || $hold_count ? "VIOLATED" : "met"}]
set line [format "flat %s %s: setup WNS %s ps, hold WNS %s ps, setup TNS %s ps, hold TNS %s ps, %d setup and %d hold violations, %s (%s clocks)" \
  $corner $mode $setup_wns $hold_wns $setup_tns $hold_tns $setup_count $hold_count $verdict $clocks]
set file [open $summary w]
puts $file $line
close $file
puts $line
if {[llength $empty]} {
  stop "[llength $empty] sections empty or failed: [join $empty {, }]"
}
if {$setup_count || $hold_count} {
  stop "$corner $mode violated: $setup_count setup and $hold_count hold endpoints"
}
exit 0
