{
  "top": "hb_dce",
  "files": [
    "rtl/hb_dce.v",
    "rtl/hb_xbar.v",
    "rtl/hb_xbar_queue.v",
    "rtl/hb_load_path.v",
    "rtl/hb_regs.v",
    "rtl/hb_run_control.v",
    "rtl/hb_clock_div2.v",
    "rtl/hb_reset_sync.v",
    "rtl/hb_tile.v",
    "rtl/hb_offset_fe.v",
    "rtl/hb_tap_class.v",
    "rtl/hb_reorder.v",
    "rtl/hb_interp.v",
    "rtl/hb_bank_side.v",
    "rtl/hb_sample_out.v",
    "rtl/hb_round_trip.v",
    "rtl/hb_sram_256x64.v",
    "rtl/hb_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hb_dce_tb",
    "files": [
      "tb/hb_dce_tb_pkg.sv",
      "tb/hb_dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=all_fractional",
      "+test=edges +seed=1",
      "+test=edges +seed=2",
      "+test=errors",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=review",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hb_model.py",
  "macros": [
    "fakeram_256x64",
    "hb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hb_dce/config.mk",
    "sdc": [
      "constraints/hb_dce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
