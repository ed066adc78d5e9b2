{
  "top": "calvia_ppu",
  "files": [
    "rtl/ppu_aggregate.sv",
    "rtl/ppu_aggregate_level.sv",
    "rtl/ppu_cfg_port.sv",
    "rtl/ppu_clock_gate.sv",
    "rtl/ppu_cost_input.sv",
    "rtl/ppu_decision_buffer.sv",
    "rtl/ppu_feature_lane.sv",
    "rtl/ppu_feature_lanes.sv",
    "rtl/ppu_feature_reduce.sv",
    "rtl/ppu_mac.sv",
    "rtl/ppu_mac_group.sv",
    "rtl/ppu_mask_tables.sv",
    "rtl/ppu_network.sv",
    "rtl/ppu_normalize.sv",
    "rtl/ppu_pyramid_switch.sv",
    "rtl/ppu_regbank.sv",
    "rtl/ppu_reset_sync.sv",
    "rtl/ppu_sample_input.sv",
    "rtl/ppu_sequencer.sv",
    "rtl/ppu_squarer.sv",
    "rtl/ppu_sram.sv",
    "rtl/ppu_sync.sv",
    "rtl/ppu_walker.sv",
    "rtl/ppu_walker_levels.sv",
    "rtl/ppu_walker_mask_read.sv",
    "rtl/calvia_ppu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calvia_ppu_tb",
    "files": [
      "tb/calvia_ppu_tb_pkg.sv",
      "tb/calvia_ppu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cost_loop",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4 +case=prune",
      "+test=prune",
      "+test=classes",
      "+test=registers",
      "+test=errors",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=reset_transfer",
      "+test=reset_wait"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ppu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
