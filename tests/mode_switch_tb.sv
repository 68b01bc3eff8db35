// Mode switch testbench

`timescale 1ns/1fs

module mode_switch_tb;

  import weaver_pkg::*;

  localparam logic [11:0] REG_CLK_SEL = 12'h004;
  localparam logic [11:0] REG_CLK_STATUS = 12'h008;
  localparam logic [11:0] REG_BUS_STATUS = 12'h00C;
  localparam logic [11:0] REG_ARM = 12'h040;
  localparam logic [11:0] REG_STATUS = 12'h04C;
  localparam logic [11:0] REG_CHANNEL_STATE = 12'h050;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h058;
  localparam logic [11:0] REG_STAMP = 12'h070;
  localparam logic [11:0] REG_SNAPSHOT = 12'h090;
  localparam logic [11:0] REG_TOTAL = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h400;

  localparam real WB_PERIOD = 0.941176;
  localparam real NR_PERIOD = 1.017253;
  localparam real BUS_PERIOD = 10.0;
  localparam real MIN_PULSE = `MIN_PULSE_PS / 1000.0;
  localparam real WATCHDOG_US = 200.0;

  localparam int TAP_COUNT = LANES * TAPS;
  localparam int STATE_IDLE = 0;
  localparam int STATE_HELD = 2;
  localparam int CORE_READY = 2;
  localparam int APB_LIMIT = 200;
  localparam int POLL_LIMIT = 400;
  localparam int SETTLE_CYCLES = 600;
  localparam int FLOW_CYCLES = 256;

  // Channels that commit a window before the switches, and the channel
  // that captures across each switch
  localparam logic [CHANNELS-1:0] COMMITTED = 4'b1001;
  localparam int CAPTURE_TO_NR = 1;
  localparam int CAPTURE_TO_WB = 2;

  // Clocks
  logic clk_wb = 1'b0;
  logic clk_nr = 1'b0;
  logic pclk = 1'b0;

  always #(WB_PERIOD / 2.0) clk_wb = ~clk_wb;
  always #(BUS_PERIOD / 2.0) pclk = ~pclk;

  initial begin
    #0.313;
    forever #(NR_PERIOD / 2.0) clk_nr = ~clk_nr;
  end

  // Converters run half a period off the PLL clock that they are tuned to
  logic converter_nr = 1'b0;
  wire converter_clk = converter_nr ? ~clk_nr : ~clk_wb;

  // Converter words, a different ramp in every lane and channel
  logic traffic = 1'b0;
  logic [ADC_WORD_BITS-1:0] adc_data [CHANNELS];
  logic [CHANNELS-1:0] adc_valid = '0;
  logic [11:0] sample_count = '0;

  // Count only from the start of traffic, because simulators differ on
  // whether the clock's first value at time zero is an edge
  always @(posedge converter_clk) begin
    if (traffic) sample_count <= sample_count + 12'd1;
    adc_valid <= {CHANNELS{traffic}};
    for (int c = 0; c < CHANNELS; c++)
      for (int lane = 0; lane < LANES; lane++)
        adc_data[c][ADC_BITS*lane +: ADC_BITS] <= ADC_BITS'(sample_count * (3 + 2 * lane) + 300 * c);
  end

  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic [REF_WORD_BITS-1:0] ref_tdata = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tlast = 1'b0;
  logic [REF_USER_BITS-1:0] ref_tuser = '0;
  logic [1:0] ref_tdest = '0;
  wire ref_tready;

  wire [OUT_WORD_BITS-1:0] ddc_data [CHANNELS];
  wire [CHANNELS-1:0] ddc_valid;
  wire core_clk_north;
  wire core_clk_west;
  wire [SCAN_PORTS-1:0] scan_out;

  weaver_cal dut (
    .clk_wb        (clk_wb),
    .clk_nr        (clk_nr),
    .pclk          (pclk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .dclk0         (converter_clk),
    .dclk1         (converter_clk),
    .dclk2         (converter_clk),
    .dclk3         (converter_clk),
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
    .ref_tdata     (ref_tdata),
    .ref_tvalid    (ref_tvalid),
    .ref_tlast     (ref_tlast),
    .ref_tuser     (ref_tuser),
    .ref_tdest     (ref_tdest),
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

  // Clock probes. A netlist names its nets after the tree, so the script
  // finds the mux cell and the net on the partition pin and writes them.
`ifdef NETLIST
  `include "mode_switch_probes.svh"
`else
  wire mux_clock = dut.u_clock_mux.core_clk;
  wire channel_clock = dut.u_channel0.core_clk;
`endif

  logic pulse_check = 1'b0;

  clock_pulse_monitor #(.NAME("mux_output"), .MIN_WIDTH_NS(MIN_PULSE)) u_mux_pulses (
    .clock (mux_clock),
    .enable(pulse_check)
  );

  clock_pulse_monitor #(.NAME("u_channel0/core_clk"), .MIN_WIDTH_NS(MIN_PULSE)) u_channel_pulses (
    .clock (channel_clock),
    .enable(pulse_check)
  );

  clock_pulse_monitor #(.NAME("core_clk_north"), .MIN_WIDTH_NS(MIN_PULSE)) u_north_pulses (
    .clock (core_clk_north),
    .enable(pulse_check)
  );

  clock_pulse_monitor #(.NAME("core_clk_west"), .MIN_WIDTH_NS(MIN_PULSE)) u_west_pulses (
    .clock (core_clk_west),
    .enable(pulse_check)
  );

  // Reporting
  int failures = 0;

  function automatic void note(string text);
    $display("%12.3f ns  %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("%12.3f ns  BENCH FAIL: %s", $realtime, text);
  endfunction

  function automatic void report_pulses(string name, int pulses, realtime high, realtime low);
    note($sformatf("PULSES %s %0d shortest high %0.3f ps low %0.3f ps", name, pulses, high * 1000.0, low * 1000.0));
  endfunction

  // APB master, driving on the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 2;
    #1;
    while (apb_pready !== 1'b1 && cycles < APB_LIMIT) begin
      @(negedge pclk);
      #1;
      cycles++;
    end
    rdata = apb_prdata;
    error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h failed", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of 0x%03h failed", address));
    else if ($isunknown(data)) fail($sformatf("read of 0x%03h returned %h", address, data));
  endtask

  task automatic wait_clock_status(input logic [1:0] wanted);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CLK_STATUS, data);
      polls++;
    end while (data[1:0] !== wanted && polls < POLL_LIMIT);
    if (data[1:0] !== wanted) fail($sformatf("CLK_STATUS stays 0x%0h, expected 0x%0h", data[1:0], wanted));
  endtask

  task automatic wait_states(input logic [CHANNELS-1:0] channels, input int wanted, output logic [31:0] data);
    bit done;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CHANNEL_STATE, data);
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channels[c] && data[4*c +: 3] != 3'(wanted)) done = 1'b0;
      polls++;
    end while (!done && polls < POLL_LIMIT);
    if (!done) fail($sformatf("CHANNEL_STATE 0x%08h, channels 0x%0h never reached state %0d", data, channels, wanted));
  endtask

  // Taps and totals as firmware reads them, and a copy from before the switches
  logic [15:0] taps [CHANNELS][TAP_COUNT];
  logic [47:0] totals [CHANNELS][TOTALS];
  logic [15:0] taps_before [CHANNELS][TAP_COUNT];
  logic [47:0] totals_before [CHANNELS][TOTALS];

  task automatic read_state(input string when);
    logic [31:0] low;
    logic [31:0] high;
    string line;

    // Read every tap, and the totals of each committed channel through a snapshot
    for (int c = 0; c < CHANNELS; c++) begin
      for (int tap = 0; tap < TAP_COUNT; tap++) begin
        reg_read(REG_COEF + 12'(128 * c + 4 * (CFG_TAP_BASE + tap)), low);
        taps[c][tap] = low[15:0];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (COMMITTED[c]) begin
        reg_write(REG_SNAPSHOT, 32'(c));
        for (int i = 0; i < TOTALS; i++) begin
          reg_read(REG_TOTAL + 12'(8 * i), low);
          reg_read(REG_TOTAL + 12'(8 * i + 4), high);
          totals[c][i] = {high[15:0], low};
        end
      end
    end

    // Print them
    for (int c = 0; c < CHANNELS; c++) begin
      line = "";
      for (int tap = 0; tap < TAP_COUNT; tap++) line = {line, $sformatf(" %04h", taps[c][tap])};
      note($sformatf("TAPS %s channel %0d%s", when, c, line));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (COMMITTED[c]) begin
        for (int q = 0; q < TOTALS_PER_LANE; q++) begin
          line = "";
          for (int k = 0; k < LANES; k++) line = {line, $sformatf(" %0d", $signed(totals[c][TOTALS_PER_LANE * k + q]))};
          note($sformatf("TOTALS %s channel %0d q%0d%s", when, c, q, line));
        end
      end
    end
  endtask

  task automatic keep_state();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int tap = 0; tap < TAP_COUNT; tap++) taps_before[c][tap] = taps[c][tap];
      for (int i = 0; i < TOTALS; i++) totals_before[c][i] = totals[c][i];
    end
  endtask

  // Compare what firmware reads now with the copy
  task automatic compare_state(input string when);
    int changed_taps;
    int changed_totals;
    changed_taps = 0;
    changed_totals = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int tap = 0; tap < TAP_COUNT; tap++) begin
        if (taps[c][tap] !== taps_before[c][tap]) begin
          changed_taps++;
          if (changed_taps <= 4)
            fail($sformatf("tap %0d of channel %0d reads 0x%04h %s, 0x%04h before", tap, c, taps[c][tap], when,
                           taps_before[c][tap]));
        end
      end
      if (COMMITTED[c]) begin
        for (int i = 0; i < TOTALS; i++) begin
          if (totals[c][i] !== totals_before[c][i]) begin
            changed_totals++;
            if (changed_totals <= 4)
              fail($sformatf("total %0d of channel %0d reads 0x%012h %s, 0x%012h before", i, c, totals[c][i], when,
                             totals_before[c][i]));
          end
        end
      end
    end
    note($sformatf("INTACT %s taps %0d of %0d totals %0d of %0d", when, CHANNELS * TAP_COUNT - changed_taps,
                   CHANNELS * TAP_COUNT, $countones(COMMITTED) * TOTALS - changed_totals,
                   $countones(COMMITTED) * TOTALS));
  endtask

  // Send the reference of a held window on core_clk_west. Ready is sampled
  // at the falling edge, half a cycle ahead of the edge that takes the beat.
  task automatic send_reference(input int c, input logic [15:0] stamp);
    int beat;
    bit ready;
    @(negedge core_clk_west);
    beat = 0;
    while (beat < WINDOW_WORDS) begin
      ref_tvalid = 1'b1;
      ref_tdest = 2'(c);
      ref_tlast = beat == WINDOW_WORDS - 1;
      ref_tuser = beat == 0 ? {stamp, 1'b0} : {16'h0, beat == WINDOW_WORDS - 1};
      for (int lane = 0; lane < LANES; lane++)
        ref_tdata[REF_BITS*lane +: REF_BITS] = REF_BITS'((beat * (5 + lane) + 40 * c) % 700 - 350);
      ready = ref_tready === 1'b1;
      @(negedge core_clk_west);
      if (ready) beat++;
    end
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
  endtask

  // Check that every channel delivers a known word in each cycle
  task automatic check_flow(input string when);
    int valid_words [CHANNELS];
    bit unknown [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      valid_words[c] = 0;
      unknown[c] = 1'b0;
    end
    repeat (FLOW_CYCLES) begin
      @(negedge core_clk_north);
      for (int c = 0; c < CHANNELS; c++) begin
        if (ddc_valid[c] === 1'b1) valid_words[c]++;
        if ($isunknown(ddc_valid[c]) || (ddc_valid[c] && $isunknown(ddc_data[c]))) unknown[c] = 1'b1;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("FLOW %s channel %0d %0d of %0d cycles valid", when, c, valid_words[c], FLOW_CYCLES));
      if (valid_words[c] != FLOW_CYCLES)
        fail($sformatf("channel %0d gave %0d valid words in %0d cycles %s", c, valid_words[c], FLOW_CYCLES, when));
      if (unknown[c]) fail($sformatf("ddc%0d_valid or its data was unknown %s", c, when));
    end
  endtask

  // Switch core_clk under traffic, with one channel capturing across it
  task automatic switch_clock(input bit nr, input int capture_channel);
    logic [31:0] data;
    realtime start;
    string name;
    name = nr ? "wb_to_nr" : "nr_to_wb";
    note($sformatf("SWITCH %s under traffic, channel %0d capturing", name, capture_channel));
    reg_write(REG_ARM, 32'(1) << capture_channel);
    reg_write(REG_CLK_SEL, 32'(nr));
    start = $realtime;
    converter_nr = nr;
    wait_clock_status(nr ? 2'b10 : 2'b01);
    note($sformatf("SWITCHED %s, CLK_STATUS shows the new gate open %0.1f ns after the write", name,
                   $realtime - start));

    // Let the FIFOs re-centre, then clear their flags
    repeat (SETTLE_CYCLES) @(negedge core_clk_north);
    reg_read(REG_STATUS, data);
    note($sformatf("STATUS 0x%03h after the switch, FIFO flags are expected here", data[11:0]));
    reg_write(REG_STATUS, 32'hFFF);

    wait_states(CHANNELS'(1) << capture_channel, STATE_HELD, data);
    if (!data[4*capture_channel + 3])
      fail($sformatf("the window of channel %0d across the switch is not marked bad", capture_channel));
    else
      note($sformatf("channel %0d window across the switch is held and marked bad", capture_channel));
    check_flow(nr ? "on_nr" : "on_wb");
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] stamp [CHANNELS];

    for (int c = 0; c < CHANNELS; c++) adc_data[c] = '0;
`ifdef NETLIST
    note("netlist run");
`else
    note("RTL run");
`endif
    note($sformatf("clk_wb %0.6f ns, clk_nr %0.6f ns, pulse minimum %0.3f ps", WB_PERIOD, NR_PERIOD,
                   MIN_PULSE * 1000.0));

    // Release both resets and start the converters
    #40;
    presetn = 1'b1;
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    traffic = 1'b1;
    #20;
    pulse_check = 1'b1;
    do reg_read(REG_BUS_STATUS, data); while (!data[CORE_READY] && $realtime < 2000.0);
    if (!data[CORE_READY]) fail("CORE_READY never rose");
    wait_clock_status(2'b01);
    note("core_clk runs from clk_wb");

    // Load taps that differ from their reset values
    for (int c = 0; c < CHANNELS; c++)
      for (int tap = 0; tap < TAP_COUNT; tap++)
        reg_write(REG_COEF + 12'(128 * c + 4 * (CFG_TAP_BASE + tap)), 32'(16'h0400 * (tap + 1) + 16'h0010 * c));
    check_flow("on_wb");

    // Commit one window in each chosen channel, which also moves its taps
    reg_write(REG_ARM, 32'(COMMITTED));
    wait_states(COMMITTED, STATE_HELD, data);
    for (int c = 0; c < CHANNELS; c++) begin
      if (COMMITTED[c]) begin
        reg_read(REG_STAMP + 12'(8 * c), stamp[c]);
        note($sformatf("channel %0d window held, stamp %0d, marked bad %0d", c, stamp[c], data[4*c + 3]));
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (COMMITTED[c]) send_reference(c, stamp[c][15:0]);
    wait_states(COMMITTED, STATE_IDLE, data);
    reg_read(REG_WINDOW_COUNT, data);
    note($sformatf("WINDOW_COUNT %0d committed, %0d discarded", data[15:0], data[31:16]));
    if (data[15:0] != 16'($countones(COMMITTED)) || data[31:16] != 16'h0)
      fail($sformatf("WINDOW_COUNT 0x%08h, expected %0d committed windows", data, $countones(COMMITTED)));

    read_state("before_wb_to_nr");
    keep_state();

    switch_clock(1'b1, CAPTURE_TO_NR);
    read_state("after_wb_to_nr");
    compare_state("after_wb_to_nr");

    switch_clock(1'b0, CAPTURE_TO_WB);
    read_state("after_nr_to_wb");
    compare_state("after_nr_to_wb");

    // Report the pulses
    pulse_check = 1'b0;
    report_pulses("mux_output", u_mux_pulses.pulses, u_mux_pulses.shortest_high, u_mux_pulses.shortest_low);
    report_pulses("u_channel0/core_clk", u_channel_pulses.pulses, u_channel_pulses.shortest_high,
                  u_channel_pulses.shortest_low);
    report_pulses("core_clk_north", u_north_pulses.pulses, u_north_pulses.shortest_high, u_north_pulses.shortest_low);
    report_pulses("core_clk_west", u_west_pulses.pulses, u_west_pulses.shortest_high, u_west_pulses.shortest_low);
    failures += u_mux_pulses.short_pulses + u_channel_pulses.short_pulses + u_north_pulses.short_pulses
              + u_west_pulses.short_pulses;

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog, the run did not end within %0.0f us", WATCHDOG_US));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
