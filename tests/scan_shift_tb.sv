// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_BITS = 1024;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Shift mode: test_mode and scan_en high, every clock port on the scan clock
`ifdef TOP_LEVEL
  weaver_cal dut (
    .clk_wb   (1'b0),
    .clk_nr   (1'b0),
    .pclk     (1'b0),
    .scan_clk (clock),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .dclk0    (1'b0),
    .dclk1    (1'b0),
    .dclk2    (1'b0),
    .dclk3    (1'b0),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .scan_en  (1'b1),
    .test_mode(1'b1)
  );
`else
  cal_channel dut (
    .dclk      (clock),
    .core_clk  (clock),
    .rst_n     (1'b1),
    .core_rst_n(1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );
`endif

  int latency [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][MAX_BITS];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int bits;
  int cycles;
  int value;
  int failed;

  initial begin
    // Read the expected latency and polarity of each chain
    bits = 96;
    void'($value$plusargs("bits=%d", bits));
    if (bits > MAX_BITS) begin
      $display("FAIL: at most %0d bits", MAX_BITS);
      $finish;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), value)) begin
        $display("FAIL: no +latency%0d", chain);
        $finish;
      end
      latency[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      if (latency[chain] + bits > cycles) begin
        cycles = latency[chain] + bits;
      end
    end
    $display("Shifting %0d bits through %0d chains in %0d cycles", bits, CHAINS, cycles + 1);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      // Drive the next bit 1 ns after the rising edge, inside the 3 ns input budget
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < bits) begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          sent[chain][cycle] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end

      // Strobe the outputs just before the next rising edge
      #6.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < latency[chain]) begin
          if (scan_out[chain] !== 1'bx && errors[chain] == 0) begin
            $display("chain %0d: known value %b at cycle %0d, before the pattern can arrive",
                     chain, scan_out[chain], cycle);
            errors[chain]++;
          end
        end else if (cycle < latency[chain] + bits) begin
          if (scan_out[chain] !== (sent[chain][cycle - latency[chain]] ^ invert[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: bit %0d reads %b at cycle %0d, expected %b", chain,
                       cycle - latency[chain], scan_out[chain], cycle,
                       sent[chain][cycle - latency[chain]] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 200 == 0) begin
        $display("cycle %0d", cycle);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d PASS", chain);
      end else begin
        $display("chain %0d FAIL %0d errors", chain, errors[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
