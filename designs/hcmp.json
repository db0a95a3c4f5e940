{
  "top": "hcmp",
  "files": [
    "rtl/lib/hcmp_pkg.sv",
    "rtl/top/coder_pkg.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_join.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_switch.sv",
    "rtl/lane/lane_clock.sv",
    "rtl/lane/lane_ports.sv",
    "rtl/lane/lane_lfsr.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/pixel_hist.sv",
    "rtl/lane/bank_ram.sv",
    "rtl/lane/lane_drain.sv",
    "rtl/lane/hcmp_lane.sv",
    "rtl/top/top_clock.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/cfg_sync.sv",
    "rtl/top/line_seq.sv",
    "rtl/top/stage_ram.sv",
    "rtl/top/stage_write.sv",
    "rtl/top/coder_field.sv",
    "rtl/top/coder_pack.sv",
    "rtl/top/coder.sv",
    "rtl/top/out_fifo.sv",
    "rtl/top/rd_stream.sv",
    "rtl/top/hcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_tdc_a", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tdc_b", "period_ns": 1.6, "target_ns": 1.6},
    {"port": "clk_rd", "period_ns": 3.2, "target_ns": 3.2},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "tdc_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rd_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hcmp_tb",
    "files": [
      "tb/hcmp_tb_pkg.sv",
      "tb/pixel_die.sv",
      "tb/readout_sink.sv",
      "tb/hcmp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=endline",
      "+test=rescan",
      "+test=budget",
      "+test=saturate",
      "+test=backpressure",
      "+test=reset_tdc",
      "+test=reset_rd",
      "+test=reset_h",
      "+test=reset_all",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hcmp_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "hcmp_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/common/platform.mk", "sdc": ["constraints/hcmp/short.sdc"]},
  "goal": {"figure": "bench_events_per_pixel_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
