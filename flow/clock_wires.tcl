source flow/common.tcl
read_db $::env(DB)
set ::clock_tree_built 1
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SPEF)
}
read_timing func
set_propagated_clock [all_clocks]

# SLOW LEAVES
# The clock slew limit is given at TT, so the leaves whose register clock
# pins are at or over it are found in a session of that corner alone, and
# the repair stage splits them.
proc slow_leaves {limit_ps} {
  set leaves {}
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew < $limit_ps} {
      continue
    }
    incr over
    # The database keeps the bus brackets of flop names escaped.
    set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "clock pin [get_full_name $pin] is not in the database"
    }
    dict set leaves [[$iterm getNet] getName] 1
  }
  return [list [dict keys $leaves] $worst $over [llength [all_registers -clock_pins]]]
}

lassign [slow_leaves $clock_wire_slew_ps] leaves worst over pins
puts [format "clock wires: routed, worst register clock slew %.1f ps at TT, %d of %d pins at or over %.1f ps, on %d leaves" \
  $worst $over $pins $clock_wire_slew_ps [llength $leaves]]
set handle [open $::env(LEAVES) w]
puts -nonewline $handle [join [lsort $leaves] \n]
close $handle
