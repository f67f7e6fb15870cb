source flow/common.tcl
read_db $build/place.odb
read_timing func
estimate_parasitics -placement

# An ideal clock port keeps the driver's delay out of every arc of the view,
# where the top would count it a second time.
set_drive 0 [get_ports clk]

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build/${top_module}_$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
}
