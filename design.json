{
  "top": "pcu",
  "files": [
    "rtl/pcu_pkg.sv",
    "rtl/pcu_sync.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_sram.sv",
    "rtl/pcu_reset.sv",
    "rtl/pcu_secded_encoder.sv",
    "rtl/pcu_secded_decoder.sv",
    "rtl/pcu_input.sv",
    "rtl/pcu_version.sv",
    "rtl/pcu_config_bank.sv",
    "rtl/pcu_align.sv",
    "rtl/pcu_key_builder.sv",
    "rtl/pcu_hash.sv",
    "rtl/pcu_output.sv",
    "rtl/pcu_ring_node.sv",
    "rtl/pcu_ring_executor.sv",
    "rtl/pcu_ring_masks.sv",
    "rtl/pcu_ring_agent.sv",
    "rtl/pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "model/pcu_model.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_joint +seed=5",
      "+test=ecc +seed=6",
      "+test=ring +seed=7",
      "+test=slots +seed=8",
      "+test=selectors +seed=9",
      "+test=reset_core +seed=11",
      "+test=reset_ring +seed=12",
      "+test=reset_entry,dropped_read +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pcu_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
