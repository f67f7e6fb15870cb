source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
read_db $database
set ::clock_tree_built 1
# Parasitics ahead of the SDC, as sign-off reads them.
if {$spef ne ""} {
  read_spef $spef
  read_timing func
  set_propagated_clock [all_clocks]
} else {
  read_timing func
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(VIEW_CORNER)

# SINK GROUPS
# Registers are grouped by clock and by whether a clock gate feeds them.
# Macro clock pins are listed alone, and a hardened block's clock pin is
# listed by instance, without the block's own tree.
set groups {}
set block_masters $hardened_blocks
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    fail "clock pin [get_full_name $pin] has no clock"
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $black_boxes} {
    dict lappend groups "$clock sram" $arrival
  } elseif {$cell in $block_masters} {
    dict lappend groups "$clock block pin" $arrival
  } else {
    set net [get_full_name [get_nets -of_objects $pin]]
    set kind [expr {[string match *gated* $net] ? "gated" : "free"}]
    dict lappend groups "$clock $kind" $arrival
    dict lappend groups "$clock registers" $arrival
  }
}
if {![dict size $groups]} {
  fail "no clock sinks found"
}

# REPORT
puts [format "%-22s %6s %8s %8s %8s %8s" "corner $corner" sinks min max mean spread]
dict for {group arrivals} $groups {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set count [llength $arrivals]
  puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $group $count [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {$total / $count}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
foreach inst [instances_of $block_masters] {
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "%-22s pin %8.1f" [$inst getName] $arrival]
}
report_clock_skew -digits 1
