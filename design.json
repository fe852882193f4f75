{
  "top": "gigha_pur",
  "files": [
    "rtl/pur_sync.v",
    "rtl/pur_reset_sync.v",
    "rtl/pur_clock_gate.v",
    "rtl/pur_sram_64x256.v",
    "rtl/pur_sram_256x64.v",
    "rtl/pur_sram_128x64.v",
    "rtl/pur_sample_in.v",
    "rtl/pur_baseline.v",
    "rtl/pur_conv_front.v",
    "rtl/pur_history.v",
    "rtl/pur_mac_lane.v",
    "rtl/pur_conv_engine.v",
    "rtl/pur_peak_picker.v",
    "rtl/pur_fitter.v",
    "rtl/pur_validator.v",
    "rtl/pur_event_out.v",
    "rtl/pur_ahb_slave.v",
    "rtl/pur_cdc_bridge.v",
    "rtl/pur_regs.v",
    "rtl/gigha_pur.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gigha_pur_tb",
    "files": ["tb/gigha_pur_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pileup",
      "+test=swap",
      "+test=template",
      "+test=ahb_errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=gaps",
      "+test=extremes",
      "+test=early_swap",
      "+test=short_reset",
      "+test=run_after_swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gigha_pur_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gigha_pur_func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
