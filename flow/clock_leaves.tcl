source flow/common.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_timing func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source flow/clock_balance.tcl

# LEAF ARRIVALS
# One corner per session, since get_property gives the latest arrival of
# all corners loaded.
set corner $::env(VIEW_CORNER)
set out [open $::env(LEAVES) w]
foreach clock $clock_balance_clocks {
  dict for {group entries} [sink_groups $clock $corner] {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    puts $out [join [list $clock {*}$group [format %.2f [mean $arrivals]] [llength $entries]] \t]
  }
}

# DELAY STEP
# The delay of one balance buffer as the tree stage placed them, driving the
# next buffer or a leaf driver.
if {[llength $clock_balance_clocks]} {
  set delays {}
  foreach buffer [get_cells clkbal_*] {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    lappend delays [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  }
  if {![llength $delays]} {
    fail "no balance buffers to measure the delay step on"
  }
  foreach clock $clock_balance_clocks {
    puts $out [join [list step $clock [format %.2f [mean $delays]]] \t]
  }
}
close $out
