{
  "top": "cma_eq",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_core.sv",
    "rtl/lfsr_dither.sv",
    "rtl/prefix_adder.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_update.sv",
    "rtl/lane.sv",
    "rtl/combiner.sv",
    "rtl/error_magnitude.sv",
    "rtl/error_unit.sv",
    "rtl/stager.sv",
    "rtl/issue_control.sv",
    "rtl/tap_store_control.sv",
    "rtl/context_sum.sv",
    "rtl/context_power.sv",
    "rtl/context_control.sv",
    "rtl/init_sequencer.sv",
    "rtl/output_queue.sv",
    "rtl/cma_core.sv",
    "rtl/cma_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cma_eq_tb",
    "files": [
      "tb/cma_model_pkg.sv",
      "tb/cma_eq_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sui",
      "+test=gaps_stall",
      "+test=back_to_back",
      "+test=malformed",
      "+test=ahb_live",
      "+test=kept_writes",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=telemetry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cma_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cma_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive equalization in FPGA for WiMax channels (dissertation)"
    ]
  }
}
