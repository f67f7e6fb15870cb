# SYNTHESIS
set top_module crx_lane
set clock_period_ps 909
set synth_vts {LVT RVT}
set dff_vt LVT
# The area script of ABC maps for delay as well, with a fifth fewer cells than
# the speed script, and Booth encoding shortens the multiplier trees.
set abc_script abc_area.script
set synth_args {-booth}
set black_boxes {fakeram_256x64}
set hardened_blocks {}
set block_macros {}
set sync_modules {}
set cell_estimate 25000
set cell_tolerance_pct 20

# FLOORPLAN
# The core is sized from the synthesized cell area, grown by what scan,
# buffering, the tree and hold repair add up to detailed routing, at the
# target utilization. The routed lane of run 010 had grown by 1.17.
set target_utilization_pct 48
set placed_growth 1.16
set aspect 2.36               ;# height over width, keeping the 66.96 um width
set core_margin 1.08

# MACROS
set macro_halo 2.16
set macro_row_halo {2.16 1.08}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_sides {
  south {clk rst_n win_* rpl_* scan_en test_mode scan_in* scan_out*}
  north {eq_* grad_* tap_* cfg_*}
}
set pin_spans {}
set pin_min_distance 2        ;# tracks

# POWER
set grid_top_layer M6
set rail_width 0.018
# The M5 offset keeps every strap clear of the SRAM rail ends, where a strap
# that overlaps a rail only in part gets no via.
set m5_strap {0.12 0.072 5.4 0.600}   ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {}
set v6_cut_pitch {}

# SCAN
set sync_stages 2
set scan_chains {clk 4}

# PLACEMENT
set place_threads 8
set place_density 0.62
set unit_fences {}
set min_routing_layer M2
set max_routing_layer M6
set slvt_limit_pct 25
set allow_slvt 1              ;# repair may swap to SLVT where placed timing needs it
set max_displacement {500 100}   ;# sites, rows
set case_held_ports {scan_en}    ;# held at 0 in the functional SDC
set repair_max_utilization 70
set repair_design_args {}
# The error-to-gradient stage keeps 100 ps at SS for the full-scale flag of
# revision C.
set stage_margins {u_gradient.* 100}   ;# endpoints, ps
set setup_repair_args {-setup_margin 10}

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_routing_layers M4-M6
set clock_balance_clocks {}    ;# the lane's own tree is within 30 ps
set hold_margin_ps 10
set max_hold_buffer_pct 20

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
# Hold margin of the repair on the routed ECO. A session of two corners and
# sign-off's sessions of one take port reference registers whose arrivals
# differ by about 0.5 ps (run 024). The margin covers that with room, and
# stays below the flow's own so that the repair reaches only the endpoints
# that the ECO moved.
set routed_hold_margin_ps 5
set routed_repair_rounds 2
# The lane's inputs keep their own budgets: flat timing of the lane edges
# met hold at SS and FF (run 024).
set port_hold_ports {}
set port_hold_extra_ps 0
