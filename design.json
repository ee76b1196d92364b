{
  "top": "zae",
  "files": [
    "rtl/zae_pkg.sv",
    "rtl/zae_sync.sv",
    "rtl/zae_reset_sync.sv",
    "rtl/zae_clock_gate.sv",
    "rtl/zae_relay.sv",
    "rtl/zae_sram_512x32.sv",
    "rtl/zae_sram_256x32.sv",
    "rtl/zae_intake.sv",
    "rtl/zae_allocator.sv",
    "rtl/zae_stripe_mapper.sv",
    "rtl/zae_parity.sv",
    "rtl/zae_dispatch.sv",
    "rtl/zae_stage_fifo.sv",
    "rtl/zae_ack_fifo.sv",
    "rtl/zae_generation.sv",
    "rtl/zae_completion.sv",
    "rtl/zae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ch_clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zae_tb",
    "files": [
      "tb/zae_tb_pkg.sv",
      "tb/zae_tb_host_pkg.sv",
      "tb/zae_tb_channel.sv",
      "tb/zae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_zone",
      "+test=four_zones",
      "+test=lengths",
      "+test=backpressure",
      "+test=zone_ops",
      "+test=errors",
      "+test=review",
      "+test=reset_core",
      "+test=reset_ch",
      "+test=reset_both",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zae_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/zae.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
