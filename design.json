{
  "top": "weaver_cal",
  "files": [
    "rtl/weaver_pkg.sv",
    "rtl/arith_pkg.sv",
    "rtl/apb_slave.sv",
    "rtl/cal_channel.sv",
    "rtl/capture_control.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cfg_arbiter.sv",
    "rtl/channel_coef.sv",
    "rtl/channel_fifo.sv",
    "rtl/channel_fir.sv",
    "rtl/channel_port.sv",
    "rtl/channel_totals.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_mux2.sv",
    "rtl/clock_inverting_mux2.sv",
    "rtl/clock_nor2.sv",
    "rtl/commit_control.sv",
    "rtl/fir_lane.sv",
    "rtl/gain_lane.sv",
    "rtl/reference_receiver.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/statistics_engine.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_neg.sv",
    "rtl/tap_sequencer.sv",
    "rtl/totals_bank.sv",
    "rtl/weaver_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_wb", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_nr", "period_ns": 1.017253, "target_ns": 1.017253},
    {"port": "dclk0", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "dclk1", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "dclk2", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "dclk3", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "weaver_cal_tb",
    "files": ["tb/weaver_tb_pkg.sv", "tb/clock_pulse_monitor.sv", "tb/weaver_cal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_passthrough",
      "+test=phases",
      "+test=calibration",
      "+test=snapshots",
      "+test=collisions",
      "+test=stream_errors",
      "+test=resets",
      "+test=clock_switch",
      "+test=clock_stop",
      "+test=saturation",
      "+test=presetn_core_access,ref_tready_reset,gap_windows,switch_fifo_level"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/weaver_model.py",
  "macros": ["fakeram_256x64", "cal_channel"],
  "platform": "asap7",
  "flow": {"config": "flow/weaver_cal/config.mk", "sdc": ["constraints/weaver_cal.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
