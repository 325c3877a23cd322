{
  "top": "rpe_top",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_ahb_slave.sv",
    "rtl/rpe_bank.sv",
    "rtl/rpe_bank_assoc.sv",
    "rtl/rpe_bank_bist.sv",
    "rtl/rpe_bank_direct.sv",
    "rtl/rpe_bank_request.sv",
    "rtl/rpe_bank_window.sv",
    "rtl/rpe_bist_sequencer.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_config_receiver.sv",
    "rtl/rpe_config_sender.sv",
    "rtl/rpe_counter_copy.sv",
    "rtl/rpe_counters.sv",
    "rtl/rpe_ctrl.sv",
    "rtl/rpe_east.sv",
    "rtl/rpe_request_spine.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_return_spine.sv",
    "rtl/rpe_slot_delay.sv",
    "rtl/rpe_sram_128x64.sv",
    "rtl/rpe_sram_32x46.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_tap.sv",
    "rtl/rpe_top.sv",
    "rtl/rpe_west.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/rpe_tb_pkg.sv",
      "tb/rpe_ref_model.sv",
      "tb/rpe_ahb_master.sv",
      "tb/rpe_tap_master.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=spacing",
      "+test=spacing +seed=2",
      "+test=epoch",
      "+test=config",
      "+test=parity",
      "+test=ahb",
      "+test=tap",
      "+test=bist",
      "+test=reset"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/rpe_ref_model.sv",
  "macros": [
    "rpe_bank",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/rpe_top.sdc"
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
