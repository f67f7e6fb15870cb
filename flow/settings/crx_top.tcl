# SYNTHESIS
set top_module crx_top
set clock_period_ps 909
set synth_vts {LVT RVT}
set dff_vt LVT
set abc_script abc_area.script
set synth_args {-booth}
set black_boxes {fakeram_256x128 fakeram7_128x64}
set hardened_blocks {crx_lane}
set block_macros {fakeram_256x64}    ;# read only so that the lane sources elaborate
set sync_modules {crx_sync crx_reset_sync}
# Logic cells of the top's own units as synthesized in run 015, which replace
# the first estimate of 14,000.
set cell_estimate 30900
set cell_tolerance_pct 20

# FLOORPLAN
set core_margin 1.08
set south_strip 18.0          ;# rx registers and the window buses
set north_strip 28.0          ;# gradient return and tap broadcast
set east_strip 36.0           ;# carrier recovery and two SRAMs, widened for the carrier's placed area
set channel 5.0               ;# between lanes, and before the east strip
set max_channel 10.0
set aspect_range {1.5 1.7}

# MACROS
set macro_halo 2.16
# Rows stop 2.7 um short of each lane, so the 5 um channels between lanes
# hold no rows. Logic placed there strung the carrier paths across the lane row.
set macro_row_halo {2.7 1.08}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {
  west {rx_*}
  east {sym_* lo_freq*}
  north {hclk hresetn ahb_*}
  south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
# Samples enter beside the south strip, where their registers stand.
set pin_spans {west {1.08 19.08}}
set pin_min_distance 1        ;# tracks, so that 193 sample pins fit beside the strip

# POWER
set grid_top_layer M7
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.600}   ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 10.8 2.7}
set v6_cut_pitch {0.078 0.078}
# The lanes' grid halo stays inside the row halo in y, so that the strip
# straps reach the last row on each side of the lane row.
set block_grid_halo {2.16 0.81}

# SCAN
set sync_stages 2
set scan_chains {clk 3 hclk 1}

# PLACEMENT
set place_threads 8
set place_density 0.62
# Units by register name, for the fences of global placement
set unit_registers {
  windows {u_distribution.*}
}
# The distribution is held to the south strip, under the lanes' window pins.
# A fence of the carrier in the east strip (run 019) stretched its loop over
# 200 um and lost 100 ps at placement, so the carrier and the tap update are
# placed freely.
set unit_fences {
  windows south 0.0 1.0
}
set min_routing_layer M2
set max_routing_layer M7
set slvt_limit_pct 25
set allow_slvt 1              ;# repair may swap to SLVT where placed timing needs it
# Repair buffers on nets that cross a lane start over the lane, up to 80 um
# from the nearest row.
set max_displacement {1500 400}  ;# sites, rows
set case_held_ports {scan_en test_mode}    ;# held at 0 in the functional SDC
# The lanes fill three quarters of the core, which the resizer counts as used.
set repair_max_utilization 90
# Nets across the strips are buffered every 160 um, and slew is repaired with
# a margin, since routed detours left 58 pins over the limit in run 013.
set repair_design_args {-max_wire_length 160 -slew_margin 15}
# The phase-detector stage keeps 100 ps at SS for the threshold of revision B.
set stage_margins {u_carrier.phase_error* 100}   ;# endpoints, ps
set setup_repair_args {-setup_margin 10}

# CLOCK TREE
# The tree builder works below one root per strip and below each clock gate.
# The trunk from the clock pin to the roots and the lanes is placed by the
# tree stage and balanced by delay buffers ahead of the roots.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_routing_layers M4-M7
set clock_balance_clocks {clk}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance_ps 15
set clock_balance_rounds 16
set hold_margin_ps 10
set max_hold_buffer_pct 20

# CLOCK WIRES
# On the routed database, a leaf with a register clock pin at or over the
# limit at TT keeps its loads within reach of its driver; the rest go to
# copies of the driver at the centres of their groups, fed from the driver's
# input and through a repeater every feed length. A repeater adds a buffer
# delay to its loads: with a feed of 80 um the register file's copies took
# one each, launched the carrier's gain registers about 25 ps late and left
# the top at -34.5 ps of setup (run 023), so no copy of this top is fed
# through one. Four copies of one feed net, each on its own long wire, were
# still 22 ps late (-14.8 ps); the far loads of one feed net now share their
# copies, and the feed's driver is sized up to the feed buffer.
set clock_wire_slew_ps 60
set clock_wire_reach_um 30
set clock_wire_feed_um 140
set clock_wire_buffer BUFx12_ASAP7_75t_L
set clock_wire_feed_buffer BUFx24_ASAP7_75t_L
# The repair times the nets that the split changes on an RC tree of their
# pins until they are routed: M5's resistance from the platform and 0.2 fF
# per micron. On run 028's split, the leaf clknet_1_1_0 modelled so carried
# 47.6 fF (45.7 fF routed) and a register 316.1 ps of capture clock (321.6
# routed; 298.6 on the old extraction), run 030.
set clock_wire_ohm_per_um 19.3
set clock_wire_ff_per_um 0.2

# ROUTING
set route_threads 12
set layer_adjustment 0.25

# DETAILED ROUTING
set detail_route_iterations 64
# Every gap needs a filler of its neighbours' threshold implant.
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# VIEWS
# Pin transitions (ps) at which the timing views measure their arcs: data
# pins for the check arcs, clock pins for the check and clock-to-output arcs.
# In run 028 the top drove the lanes' data pins with up to 321 ps at SS
# and 244 ps at FF, and their clock pins with 25 and 16 ps.
set view_data_slews {5 20 50 100 200 320}
set view_clock_slews {10 30 60 100 150}
array set view_reference_slews {data 20 clock 30}

# ECO
# Nets that an ECO changes or makes are timed on an RC tree of their pins
# until they are routed, with this resistance and capacitance per micron:
# the platform's signal wire, and its M2 to M5 capacitance with room for
# detours. Nets that the ECO's repair adds carry the capacitance over their
# pins' bounding box.
set eco_wire_ohm_per_um 32.3
set eco_wire_cap_ff_per_um 0.2
# ROUTED REPAIR
# Hold margin of the repair on a routed ECO. A session of two corners and
# sign-off's sessions of one take port reference registers whose arrivals
# differ by about 0.5 ps (run 024). The margin covers that with room, and
# stays below the flow's own so that the repair of an ECO reaches only the
# endpoints that the ECO moved.
set routed_hold_margin_ps 5
# Repair rounds before the check round. A round that finds nothing to
# repair ends the stage there, so a third round costs nothing where two
# suffice. Run 032's top left -0.5 ps of hold after its second round's
# route, and failed sign-off by 0.454 ps on one endpoint at FF.
set routed_repair_rounds 3
# Inputs timed against the mean arrival of clk are repaired for hold with
# this much more. Flat timing counts the lanes' registers into the mean, and
# its reference register for rx_data lies 12.5 ps ahead of the one that the
# top takes alone at SS (run 024: rx_data[69] +4.1 ps at the top, -8.3 ps
# flat). The scan inputs of the clk chains are timed the same way: on run
# 028's top, scan_in[16] to u_distribution.input_data[98] held at least
# +9.9 ps in the top's sign-off and -2.5 ps in flat timing at FF.
# scan_in[19] starts the bus chain on hclk.
set port_hold_ports [list rx_* {*}[lmap bit [lsearch -all [lrepeat 19 x] x] {format {scan_in[%d]} $bit}]]
set port_hold_extra_ps 16
