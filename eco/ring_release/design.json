{
  "top": "pembina_tde",
  "files": [
    "eco/rtl/pembina_tde.sv",
    "rtl/tde_accumulator.sv",
    "rtl/tde_aspect.sv",
    "rtl/tde_bank_slice.sv",
    "rtl/tde_bus_stage.sv",
    "rtl/tde_candidates.sv",
    "rtl/tde_clock_control.sv",
    "rtl/tde_clock_gate.sv",
    "rtl/tde_lane.sv",
    "rtl/tde_matcher.sv",
    "eco/rtl/tde_registers.sv",
    "rtl/tde_reset_sync.sv",
    "eco/ring_release/rtl/tde_ring_node.sv",
    "rtl/tde_sram_256x64.sv",
    "rtl/tde_sram_512x64.sv",
    "rtl/tde_sram_64x64.sv",
    "rtl/tde_sweep.sv",
    "rtl/tde_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tde_tb",
    "files": [
      "tb/tde_port_checks.sv",
      "tb/tde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=detect",
      "+test=aspect",
      "+test=ring",
      "+test=resets",
      "+test=crowded",
      "+test=saturation",
      "+test=rotation",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "eco/metal_fix/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
