{
  "top": "cal_channel",
  "files": [
    "rtl/weaver_pkg.sv",
    "rtl/arith_pkg.sv",
    "rtl/carry_save_tree.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/channel_fifo.sv",
    "rtl/channel_coef.sv",
    "rtl/gain_lane.sv",
    "rtl/fir_lane.sv",
    "rtl/channel_fir.sv",
    "rtl/cal_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "dclk", "period_ns": 0.941176, "target_ns": 0.941176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "core_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "weaver_cal_tb",
    "files": [
      "rtl/apb_slave.sv",
      "rtl/capture_control.sv",
      "rtl/cfg_arbiter.sv",
      "rtl/channel_totals.sv",
      "rtl/clock_buffer.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_mux2.sv",
      "rtl/clock_inverting_mux2.sv",
      "rtl/clock_nor2.sv",
      "rtl/commit_control.sv",
      "rtl/reference_receiver.sv",
      "rtl/register_file.sv",
      "rtl/sram_256x64.sv",
      "rtl/statistics_engine.sv",
      "rtl/sync_2ff_neg.sv",
      "rtl/tap_sequencer.sv",
      "rtl/totals_bank.sv",
      "rtl/weaver_cal.sv",
      "tb/weaver_tb_pkg.sv",
      "tb/clock_pulse_monitor.sv",
      "tb/weaver_cal_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/cal_channel/config.mk", "sdc": ["constraints/cal_channel.sdc"]},
  "goal": {"figure": "cell_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
