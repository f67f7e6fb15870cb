source flow/common.tcl
read_db $build/pdn.odb
read_timing func
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# CONSTRAINT CHECK
# Unstitched scan inputs are left out until the chains exist.
if {![check_setup -verbose -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks]} {
  fail "constraints leave ports or clocks untimed"
}

# GLOBAL PLACEMENT
# A first pass without the ports lets the pins follow the placed logic.
source flow/regions.tcl
if {[llength $unit_fences]} {
  create_unit_fences
}
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
remove_unit_fences

# SCAN CHAINS
source flow/scan.tcl
stitch_scan_chains
if {![check_setup -verbose]} {
  fail "constraints leave endpoints untimed"
}
write_db $build/global_place.odb
