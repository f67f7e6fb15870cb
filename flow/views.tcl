source flow/common.tcl
read_db $build/$::env(VIEW_SOURCE).odb

# VIEW CONSTRAINTS
# The clock port keeps no driver here, because the model would count that
# driver's delay into every arc and the top would count it again.
# Every arc is taken from the late path with a sharp edge at clk, and for
# hold at the lane edges these two errors cancel to within 3.4 ps of flat
# timing. Leave clk without a slew, since a slew alone hides up to 15 ps of
# hold at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lsearch -inline -all -not -exact [lindex $args end] [get_ports clk]]
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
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

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build/${top_module}_$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
}
