// Channel partition

module cal_channel
  import weaver_pkg::*;
(
  input  logic                           dclk,
  input  logic [ADC_WORD_BITS-1:0]       adc_data,
  input  logic                           adc_valid,
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           rst_n,
  output logic [OUT_WORD_BITS-1:0]       ddc_data,
  output logic                           ddc_valid,
  output logic [ADC_WORD_BITS-1:0]       cap_data,
  output logic                           cap_valid,
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic                           cfg_add,
  input  logic [CFG_ADDR_BITS-1:0]       cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]       cfg_wdata,
  output logic [CFG_DATA_BITS-1:0]       cfg_rdata,
  output logic                           fifo_overflow,
  output logic                           fifo_underflow,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           test_mode
);

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Converter clock reset
  logic dclk_rst_n;

  reset_sync u_reset_sync_dclk (
    .clk      (dclk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(dclk_rst_n)
  );

  // Take the FIFO restart from the coefficient port
  logic fifo_restart;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_restart <= 1'b0;
    end else begin
      fifo_restart <= cfg_valid && cfg_write && cfg_addr == CFG_ADDR_BITS'(CFG_RESTART);
    end
  end

  // Cycle 0: FIFO
  logic [ADC_WORD_BITS-1:0] read_data;
  logic read_valid;

  channel_fifo u_fifo (
    .dclk      (dclk),
    .dclk_rst_n(dclk_rst_n),
    .adc_data  (adc_data),
    .adc_valid (adc_valid),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .restart   (fifo_restart),
    .read_data (read_data),
    .read_valid(read_valid),
    .overflow  (fifo_overflow),
    .underflow (fifo_underflow)
  );

  // Coefficients
  logic [LANES-1:0][OFFSET_BITS-1:0] offsets;
  logic [LANES-1:0][GAIN_BITS-1:0] gains;
  logic [LANES*TAPS-1:0][TAP_BITS-1:0] taps;

  channel_coef u_coef (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_add  (cfg_add),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .offsets  (offsets),
    .gains    (gains),
    .taps     (taps)
  );

  // Cycles 1 to 4: offset and gain per lane
  logic offset_valid;
  logic product_valid;
  logic reduced_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gain_lane u_gain_lane (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .sample     (read_data[lane*ADC_BITS +: ADC_BITS]),
      .offset     (offsets[lane]),
      .gain       (gains[lane]),
      .result_load(reduced_valid),
      .result     (cap_data[lane*ADC_BITS +: ADC_BITS])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset_valid <= 1'b0;
      product_valid <= 1'b0;
      reduced_valid <= 1'b0;
      cap_valid <= 1'b0;
    end else begin
      offset_valid <= read_valid;
      product_valid <= offset_valid;
      reduced_valid <= product_valid;
      cap_valid <= reduced_valid;
    end
  end

  // Cycles 5 to 9: window, filter and output register
  channel_fir u_fir (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .next_word   (cap_data),
    .next_valid  (cap_valid),
    .taps        (taps),
    .result_word (ddc_data),
    .result_valid(ddc_valid)
  );

endmodule
