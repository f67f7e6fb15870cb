# CLOCKS
set core_period 10000
set bus_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Both SRAMs have a typical view only, so they carry twice the derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# SHIFT MODE
# The tester holds test_mode high and drives the core reset straight through
# the synchronizer bypass. scan_en takes no case value, because the tester
# turns it between shift and capture: its tree to every scan flop and clock
# gate is timed from the test budget below.
set_case_analysis 1 [get_ports test_mode]

# LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports lo_freq*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# SAMPLES AND SYMBOLS
set_input_delay {*}$core -max 365 [get_ports rx_*]
set_input_delay {*}$core -min 0 [get_ports rx_*]
set_output_delay {*}$core -max 410 [get_ports sym_*]
set_output_delay {*}$core -min 0 [get_ports sym_*]
set_output_delay {*}$core -max 500 [get_ports lo_freq*]
set_output_delay {*}$core -min 0 [get_ports lo_freq*]

# AHB-LITE
set bus_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set bus_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# TEST PORTS
# Chain 19 is the top hclk chain, every other chain runs on clk.
set test_share [expr {0.25 * $core_period}]
set bus_test_in [get_ports {scan_in[19]}]
set bus_test_out [get_ports {scan_out[19]}]
set core_test_in [lsearch -inline -all -not -exact [get_ports {scan_en test_mode scan_in*}] $bus_test_in]
set core_test_out [lsearch -inline -all -not -exact [get_ports scan_out*] $bus_test_out]
set_input_delay {*}$core -max $test_share $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max $test_share $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$bus -max $test_share $bus_test_in
set_input_delay {*}$bus -min 0 $bus_test_in
set_output_delay {*}$bus -max $test_share $bus_test_out
set_output_delay {*}$bus -min 0 $bus_test_out

# CORE RESET
# rst_n asserts asynchronously into the reset synchronizer. The bound keeps
# its recovery path inside one core period, and hold does not apply to it.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in the first
# stage of a synchronizer, or at a register that reads held data only after a
# synchronized toggle, two or more destination edges later. One clk period
# bounds their delay and the skew between the held bits, and hold does not
# apply across the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
