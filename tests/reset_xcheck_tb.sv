// Four-state reset testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  import weaver_pkg::*;

  localparam real WB_PERIOD = 0.941176;
  localparam real NR_PERIOD = 1.017253;
  localparam real BUS_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real STROBE = 0.025;
  localparam real RUN_NS = 2500.0;

  // Clocks, each converter at its own phase
  logic clk_wb = 1'b0;
  logic clk_nr = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] dclk = '0;

  always #(WB_PERIOD / 2) clk_wb = ~clk_wb;
  always #(NR_PERIOD / 2) clk_nr = ~clk_nr;
  always #(BUS_PERIOD / 2) pclk = ~pclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar channel = 0; channel < 4; channel++) begin : g_converter
    initial begin
      #(0.13 + 0.21 * channel);
      forever #(WB_PERIOD / 2) dclk[channel] = ~dclk[channel];
    end
  end

  // Converters deliver a counting word every cycle
  logic [ADC_WORD_BITS-1:0] adc_data [4];
  logic [3:0] adc_valid = '0;

  for (genvar channel = 0; channel < 4; channel++) begin : g_samples
    initial adc_data[channel] = '0;
    always @(posedge dclk[channel]) begin
      #0.1;
      adc_data[channel] <= adc_data[channel] + ADC_WORD_BITS'(channel + 1);
      adc_valid[channel] <= 1'b1;
    end
  end

  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [OUT_WORD_BITS-1:0] ddc_data [4];
  wire [3:0] ddc_valid;
  wire core_clk_north;
  wire core_clk_west;
  wire ref_tready;
  wire [SCAN_PORTS-1:0] scan_out;

  weaver_cal dut (
    .clk_wb        (clk_wb),
    .clk_nr        (clk_nr),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .dclk0         (dclk[0]),
    .dclk1         (dclk[1]),
    .dclk2         (dclk[2]),
    .dclk3         (dclk[3]),
    .adc0_data     (adc_data[0]),
    .adc1_data     (adc_data[1]),
    .adc2_data     (adc_data[2]),
    .adc3_data     (adc_data[3]),
    .adc0_valid    (adc_valid[0]),
    .adc1_valid    (adc_valid[1]),
    .adc2_valid    (adc_valid[2]),
    .adc3_valid    (adc_valid[3]),
    .ddc0_data     (ddc_data[0]),
    .ddc1_data     (ddc_data[1]),
    .ddc2_data     (ddc_data[2]),
    .ddc3_data     (ddc_data[3]),
    .ddc0_valid    (ddc_valid[0]),
    .ddc1_valid    (ddc_valid[1]),
    .ddc2_valid    (ddc_valid[2]),
    .ddc3_valid    (ddc_valid[3]),
    .core_clk_north(core_clk_north),
    .ref_tdata     ('0),
    .ref_tvalid    (1'b0),
    .ref_tlast     (1'b0),
    .ref_tuser     ('0),
    .ref_tdest     ('0),
    .ref_tready    (ref_tready),
    .core_clk_west (core_clk_west),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  // Strobe the control outputs once both resets are released
  localparam int SIGNALS = 11;
  localparam int PRDATA = 10;

  logic checking = 1'b0;
  string names [SIGNALS] = '{"ref_tready", "apb_pready", "apb_pslverr", "ddc0_valid", "ddc1_valid",
                              "ddc2_valid", "ddc3_valid", "core_clk_north", "core_clk_west", "scan_out",
                              "apb_prdata"};
  int unknown [SIGNALS];
  int failures = 0;
  int clock_edges = 0;
  int valid_words = 0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
    end
  end

  // Count a strobe with any bit X or Z, and print the first
  function automatic void strobe(int index, logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("%0.3f ns: %s is %h", $realtime, names[index], value);
      end
      unknown[index]++;
    end
  endfunction

  always #(STROBE) begin
    if (checking) begin
      strobe(0, 64'(ref_tready));
      strobe(1, 64'(apb_pready));
      strobe(2, 64'(apb_pslverr));
      for (int channel = 0; channel < 4; channel++) begin
        strobe(3 + channel, 64'(ddc_valid[channel]));
      end
      strobe(7, 64'(core_clk_north));
      strobe(8, 64'(core_clk_west));
      strobe(9, 64'(scan_out));
    end
  end

  always @(posedge core_clk_north) begin
    if (checking) begin
      clock_edges++;
      if (ddc_valid === 4'hf) begin
        valid_words++;
      end
    end
  end

  // Read one register and strobe apb_prdata when the transfer ends
  task automatic apb_read(input logic [11:0] address, input string name);
    int cycles;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready !== 1'b1) begin
      $display("FAIL: read of %s got no apb_pready in %0d cycles", name, cycles);
      failures++;
    end else begin
      strobe(PRDATA, 64'(apb_prdata));
      $display("%0.3f ns: read %s = %h, pslverr %b", $realtime, name, apb_prdata, apb_pslverr);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Apply both resets with every clock running, then release them apart
    $display("Clocks running, resets inactive");
    #20;
    $display("%0.3f ns: rst_n and presetn asserted", $realtime);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(20 * BUS_PERIOD);
    presetn = 1'b1;
    $display("%0.3f ns: presetn released", $realtime);
    #(3.3 * BUS_PERIOD);
    rst_n = 1'b1;
    $display("%0.3f ns: rst_n released", $realtime);
    checking = 1'b1;

    // Read registers of the pclk domain, the core and a partition
    #(10 * BUS_PERIOD);
    apb_read(12'h000, "ID");
    apb_read(12'h00C, "BUS_STATUS");
    apb_read(12'h044, "CONTROL");
    apb_read(12'h050, "CHANNEL_STATE");
    apb_read(12'h404, "COEF[0][1]");
    apb_read(12'h410, "COEF[0][4]");
    apb_read(12'h590, "COEF[3][4]");
    #(RUN_NS);

    // Report
    checking = 1'b0;
    $display("%0d core_clk_north edges and %0d cycles with every ddc_valid high while strobed",
             clock_edges, valid_words);
    if (clock_edges == 0) begin
      $display("FAIL: core_clk_north never rose");
      failures++;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        $display("FAIL: %s unknown at %0d strobes", names[index], unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
