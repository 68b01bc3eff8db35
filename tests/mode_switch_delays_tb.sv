// Mode switch testbench with routed delays

`timescale 1ps/1fs

module mode_switch_delays_tb;

  localparam real WB_PERIOD = 941.176;
  localparam real NR_PERIOD = 1017.253;
  localparam real NR_START = 313.0;
  localparam real MIN_PULSE = `MIN_PULSE_PS;
  localparam int SWITCHES = `SWITCHES;
  localparam int PROBES = 7;

  // A probe has settled on a clock after this many periods of it in a row
  localparam int SETTLE_PERIODS = 4;
  localparam real PERIOD_TOLERANCE = 0.01;
  localparam real SETTLE_LIMIT = 100000.0;
  localparam real GAP_MIN = 2000.0;
  localparam real GAP_SPAN = 40000.0;
  localparam int PHASE_BINS = 8;

  // Clocks and inputs
  logic clk_wb = 1'b0;
  logic clk_nr = 1'b0;
  logic rst_n = 1'b0;
  logic clk_sel = 1'b0;

  always #(WB_PERIOD / 2.0) clk_wb = ~clk_wb;

  initial begin
    #(NR_START);
    forever #(NR_PERIOD / 2.0) clk_nr = ~clk_nr;
  end

  wire mux_output;
  wire [3:0] channel_clock;
  wire core_clk_north;
  wire core_clk_west;

  weaver_cal_clock_path dut (
    .clk_wb            (clk_wb),
    .clk_nr            (clk_nr),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .rst_n             (rst_n),
    .clk_sel           (clk_sel),
    .mux_output        (mux_output),
    .channel0_core_clk (channel_clock[0]),
    .channel1_core_clk (channel_clock[1]),
    .channel2_core_clk (channel_clock[2]),
    .channel3_core_clk (channel_clock[3]),
    .core_clk_north    (core_clk_north),
    .core_clk_west     (core_clk_west)
  );

  initial $sdf_annotate(`SDF_FILE, dut);

  wire [PROBES-1:0] probe = {core_clk_west, core_clk_north, channel_clock, mux_output};

  function automatic string probe_name(int p);
    case (p)
      0: return "mux_output";
      1, 2, 3, 4: return $sformatf("u_channel%0d/core_clk", p - 1);
      5: return "core_clk_north";
      default: return "core_clk_west";
    endcase
  endfunction

  // Reporting
  int failures = 0;

  function automatic void note(string text);
    $display("%12.3f ns  %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("%12.3f ns  BENCH FAIL: %s", $realtime / 1000.0, text);
  endfunction

  // Edges of the selected clock at the ports
  realtime wb_rise = 0.0;
  realtime wb_fall = 0.0;
  realtime nr_rise = 0.0;
  realtime nr_fall = 0.0;

  always @(posedge clk_wb) wb_rise = $realtime;
  always @(negedge clk_wb) wb_fall = $realtime;
  always @(posedge clk_nr) nr_rise = $realtime;
  always @(negedge clk_nr) nr_fall = $realtime;

  // Pulse widths, settling and arrival times at every probe
  bit measuring = 1'b0;
  bit switching = 1'b0;
  bit selected_nr = 1'b0;
  realtime last_edge [PROBES];
  realtime last_rise [PROBES];
  bit have_edge [PROBES];
  bit have_rise [PROBES];
  int pulses [PROBES];
  int settled_periods [PROBES];
  realtime shortest_high [2][PROBES];
  realtime shortest_low [2][PROBES];
  realtime arrival_min [2][2][PROBES];
  realtime arrival_max [2][2][PROBES];
  int short_pulses = 0;

  initial begin
    for (int p = 0; p < PROBES; p++) begin
      have_edge[p] = 1'b0;
      have_rise[p] = 1'b0;
      pulses[p] = 0;
      settled_periods[p] = 0;
      for (int w = 0; w < 2; w++) begin
        shortest_high[w][p] = 1.0e9;
        shortest_low[w][p] = 1.0e9;
        for (int e = 0; e < 2; e++) begin
          arrival_min[w][e][p] = 1.0e9;
          arrival_max[w][e][p] = -1.0e9;
        end
      end
    end
  end

  function automatic void probe_edge(int p, logic value);
    realtime now;
    realtime width;
    realtime period;
    realtime arrival;
    int window;
    int clock;
    now = $realtime;
    window = switching ? 1 : 0;
    clock = selected_nr ? 1 : 0;
    if (value !== 1'b0 && value !== 1'b1) begin
      if (measuring) fail($sformatf("%s is %b", probe_name(p), value));
      have_edge[p] = 1'b0;
      have_rise[p] = 1'b0;
      settled_periods[p] = 0;
      return;
    end

    // Measure the pulse that ends here
    if (measuring && have_edge[p]) begin
      width = now - last_edge[p];
      pulses[p]++;
      if (value == 1'b0 && width < shortest_high[window][p]) shortest_high[window][p] = width;
      if (value == 1'b1 && width < shortest_low[window][p]) shortest_low[window][p] = width;
      if (width < MIN_PULSE) begin
        short_pulses++;
        if (short_pulses <= 10)
          fail($sformatf("%s %s pulse of %0.3f ps ended here, limit %0.3f ps", probe_name(p),
                         value ? "low" : "high", width, MIN_PULSE));
      end
    end
    last_edge[p] = now;
    have_edge[p] = 1'b1;

    // Count periods of the selected clock in a row
    if (value == 1'b1) begin
      period = selected_nr ? NR_PERIOD : WB_PERIOD;
      if (have_rise[p] && now - last_rise[p] > period - PERIOD_TOLERANCE
          && now - last_rise[p] < period + PERIOD_TOLERANCE)
        settled_periods[p]++;
      else
        settled_periods[p] = 0;
      last_rise[p] = now;
      have_rise[p] = 1'b1;
    end

    // Take the arrival after the port edge of the selected clock in steady state
    if (measuring && !switching) begin
      if (value == 1'b1) arrival = now - (selected_nr ? nr_rise : wb_rise);
      else arrival = now - (selected_nr ? nr_fall : wb_fall);
      if (arrival < arrival_min[clock][value][p]) arrival_min[clock][value][p] = arrival;
      if (arrival > arrival_max[clock][value][p]) arrival_max[clock][value][p] = arrival;
    end
  endfunction

  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    always @(probe[p]) probe_edge(p, probe[p]);
  end

  // Wait until every probe runs on the selected clock
  task automatic wait_settled(input string what, output bit settled);
    realtime start;
    start = $realtime;
    for (int p = 0; p < PROBES; p++) settled_periods[p] = 0;
    settled = 1'b0;
    while (!settled && $realtime - start < SETTLE_LIMIT) begin
      #100.0;
      settled = 1'b1;
      for (int p = 0; p < PROBES; p++)
        if (settled_periods[p] < SETTLE_PERIODS) settled = 1'b0;
    end
    if (!settled) begin
      for (int p = 0; p < PROBES; p++)
        if (settled_periods[p] < SETTLE_PERIODS)
          fail($sformatf("%s does not run on %s within %0.0f ns %s", probe_name(p), selected_nr ? "clk_nr" : "clk_wb",
                         SETTLE_LIMIT / 1000.0, what));
    end
  endtask

  // Phase of the select change against both clocks, in bins of a period
  int phase_hits [2][2][PHASE_BINS];

  function automatic int phase_bin(realtime last, real period);
    int bin;
    bin = int'($floor(($realtime - last) / period * PHASE_BINS));
    if (bin < 0) bin = 0;
    if (bin >= PHASE_BINS) bin = PHASE_BINS - 1;
    return bin;
  endfunction

  initial begin
    bit settled;
    int direction;
    int seed;
    realtime gap;
    realtime change;
    realtime longest_switch [2];
    int covered;
    string line;

    seed = `SEED;
    longest_switch[0] = 0.0;
    longest_switch[1] = 0.0;
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 2; c++)
        for (int b = 0; b < PHASE_BINS; b++)
          phase_hits[d][c][b] = 0;

    note($sformatf("clk_wb %0.3f ps, clk_nr %0.3f ps, pulse minimum %0.3f ps, %0d switches, seed %0d", WB_PERIOD,
                   NR_PERIOD, MIN_PULSE, SWITCHES, seed));
    void'($urandom(seed));

    // Release the reset and wait for core_clk on clk_wb
    #20000.0;
    rst_n = 1'b1;
    wait_settled("after reset", settled);
    if (!settled) begin
      $display("BENCH FAIL: core_clk never ran on clk_wb");
      $finish;
    end
    note("core_clk runs from clk_wb at every probe");
    measuring = 1'b1;
    #20000.0;

    // Switch at random times, so that the select changes at every phase of both clocks
    for (int k = 1; k <= SWITCHES; k++) begin
      gap = GAP_MIN + real'($urandom % int'(GAP_SPAN * 1000.0)) / 1000.0;
      #(gap);
      direction = selected_nr ? 1 : 0;
      phase_hits[direction][0][phase_bin(wb_rise, WB_PERIOD)]++;
      phase_hits[direction][1][phase_bin(nr_rise, NR_PERIOD)]++;
      change = $realtime;
      switching = 1'b1;
      selected_nr = !selected_nr;
      clk_sel = selected_nr;
      wait_settled($sformatf("after switch %0d", k), settled);
      if (!settled) begin
        $display("BENCH FAIL: core_clk stopped or stayed on the old clock after switch %0d", k);
        $finish;
      end
      if ($realtime - change > longest_switch[direction]) longest_switch[direction] = $realtime - change;
      switching = 1'b0;
      if (k % 50 == 0 || k == SWITCHES)
        note($sformatf("SWITCHES %0d of %0d done, %0d short pulses so far", k, SWITCHES, short_pulses));
    end
    #20000.0;
    measuring = 1'b0;

    // Report
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < 2; c++) begin
        covered = 0;
        for (int b = 0; b < PHASE_BINS; b++)
          if (phase_hits[d][c][b] > 0) covered++;
        note($sformatf("PHASES %s against %s %0d of %0d bins", d ? "nr_to_wb" : "wb_to_nr", c ? "clk_nr" : "clk_wb",
                       covered, PHASE_BINS));
      end
      note($sformatf("SETTLED %s within %0.3f ns", d ? "nr_to_wb" : "wb_to_nr", longest_switch[d] / 1000.0));
    end
    for (int p = 0; p < PROBES; p++) begin
      note($sformatf("PULSES %s %0d steady high %0.3f low %0.3f switching high %0.3f low %0.3f", probe_name(p),
                     pulses[p], shortest_high[0][p], shortest_low[0][p], shortest_high[1][p], shortest_low[1][p]));
      for (int c = 0; c < 2; c++)
        note($sformatf("ARRIVAL %s %s rise %0.3f %0.3f fall %0.3f %0.3f", probe_name(p), c ? "clk_nr" : "clk_wb",
                       arrival_min[c][1][p], arrival_max[c][1][p], arrival_min[c][0][p], arrival_max[c][0][p]));
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
