# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The sample SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# SHIFT MODE
# Neither test control takes a case value. The tester turns scan_en between
# shift and capture, so its tree to every scan flop and clock gate is timed
# from the lane edge budget below, and the lane reads no test_mode.

# LOADS AND DRIVERS
set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LANE EDGE
# Every lane port is registered on both sides. The top side takes 60% of the
# period, which leaves 40% inside the lane.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside_share [expr {0.6 * $period}]
set_input_delay {*}$core -max $outside_share $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max $outside_share [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
