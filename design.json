{
  "top": "demod",
  "files": [
    "rtl/demod_clock_gate.sv",
    "rtl/demod_sync.sv",
    "rtl/demod_reset_sync.sv",
    "rtl/demod_sram_64x256.sv",
    "rtl/demod_sram_128x64.sv",
    "rtl/demod_write_buffer.sv",
    "rtl/demod_input.sv",
    "rtl/demod_history.sv",
    "rtl/demod_corr_csa.sv",
    "rtl/demod_corr_slice.sv",
    "rtl/demod_correlator.sv",
    "rtl/demod_dc_fit.sv",
    "rtl/demod_tracker.sv",
    "rtl/demod_packer.sv",
    "rtl/demod_counters.sv",
    "rtl/demod_commit_rx.sv",
    "rtl/demod_ahb.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb_ahb_master.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order2",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=errors",
      "+test=ready_drops",
      "+test=overflow",
      "+test=ahb_map",
      "+test=commit",
      "+test=offsets",
      "+test=d8psk",
      "+test=kill"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
