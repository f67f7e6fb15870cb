{
  "top": "crx_lane",
  "files": [
    "rtl/crx_clock_gate.v",
    "rtl/crx_sram_256x64.v",
    "rtl/crx_carry_save_adder.v",
    "rtl/crx_csa_tree.v",
    "rtl/crx_booth_encoder.v",
    "rtl/crx_booth_selector.v",
    "rtl/crx_booth_pair_selector.v",
    "rtl/crx_prefix_adder.v",
    "rtl/crx_lane_filter.v",
    "rtl/crx_lane_cma.v",
    "rtl/crx_lane_gradient.v",
    "rtl/crx_lane_taps.v",
    "rtl/crx_lane_capture.v",
    "rtl/crx_lane.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "crx_top_tb",
    "files": [
      "rtl/crx_sync.v",
      "rtl/crx_reset_sync.v",
      "rtl/crx_sram_128x64.v",
      "rtl/crx_sram_256x128.v",
      "rtl/crx_distribution.v",
      "rtl/crx_tap_update.v",
      "rtl/crx_sine_table.v",
      "rtl/crx_rotator.v",
      "rtl/crx_carrier.v",
      "rtl/crx_capture.v",
      "rtl/crx_ahb.v",
      "rtl/crx_regs.v",
      "rtl/crx_top.v",
      "tb/crx_top_tb.sv"
    ],
    "inc": ["rtl"],
    "instance": "dut.u_lane0",
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=tap_loop",
      "+test=carrier_loop",
      "+test=acquire +offset=0",
      "+test=acquire +offset=3",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=gaps",
      "+test=saturation",
      "+test=load_live"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/crx_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/crx_lane.tcl", "sdc": ["constraints/crx_lane_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Optimized MAC Unit using Binary Carry Select Adder and Counter-Based Modular Wallace Tree Multiplier"]}
}
