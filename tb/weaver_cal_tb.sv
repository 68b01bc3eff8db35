// Weaver-CAL top-level testbench

module weaver_cal_tb;

  import weaver_pkg::*;
  import weaver_tb_pkg::*;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLK_SEL = 12'h004;
  localparam logic [11:0] REG_CLK_STATUS = 12'h008;
  localparam logic [11:0] REG_BUS_STATUS = 12'h00C;
  localparam logic [11:0] REG_ARM = 12'h040;
  localparam logic [11:0] REG_CONTROL = 12'h044;
  localparam logic [11:0] REG_THRESHOLD = 12'h048;
  localparam logic [11:0] REG_STATUS = 12'h04C;
  localparam logic [11:0] REG_CHANNEL_STATE = 12'h050;
  localparam logic [11:0] REG_STREAM_ERRORS = 12'h054;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h058;
  localparam logic [11:0] REG_ABS_ERROR = 12'h060;
  localparam logic [11:0] REG_STAMP = 12'h070;
  localparam logic [11:0] REG_SNAPSHOT = 12'h090;
  localparam logic [11:0] REG_TOTAL = 12'h100;
  localparam logic [11:0] REG_COEF = 12'h400;
  localparam logic [11:0] REG_COEF_ADD = 12'h600;

  localparam logic [31:0] ID_VALUE = {24'h574301, 8'(TAPS)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_06F0;
  localparam int COUNTER_MAX = 16'hFFFF;

  localparam int TIMEOUT_PENDING = 0;
  localparam int TIMEOUT_DONE = 1;
  localparam int CORE_READY = 2;

  localparam int STATE_IDLE = 0;
  localparam int STATE_CAPTURE = 1;
  localparam int STATE_HELD = 2;
  localparam int STATE_ACCUMULATE = 3;
  localparam int STATE_COMMIT = 4;

  // Bench sizes and limits
  localparam int RING = 32768;
  localparam int STIMULUS_WORDS = 1024;
  localparam int STREAM_MAX = 320;
  localparam int LOCK_WORDS = 4;
  localparam int LOCK_SEARCH = 600;
  localparam int LOCK_LIMIT = 400;
  localparam int LOSS_PAUSE_CYCLES = 8;
  localparam int STATISTICS_CYCLES = LANES * WINDOW_WORDS;
  localparam int WINDOW_END_LIMIT = 1100;
  localparam int DISCARD_LIMIT = 16;
  localparam int ALIGN_EDGES = 16;

  // Start each collision search, in core edges after the last beat, where
  // the commit was last found. A search widens when the commit has moved.
  localparam int SNAPSHOT_GUESS = 1031;
  localparam int TAP_LOAD_GUESS = 1029;
  localparam int TAP_READ_GUESS = 1029;

  localparam int MAX_STATES = 48;
  localparam int APB_LIMIT = 200;
  localparam int POLL_LIMIT = 300;
  localparam int CASE_LINES = 65536;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Ports
  logic clk_wb = 1'b0;
  logic clk_nr = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire [CHANNELS-1:0] dclk;
  logic [ADC_WORD_BITS-1:0] adc_data [CHANNELS];
  logic [CHANNELS-1:0] adc_valid = '0;
  wire [OUT_WORD_BITS-1:0] ddc_data [CHANNELS];
  wire [CHANNELS-1:0] ddc_valid;
  wire core_clk_north;
  wire core_clk_west;
  logic [REF_WORD_BITS-1:0] ref_tdata = '0;
  logic ref_tvalid = 1'b0;
  logic ref_tlast = 1'b0;
  logic [REF_USER_BITS-1:0] ref_tuser = '0;
  logic [1:0] ref_tdest = '0;
  wire ref_tready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  weaver_cal dut (
    .clk_wb (clk_wb),
    .clk_nr (clk_nr),
    .pclk (pclk),
    .scan_clk (scan_clk),
    .rst_n (rst_n),
    .presetn (presetn),
    .dclk0 (dclk[0]),
    .dclk1 (dclk[1]),
    .dclk2 (dclk[2]),
    .dclk3 (dclk[3]),
    .adc0_data (adc_data[0]),
    .adc1_data (adc_data[1]),
    .adc2_data (adc_data[2]),
    .adc3_data (adc_data[3]),
    .adc0_valid (adc_valid[0]),
    .adc1_valid (adc_valid[1]),
    .adc2_valid (adc_valid[2]),
    .adc3_valid (adc_valid[3]),
    .ddc0_data (ddc_data[0]),
    .ddc1_data (ddc_data[1]),
    .ddc2_data (ddc_data[2]),
    .ddc3_data (ddc_data[3]),
    .ddc0_valid (ddc_valid[0]),
    .ddc1_valid (ddc_valid[1]),
    .ddc2_valid (ddc_valid[2]),
    .ddc3_valid (ddc_valid[3]),
    .core_clk_north (core_clk_north),
    .ref_tdata (ref_tdata),
    .ref_tvalid (ref_tvalid),
    .ref_tlast (ref_tlast),
    .ref_tuser (ref_tuser),
    .ref_tdest (ref_tdest),
    .ref_tready (ref_tready),
    .core_clk_west (core_clk_west),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .scan_en (scan_en),
    .test_mode (test_mode)
  );

  // Module tasks are inlined at every call by the simulator. The APB master,
  // the stream source and each run are therefore processes of their own,
  // and a call only posts a request, so the C++ of any one process stays small.

  // ---------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------

  string test_name = "workload";
  int failures = 0;

  function automatic void note(string text);
    $display("%10.3f ns  %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("%10.3f ns  BENCH FAIL: %s: %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------

  real wb_period_ns = 0.941176;
  real nr_period_ns = 1.017253;
  real pclk_period_ns = 10.0;
  real scan_period_ns = 10.0;
  real dclk_period_ns [CHANNELS];
  real dclk_phase [CHANNELS];
  bit dclk_running [CHANNELS];
  bit nr_running = 1'b1;
  bit configured = 1'b0;

  initial begin
    wait (configured);
    forever #(wb_period_ns / 2.0) clk_wb = ~clk_wb;
  end

  // Stop clk_nr low when asked, as a PLL that has lost lock
  initial begin
    wait (configured);
    #0.313;
    forever begin
      #(nr_period_ns / 2.0);
      if (clk_nr) clk_nr = 1'b0;
      else if (nr_running) clk_nr = 1'b1;
    end
  end

  // Stretch the low phase of pclk once when asked, so that an access can
  // be aimed at a chosen core_clk cycle
  real pclk_stretch_ns = 0.0;

  initial begin
    wait (configured);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      if (pclk_stretch_ns > 0.0) begin
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  initial begin
    wait (configured);
    #2.5;
    forever #(scan_period_ns / 2.0) scan_clk = ~scan_clk;
  end

  // Converter clocks. By default every converter runs half a period off
  // the PLL clock it is tuned to, which adds no time steps and keeps the
  // runs short. The phase run gives each its own generator instead.
  bit dclk_follow = 1'b1;
  bit converter_nr = 1'b0;
  logic [CHANNELS-1:0] dclk_free = '0;

  assign dclk = dclk_follow ? {CHANNELS{converter_nr ? ~clk_nr : ~clk_wb}} : dclk_free;

  // Phase shift that each free converter clock follows, in ns
  real dclk_shift_ns [CHANNELS];
  real dclk_shift_applied_ns [CHANNELS];

  // Free converter clocks start a set fraction of a period after a clk_wb edge.
  // A phase shift is applied in whole picoseconds at the end of a period,
  // because a smaller step would be lost to the 1 ps time precision.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_dclk
    initial begin
      real step;
      wait (configured);
      forever begin
        if (!dclk_running[c]) begin
          dclk_free[c] = 1'b0;
          wait (dclk_running[c]);
          @(posedge clk_wb);
          #(dclk_phase[c] * dclk_period_ns[c]);
          dclk_shift_applied_ns[c] = dclk_shift_ns[c];
        end
        dclk_free[c] = 1'b1;
        #(dclk_period_ns[c] / 2.0);
        dclk_free[c] = 1'b0;
        step = real'($rtoi((dclk_shift_ns[c] - dclk_shift_applied_ns[c]) * 1000.0)) / 1000.0;
        dclk_shift_applied_ns[c] = dclk_shift_applied_ns[c] + step;
        #(dclk_period_ns[c] / 2.0 + step);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Case files from the reference model
  // ---------------------------------------------------------------------

  logic [111:0] stimulus [CHANNELS*STIMULUS_WORDS];
  logic [15:0] corrections [CHANNELS*COEF_ENTRIES];
  logic [63:0] datapath_case [CASE_LINES];
  logic [63:0] window_case [CASE_LINES];

  // Load the case files and check them against the bench arithmetic
  task automatic load_cases();
    int line;
    int sets;
    int words;
    int windows;
    int mismatches;
    coef_set_t coef;
    logic [ADC_WORD_BITS-1:0] adc [$];
    logic [ADC_WORD_BITS-1:0] x_word [$];
    logic [OUT_WORD_BITS-1:0] y_word;
    int x [WINDOW_SAMPLES];
    int y [WINDOW_SAMPLES];
    int r [WINDOW_SAMPLES];
    longint sums [TOTALS];
    longint abs_error;
    int increments [TAP_COUNT];
    longint total;
    bit saturated;
    int failures_before;

    failures_before = failures;
    for (int i = 0; i < CASE_LINES; i++) begin
      datapath_case[i] = 'x;
      window_case[i] = 'x;
    end
    $readmemh("tests/cases/stimulus.hex", stimulus);
    $readmemh("tests/cases/corrections.hex", corrections);
    $readmemh("tests/cases/datapath.hex", datapath_case);
    $readmemh("tests/cases/windows.hex", window_case);
    if ($isunknown(stimulus[CHANNELS*STIMULUS_WORDS-1]) || $isunknown(corrections[0]))
      fail("tests/cases/stimulus.hex or corrections.hex is missing or short");

    // Data path cases
    if (datapath_case[0] !== 64'(TAPS)) begin
      fail($sformatf("tests/cases/datapath.hex was made for TAPS = %0d, not %0d", datapath_case[0], TAPS));
      return;
    end
    sets = int'(datapath_case[1]);
    words = int'(datapath_case[2]);
    line = 3;
    mismatches = 0;
    for (int set = 0; set < sets; set++) begin
      for (int address = 0; address < COEF_ENTRIES; address++)
        coef[address] = coef_loaded(address, datapath_case[line + address][15:0]);
      line += COEF_ENTRIES;
      adc.delete();
      x_word.delete();
      for (int word = 0; word <= words; word++) begin
        adc.push_back(datapath_case[line + word][ADC_WORD_BITS-1:0]);
        x_word.push_back(fir_input_word(datapath_case[line + word][ADC_WORD_BITS-1:0], coef));
      end
      line += words + 1;
      for (int word = 0; word < words; word++) begin
        y_word = fir_output_word(word == 0 ? '0 : x_word[word - 1], x_word[word], x_word[word + 1], coef);
        if (y_word !== datapath_case[line + word][OUT_WORD_BITS-1:0]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("bench data path disagrees with the model: set %0d word %0d gives %h, model %h",
                           set, word, y_word, datapath_case[line + word][OUT_WORD_BITS-1:0]));
        end
      end
      line += words;
    end
    if ($isunknown(datapath_case[line - 1])) fail("tests/cases/datapath.hex is short");

    // Window cases
    if (window_case[0] !== 64'(TAPS)) begin
      fail($sformatf("tests/cases/windows.hex was made for TAPS = %0d, not %0d", window_case[0], TAPS));
      return;
    end
    windows = int'(window_case[1]);
    line = 2;
    for (int window = 0; window < windows; window++) begin
      int threshold;
      int mu;
      threshold = int'(window_case[line]);
      mu = int'(window_case[line + 1]);
      line += 2;
      for (int word = 0; word < WINDOW_WORDS; word++)
        for (int lane = 0; lane < LANES; lane++) begin
          x[LANES*word + lane] = adc_lane(window_case[line + word][ADC_WORD_BITS-1:0], lane);
          y[LANES*word + lane] = out_lane(window_case[line + WINDOW_WORDS + word][OUT_WORD_BITS-1:0], lane);
          r[LANES*word + lane] = ref_lane(window_case[line + 2*WINDOW_WORDS + word], lane);
        end
      line += 3 * WINDOW_WORDS;
      window_compute(x, y, r, threshold, mu, sums, abs_error, increments);
      for (int i = 0; i < TOTALS; i++)
        if (sums[i] != longint'(window_case[line + i]))
          fail($sformatf("bench window %0d sum %0d is %0d, model %0d", window, i, sums[i], longint'(window_case[line + i])));
      line += TOTALS;
      if (abs_error != longint'(window_case[line]))
        fail($sformatf("bench window %0d abs error is %0d, model %0d", window, abs_error, window_case[line]));
      line += 1;
      for (int i = 0; i < TAP_COUNT; i++)
        if (increments[i] != int'(signed'(window_case[line + i][15:0])))
          fail($sformatf("bench window %0d increment %0d is %0d, model %0d", window, i, increments[i],
                         int'(signed'(window_case[line + i][15:0]))));
      line += TAP_COUNT;

      // Saturating totals from a given start
      saturated = 1'b0;
      for (int i = 0; i < TOTALS; i++) begin
        total = total_add(longint'(window_case[line + i]), sums[i], saturated);
        if (total != longint'(window_case[line + TOTALS + i]))
          fail($sformatf("bench window %0d total %0d is %0d, model %0d", window, i, total,
                         longint'(window_case[line + TOTALS + i])));
      end
      if (64'(saturated) != window_case[line + 2*TOTALS])
        fail($sformatf("bench window %0d saturation flag is %0d, model %0d", window, saturated, window_case[line + 2*TOTALS]));
      line += 2 * TOTALS + 1;
    end
    if ($isunknown(window_case[line - 1])) fail("tests/cases/windows.hex is short");
    if (failures == failures_before)
      note($sformatf("bench arithmetic agrees with the model on %0d data path words and %0d windows",
                     sets * words, windows));
  endtask

  // ---------------------------------------------------------------------
  // Converters
  // ---------------------------------------------------------------------

  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_CONSTANT = 1;

  bit traffic_on [CHANNELS];
  longint stop_push [CHANNELS];
  int source_mode [CHANNELS];
  int source_position [CHANNELS];
  logic [ADC_WORD_BITS-1:0] constant_adc [CHANNELS];
  logic [REF_WORD_BITS-1:0] constant_ref [CHANNELS];

  logic [ADC_WORD_BITS-1:0] push_adc [CHANNELS][RING];
  logic [REF_WORD_BITS-1:0] push_ref [CHANNELS][RING];
  longint push_edges [CHANNELS][RING];
  longint push_cycles [CHANNELS][RING];
  realtime push_time [CHANNELS][RING];
  longint push_count [CHANNELS];

  // The first word that each dclk domain writes after rst_n
  longint dclk_rises [CHANNELS];
  realtime dclk_rise_time [CHANNELS];
  longint release_rises [CHANNELS];
  realtime release_time = -1.0;
  bit first_word_pending [CHANNELS];
  bit first_word_known [CHANNELS];
  bit first_word_loose [CHANNELS];
  longint first_word [CHANNELS];

  longint cycle = 0;
  longint core_edges = 0;
  realtime core_rise_time = 0.0;
  realtime core_period_seen = 1.0;

  // Count core_clk edges and keep the time of the latest
  always @(posedge core_clk_north) begin
    core_edges = core_edges + 1;
    core_period_seen = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  function automatic realtime edge_time(longint count);
    return core_rise_time + (count - core_edges) * core_period_seen;
  endfunction

  // Drive each converter on the rising edge, half a period before its capture.
  // The dclk domain leaves reset on the second rising edge after rst_n, so
  // the word driven on that edge or later is the first one written. An edge
  // in the same time step as the release may count on either side.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_converter
    always @(posedge dclk[c]) begin
      logic [ADC_WORD_BITS-1:0] word;
      logic [REF_WORD_BITS-1:0] reference;
      dclk_rises[c] = dclk_rises[c] + 1;
      dclk_rise_time[c] = $realtime;
      if ($realtime == release_time) first_word_loose[c] = 1'b1;
      if (push_count[c] == stop_push[c]) traffic_on[c] = 1'b0;
      if (traffic_on[c]) begin
        if (first_word_pending[c] && dclk_rises[c] >= release_rises[c] + 2) begin
          first_word[c] = push_count[c];
          first_word_pending[c] = 1'b0;
          first_word_known[c] = 1'b1;
        end
        if (source_mode[c] == SOURCE_CONSTANT) begin
          word = constant_adc[c];
          reference = constant_ref[c];
        end else begin
          word = stimulus[c*STIMULUS_WORDS + source_position[c]][ADC_WORD_BITS-1:0];
          reference = stimulus[c*STIMULUS_WORDS + source_position[c]][111:ADC_WORD_BITS];
        end
        source_position[c] = (source_position[c] + 1) % STIMULUS_WORDS;
        push_adc[c][push_count[c] % RING] = word;
        push_ref[c][push_count[c] % RING] = reference;
        push_edges[c][push_count[c] % RING] = core_edges;
        push_cycles[c][push_count[c] % RING] = cycle;
        push_time[c][push_count[c] % RING] = $realtime;
        push_count[c] = push_count[c] + 1;
        adc_data[c] <= word;
        adc_valid[c] <= 1'b1;
      end else begin
        adc_valid[c] <= 1'b0;
        adc_data[c] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Scoreboard of the data path
  // ---------------------------------------------------------------------

  // Coefficients known to be in use, and changes that may not be yet
  coef_set_t coef_base [CHANNELS];
  int change_address [CHANNELS][$];
  int change_value [CHANNELS][$];
  longint change_start [CHANNELS][$];
  longint change_end [CHANNELS][$];
  int change_tag [CHANNELS][$];
  int next_tag = 1;
  int tap_hint [CHANNELS];

  bit check_enable [CHANNELS];
  bit resync_allowed [CHANNELS];
  bit locked [CHANNELS];
  bit after_reset [CHANNELS];
  longint next_push [CHANNELS];
  longint search_from [CHANNELS];
  longint ddc_count [CHANNELS];
  longint out_cycle_1 [CHANNELS];
  longint out_cycle_2 [CHANNELS];
  int lock_skipped [CHANNELS];
  int mismatches [CHANNELS];
  longint words_checked [CHANNELS];
  logic [OUT_WORD_BITS-1:0] lock_words [CHANNELS][$];
  longint lock_cycles [CHANNELS][$];
  longint lock_index [CHANNELS][$];

  // History by output word index since reset
  longint history_index [CHANNELS][RING];
  longint history_push [CHANNELS][RING];
  logic [ADC_WORD_BITS-1:0] history_x [CHANNELS][RING];
  logic [OUT_WORD_BITS-1:0] history_y [CHANNELS][RING];
  bit history_known [CHANNELS][RING];

  // Output cycle of each converter word, and the next word due when the
  // scoreboard last lost its lock
  longint output_cycles [CHANNELS][RING];
  realtime output_time [CHANNELS][RING];
  longint output_word [CHANNELS][RING];
  longint unlock_push [CHANNELS];
  longint unlock_pause [CHANNELS];

  // Latency of the first word after reset
  bit latency_pending [CHANNELS];
  longint first_output_edges [CHANNELS];
  int latency_edges [CHANNELS];

  // Coefficient value once every pending change has landed
  function automatic int coef_final(int c, int address);
    int value;
    value = coef_base[c][address];
    for (int i = 0; i < change_address[c].size(); i++)
      if (change_address[c][i] == address) value = change_value[c][i];
    return value;
  endfunction

  function automatic int add_change(int c, int address, int value, longint start, longint finish);
    change_address[c].push_back(address);
    change_value[c].push_back(value);
    change_start[c].push_back(start);
    change_end[c].push_back(finish);
    change_tag[c].push_back(next_tag);
    next_tag++;
    return next_tag - 1;
  endfunction

  function automatic void end_change(int c, int tag, longint finish);
    for (int i = 0; i < change_tag[c].size(); i++)
      if (change_tag[c][i] == tag) change_end[c][i] = finish;
  endfunction

  // Fold changes that every later word has seen into the base set
  function automatic void fold_changes(int c, longint dependency);
    while (change_address[c].size() > 0 && change_end[c][0] < dependency) begin
      coef_base[c][change_address[c][0]] = change_value[c][0];
      void'(change_address[c].pop_front());
      void'(change_value[c].pop_front());
      void'(change_start[c].pop_front());
      void'(change_end[c].pop_front());
      void'(change_tag[c].pop_front());
      if (tap_hint[c] > 0) tap_hint[c]--;
    end
  endfunction

  function automatic void clear_changes(int c);
    change_address[c].delete();
    change_value[c].delete();
    change_start[c].delete();
    change_end[c].delete();
    change_tag[c].delete();
    tap_hint[c] = 0;
  endfunction

  // Predict the output of pushed word p and compare it with the observed word.
  // Changes whose timing overlaps the word's pipeline are tried landed and not.
  function automatic bit predict(input int c, input longint p, input logic [OUT_WORD_BITS-1:0] observed,
                                 input longint out_cycle, input longint dependency, input bit zero_previous,
                                 output logic [ADC_WORD_BITS-1:0] x_out, output bit x_known,
                                 output logic [OUT_WORD_BITS-1:0] expected,
                                 output logic [OUT_WORD_BITS-1:0] expected_before);
    int count;
    int first;
    int last;
    int states;
    bit tap_change;
    bit input_change;
    bit matched;
    coef_set_t state [MAX_STATES];
    logic [ADC_WORD_BITS-1:0] x_word [3][MAX_STATES];
    logic [ADC_WORD_BITS-1:0] adc [3];
    logic [OUT_WORD_BITS-1:0] y_word;
    int tap_low;
    int tap_high;
    int input_high;

    count = change_address[c].size();
    first = 0;
    while (first < count && change_end[c][first] < dependency) first++;
    last = first;
    while (last < count && change_start[c][last] <= out_cycle) last++;
    states = last - first + 1;
    if (states > MAX_STATES) states = MAX_STATES;

    state[0] = coef_base[c];
    for (int i = 0; i < first; i++) state[0][change_address[c][i]] = change_value[c][i];
    tap_change = 1'b0;
    input_change = 1'b0;
    for (int s = 1; s < states; s++) begin
      state[s] = state[s - 1];
      state[s][change_address[c][first + s - 1]] = change_value[c][first + s - 1];
      if (is_tap(change_address[c][first + s - 1])) tap_change = 1'b1;
      else input_change = 1'b1;
    end

    adc[0] = push_adc[c][(p > 0 ? p - 1 : 0) % RING];
    adc[1] = push_adc[c][p % RING];
    adc[2] = push_adc[c][(p + 1) % RING];
    input_high = input_change ? states - 1 : 0;
    for (int w = 0; w < 3; w++)
      for (int s = 0; s <= input_high; s++)
        x_word[w][s] = (w == 0 && zero_previous) ? '0 : fir_input_word(adc[w], state[s]);
    tap_low = tap_change ? 0 : states - 1;
    tap_high = states - 1;
    if (tap_change && !input_change && tap_hint[c] - first > tap_low)
      tap_low = (tap_hint[c] - first > tap_high) ? tap_high : tap_hint[c] - first;

    matched = 1'b0;
    x_known = 1'b1;
    x_out = x_word[1][input_high];
    expected = fir_output_word(x_word[0][input_high], x_word[1][input_high], x_word[2][input_high], state[states - 1]);
    expected_before = fir_output_word(x_word[0][0], x_word[1][0], x_word[2][0], state[0]);
    if (states == 1) return expected == observed;
    for (int t = tap_low; t <= tap_high; t++)
      for (int i0 = 0; i0 <= input_high; i0++)
        for (int i1 = i0; i1 <= input_high; i1++)
          for (int i2 = i1; i2 <= input_high; i2++) begin
            y_word = fir_output_word(x_word[0][i0], x_word[1][i1], x_word[2][i2], state[t]);
            if (y_word == observed) begin
              if (matched && x_word[1][i1] != x_out) x_known = 1'b0;
              if (!matched) x_out = x_word[1][i1];
              matched = 1'b1;
              if (!input_change) begin
                tap_hint[c] = first + t;
                return 1'b1;
              end
            end
          end
    return matched;
  endfunction

  function automatic void record_history(int c, longint index, longint p, logic [ADC_WORD_BITS-1:0] x_word,
                                         bit x_known, logic [OUT_WORD_BITS-1:0] y_word);
    history_index[c][index % RING] = index;
    history_push[c][index % RING] = p;
    history_x[c][index % RING] = x_word;
    history_y[c][index % RING] = y_word;
    history_known[c][index % RING] = x_known;
  endfunction

  // An output time below zero is not known
  function automatic void record_output(int c, longint p, longint out_cycle, realtime out_time);
    output_cycles[c][p % RING] = out_cycle;
    output_time[c][p % RING] = out_time;
    output_word[c][p % RING] = p;
  endfunction

  // Words were lost between the last word out before a gap and the first
  // after it, which only an overflow does. The write side then drops
  // every word until it sees the fill at 8 or less, so the first word
  // written again leaves the converter after the eighth-last word held
  // before the gap was read.
  function automatic void recentre_check(int c, longint last_before, longint first_after);
    longint held;
    longint margin;
    held = last_before - 8;
    if (output_word[c][held % RING] != held) return;
    margin = push_cycles[c][first_after % RING] - (output_cycles[c][held % RING] - LATENCY);
    if (margin < 0)
      fail($sformatf("channel %0d wrote converter word %0d after an overflow %0d cycles before word %0d was read",
                     c, first_after, -margin, held));
    else
      note($sformatf("channel %0d lost converter words %0d to %0d, and word %0d came %0d cycles after word %0d was read",
                     c, last_before + 1, first_after - 1, first_after, margin, held));
  endfunction

  // Words are lost only in a FIFO restart, which reads again once 8 new
  // words are in. The last word before the loss leaves only when the first
  // word after it reaches the FIR, so a pause comes before the first output
  // that differs or before the one ahead of it. A loss without a pause
  // means that the FIFO overwrote words it had not read.
  function automatic void loss_pause_check(int c, longint last_before, longint first_after);
    if (unlock_pause[c] < 0) return;
    if (unlock_pause[c] < LOSS_PAUSE_CYCLES)
      fail($sformatf("channel %0d lost converter words %0d to %0d with no pause in its output (longest gap %0d cycles, a restart takes %0d or more)",
                     c, last_before + 1, first_after - 1, unlock_pause[c], LOSS_PAUSE_CYCLES));
    else
      note($sformatf("channel %0d paused its output for %0d cycles before the loss", c, unlock_pause[c]));
  endfunction

  // Find the pushed word that the buffered outputs continue from
  function automatic void try_lock(int c);
    longint low;
    longint high;
    longint found;
    bit ok;
    logic [ADC_WORD_BITS-1:0] x_word;
    bit x_known;
    logic [OUT_WORD_BITS-1:0] expected;
    logic [OUT_WORD_BITS-1:0] expected_before;
    longint dependency;

    if (lock_words[c].size() < LOCK_WORDS + 1) return;
    low = search_from[c];
    if (low < push_count[c] - LOCK_SEARCH) low = push_count[c] - LOCK_SEARCH;
    if (low < (after_reset[c] ? 0 : 1)) low = after_reset[c] ? 0 : 1;
    high = push_count[c] - LOCK_WORDS - 2;
    found = -1;
    for (longint p = low; p <= high && found < 0; p++) begin
      ok = 1'b1;
      for (int i = 1; i <= LOCK_WORDS && ok; i++) begin
        dependency = (i >= 2) ? lock_cycles[c][i - 2] - 8 : lock_cycles[c][i] - 24;
        ok = predict(c, p + i, lock_words[c][i], lock_cycles[c][i], dependency, 1'b0, x_word, x_known, expected, expected_before);
      end
      if (ok && after_reset[c])
        ok = predict(c, p, lock_words[c][0], lock_cycles[c][0], lock_cycles[c][0] - 24, 1'b1, x_word, x_known, expected, expected_before);
      if (ok) found = p;
    end

    if (found < 0) begin
      void'(lock_words[c].pop_front());
      void'(lock_cycles[c].pop_front());
      void'(lock_index[c].pop_front());
      after_reset[c] = 1'b0;
      lock_skipped[c]++;
      if (lock_skipped[c] == LOCK_LIMIT)
        fail($sformatf("channel %0d output matches no converter word after %0d words", c, LOCK_LIMIT));
      return;
    end

    // Record the buffered words, checking the first only after reset
    for (int i = 0; i <= LOCK_WORDS; i++) begin
      dependency = (i >= 2) ? lock_cycles[c][i - 2] - 8 : lock_cycles[c][i] - 24;
      ok = predict(c, found + i, lock_words[c][i], lock_cycles[c][i], dependency, i == 0 && after_reset[c],
                   x_word, x_known, expected, expected_before);
      record_history(c, lock_index[c][i], found + i, x_word, x_known && (i > 0 || after_reset[c]), lock_words[c][i]);
      record_output(c, found + i, lock_cycles[c][i], -1.0);
    end
    if (!after_reset[c] && found + 1 > unlock_push[c] + 1) begin
      loss_pause_check(c, unlock_push[c], found + 1);
      recentre_check(c, unlock_push[c], found + 1);
    end
    if (latency_pending[c] && after_reset[c]) begin
      latency_edges[c] = int'(first_output_edges[c] - (push_edges[c][(found + 7) % RING] + 1));
      latency_pending[c] = 1'b0;
      if (!first_word_known[c])
        fail($sformatf("channel %0d output started before the bench saw a word after the dclk reset", c));
      else if (found != first_word[c] && !(first_word_loose[c] && (found == first_word[c] - 1 || found == first_word[c] + 1)))
        fail($sformatf("channel %0d wrote converter word %0d first after rst_n, expected %0d from the second dclk edge",
                       c, found, first_word[c]));
    end
    note($sformatf("channel %0d locked on converter word %0d after %0d unmatched words", c, found, lock_skipped[c]));
    locked[c] = 1'b1;
    after_reset[c] = 1'b0;
    next_push[c] = found + LOCK_WORDS + 1;
    out_cycle_2[c] = lock_cycles[c][LOCK_WORDS - 1];
    out_cycle_1[c] = lock_cycles[c][LOCK_WORDS];
    lock_words[c].delete();
    lock_cycles[c].delete();
    lock_index[c].delete();
  endfunction

  function automatic void unlock(int c);
    locked[c] = 1'b0;
    unlock_push[c] = next_push[c];
    unlock_pause[c] = -1;
    lock_words[c].delete();
    lock_cycles[c].delete();
    lock_index[c].delete();
    lock_skipped[c] = 0;
    search_from[c] = next_push[c] - 64;
  endfunction

  // Check one valid output word
  function automatic void observe(int c, logic [OUT_WORD_BITS-1:0] observed, longint out_cycle);
    longint index;
    longint p;
    longint dependency;
    bit ok;
    logic [ADC_WORD_BITS-1:0] x_word;
    bit x_known;
    logic [OUT_WORD_BITS-1:0] expected;
    logic [OUT_WORD_BITS-1:0] expected_before;
    longint pause;

    index = ddc_count[c];
    ddc_count[c] = ddc_count[c] + 1;
    if (!locked[c]) begin
      record_history(c, index, -1, '0, 1'b0, observed);
      lock_words[c].push_back(observed);
      lock_cycles[c].push_back(out_cycle);
      lock_index[c].push_back(index);
      try_lock(c);
      return;
    end

    p = next_push[c];
    dependency = out_cycle_2[c] - 8;
    if (check_enable[c]) begin
      ok = predict(c, p, observed, out_cycle, dependency, 1'b0, x_word, x_known, expected, expected_before);
    end else begin
      coef_set_t state;
      ok = 1'b1;
      x_known = 1'b1;
      for (int address = 0; address < COEF_ENTRIES; address++) state[address] = coef_final(c, address);
      for (int i = 0; i < change_address[c].size(); i++)
        if (!is_tap(change_address[c][i])) x_known = 1'b0;
      x_word = fir_input_word(push_adc[c][p % RING], state);
    end
    if (ok) begin
      record_history(c, index, p, x_word, x_known, observed);
      record_output(c, p, out_cycle, core_rise_time);
      next_push[c] = p + 1;
      out_cycle_2[c] = out_cycle_1[c];
      out_cycle_1[c] = out_cycle;
      words_checked[c]++;
      fold_changes(c, dependency);
      return;
    end

    record_history(c, index, -1, '0, 1'b0, observed);
    pause = out_cycle - out_cycle_1[c];
    if (out_cycle_1[c] - out_cycle_2[c] > pause) pause = out_cycle_1[c] - out_cycle_2[c];
    if (!resync_allowed[c]) begin
      mismatches[c]++;
      if (mismatches[c] <= 5) begin
        string lanes;
        lanes = "";
        for (int lane = 0; lane < LANES; lane++)
          lanes = {lanes, $sformatf(" %0d/%0d/%0d", out_lane(observed, lane), out_lane(expected, lane),
                                    out_lane(expected_before, lane))};
        fail($sformatf("channel %0d output word %0d (converter word %0d, cycle %0d, %0d changes pending) differs, lanes seen/expected/before the pending changes:%s",
                       c, index, p, out_cycle, change_address[c].size(), lanes));
      end
    end
    unlock(c);
    unlock_pause[c] = pause;
    lock_words[c].push_back(observed);
    lock_cycles[c].push_back(out_cycle);
    lock_index[c].push_back(index);
  endfunction

  // ---------------------------------------------------------------------
  // Output monitor on the forwarded core clock
  // ---------------------------------------------------------------------

  bit outputs_checked = 1'b0;
  bit core_in_reset = 1'b1;
  longint reset_cycle = 0;
  longint first_valid [CHANNELS];
  longint last_valid [CHANNELS];
  longint valid_words [CHANNELS];
  longint gap_cycles [CHANNELS];

  // Outputs change after the rising edge, so sample them on the falling edge
  always @(negedge core_clk_north) begin
    cycle = cycle + 1;
    if (outputs_checked) begin
      if ($isunknown(ref_tready)) fail("ref_tready is unknown");
      else if (core_in_reset && cycle - reset_cycle > 6 && ref_tready) fail("ref_tready is high during rst_n");
      for (int c = 0; c < CHANNELS; c++) begin
        if ($isunknown(ddc_valid[c])) begin
          fail($sformatf("ddc%0d_valid is unknown", c));
        end else if (core_in_reset) begin
          if (cycle - reset_cycle > 6 && ddc_valid[c]) fail($sformatf("ddc%0d_valid is high during rst_n", c));
        end else if (ddc_valid[c]) begin
          if ($isunknown(ddc_data[c])) fail($sformatf("ddc%0d_data is unknown while valid", c));
          if (first_valid[c] < 0) begin
            first_valid[c] = cycle;
            first_output_edges[c] = core_edges;
          end
          last_valid[c] = cycle;
          valid_words[c]++;
          observe(c, ddc_data[c], cycle);
        end else if (first_valid[c] >= 0) begin
          gap_cycles[c]++;
        end
      end
    end
  end

  function automatic void restart_measurement(int c);
    first_valid[c] = -1;
    last_valid[c] = -1;
    valid_words[c] = 0;
    gap_cycles[c] = 0;
  endfunction

  logic pulse_check = 1'b0;

  clock_pulse_monitor #(.NAME("core_clk_north"), .MIN_WIDTH_NS(0.470)) u_north_pulses (
    .clock (core_clk_north),
    .enable (pulse_check)
  );

  clock_pulse_monitor #(.NAME("core_clk_west"), .MIN_WIDTH_NS(0.470)) u_west_pulses (
    .clock (core_clk_west),
    .enable (pulse_check)
  );

  // ---------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------

  int apb_next_ticket = 0;
  int apb_serving = 0;
  bit presetn_checked = 1'b0;

  // Serve bus users in the order they asked. Waits name module variables
  // only, because a wait on a local variable is tried again at every time step.
  task automatic apb_acquire();
    int ticket;
    ticket = apb_next_ticket;
    apb_next_ticket++;
    while (apb_serving != ticket) @(apb_serving);
  endtask

  task automatic apb_release();
    apb_serving++;
  endtask

  // Outputs of a slave in reset stay low
  always @(negedge pclk) begin
    if (presetn_checked && !presetn && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr is not 0 during presetn");
  end

  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_data;
  bit apb_response_error;
  int apb_response_cycles;

  // Drive on the falling edge and sample just after it. The transfer ends
  // on the rising edge that follows a sample with pready high.
  initial begin : apb_master
    forever begin
      wait (apb_request);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_wdata : 32'h0;
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_response_cycles = 2;
      #1;
      while (apb_pready !== 1'b1) begin
        if (apb_response_cycles >= APB_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h got no pready in %0d cycles", apb_request_write ? "write" : "read",
                         apb_request_address, apb_response_cycles));
          break;
        end
        @(negedge pclk);
        #1;
        apb_response_cycles++;
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is unknown at 0x%03h", apb_request_address));
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles);
    apb_acquire();
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_response_data;
    error = apb_response_error;
    cycles = apb_response_cycles;
    apb_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int cycles;
    apb_transfer(1'b1, address, data, rdata, error, cycles);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    apb_transfer(1'b0, address, 32'h0, data, error, cycles);
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
    else if ($isunknown(data)) fail($sformatf("read of 0x%03h returned unknown bits %h", address, data));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // Expect pslverr and, for reads, zero data
  task automatic reg_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    int cycles;
    apb_transfer(write, address, 32'hA5A5_5A5A, data, error, cycles);
    if (!error) fail($sformatf("%s at 0x%03h completed without pslverr", what, address));
  endtask

  // ---------------------------------------------------------------------
  // Expected register state
  // ---------------------------------------------------------------------

  logic [31:0] control_value = CONTROL_RESET;
  int threshold_value = 0;
  longint totals [CHANNELS][TOTALS];
  bit totals_saturated [CHANNELS];
  longint abs_error_value [CHANNELS];
  int windows_committed = 0;
  int windows_discarded = 0;
  int stream_errors = 0;

  function automatic int mu_value();
    return int'(control_value[11:8]);
  endfunction

  function automatic void expect_reset_state();
    control_value = CONTROL_RESET;
    threshold_value = 0;
    windows_committed = 0;
    windows_discarded = 0;
    stream_errors = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < TOTALS; i++) totals[c][i] = 0;
      totals_saturated[c] = 1'b0;
      abs_error_value[c] = 0;
      coef_reset(coef_base[c]);
      clear_changes(c);
    end
  endfunction

  task automatic set_control(input logic [31:0] value);
    reg_write(REG_CONTROL, value);
    control_value = value & 32'h0000_0FFF;
  endtask

  task automatic set_threshold(input int value);
    reg_write(REG_THRESHOLD, 32'(value));
    threshold_value = value & 16'hFFFF;
  endtask

  // Write a coefficient and track when it may land
  task automatic coef_write(input int c, input int address, input logic [15:0] wdata, input bit add);
    int tag;
    int value;
    value = add ? coef_added(address, coef_final(c, address), wdata) : coef_loaded(address, wdata);
    tag = -1;
    if (address < COEF_USED) tag = add_change(c, address, value, cycle, NEVER);
    reg_write((add ? REG_COEF_ADD : REG_COEF) + 12'(c * 128 + address * 4), {16'h0, wdata});
    if (tag >= 0) end_change(c, tag, cycle);
  endtask

  task automatic coef_check(input int c, input int address);
    reg_check(REG_COEF + 12'(c * 128 + address * 4), coef_register(address, coef_final(c, address)),
              $sformatf("COEF[%0d][%0d]", c, address));
  endtask

  task automatic taps_check(input int c);
    for (int address = CFG_TAP_BASE; address < COEF_USED; address++) coef_check(c, address);
  endtask

  task automatic coefs_check(input int c);
    for (int address = 0; address < COEF_ENTRIES; address++) coef_check(c, address);
  endtask

  // Adopt the coefficients read back after an unordered collision
  task automatic coefs_adopt(input int c);
    logic [31:0] data;
    clear_changes(c);
    for (int address = 0; address < COEF_USED; address++) begin
      reg_read(REG_COEF + 12'(c * 128 + address * 4), data);
      coef_base[c][address] = is_gain(address) ? int'(data[15:0]) : int'(signed'(data));
    end
  endtask

  task automatic load_corrections(input int c);
    for (int address = 0; address < COEF_USED; address++)
      coef_write(c, address, corrections[c*COEF_ENTRIES + address], 1'b0);
  endtask

  task automatic counters_check();
    reg_check(REG_WINDOW_COUNT, {16'(windows_discarded), 16'(windows_committed)}, "WINDOW_COUNT");
    reg_check(REG_STREAM_ERRORS, 32'(stream_errors), "STREAM_ERRORS");
  endtask

  task automatic abs_error_check(input int c);
    reg_check(REG_ABS_ERROR + 12'(4 * c), 32'(abs_error_value[c]), $sformatf("ABS_ERROR[%0d]", c));
  endtask

  // Snapshot a channel and compare every total
  task automatic totals_check(input int c, input bit clear);
    logic [31:0] low;
    logic [31:0] high;
    int wrong;
    reg_write(REG_SNAPSHOT, 32'(c) | (32'(clear) << 8));
    reg_check(REG_SNAPSHOT, 32'(c), "SNAPSHOT");
    wrong = 0;
    for (int i = 0; i < TOTALS; i++) begin
      reg_read(REG_TOTAL + 12'(8 * i), low);
      reg_read(REG_TOTAL + 12'(8 * i + 4), high);
      if (low !== total_low(totals[c][i]) || high !== total_high(totals[c][i])) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("channel %0d total %0d reads 0x%08h_%08h, expected 0x%08h_%08h", c, i, high, low,
                         total_high(totals[c][i]), total_low(totals[c][i])));
      end
    end
    if (clear) begin
      for (int i = 0; i < TOTALS; i++) totals[c][i] = 0;
      totals_saturated[c] = 1'b0;
    end
    if (wrong == 0) note($sformatf("channel %0d snapshot%s matches all %0d totals", c, clear ? " with clear" : "", TOTALS));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic channel_state(input int c, output int state, output bit bad);
    logic [31:0] data;
    reg_read(REG_CHANNEL_STATE, data);
    state = int'(data[4*c +: 3]);
    bad = data[4*c + 3];
  endtask

  task automatic wait_state(input int c, input int wanted, output bit bad);
    int state;
    int polls;
    polls = 0;
    do begin
      channel_state(c, state, bad);
      polls++;
    end while (state != wanted && polls < POLL_LIMIT);
    if (state != wanted) fail($sformatf("channel %0d did not reach state %0d, it is in %0d", c, wanted, state));
  endtask

  // Wait until a channel has left accumulation and commit
  task automatic wait_settled(input int c);
    int state;
    bit bad;
    int polls;
    polls = 0;
    do begin
      channel_state(c, state, bad);
      polls++;
    end while ((state == STATE_ACCUMULATE || state == STATE_COMMIT) && polls < POLL_LIMIT);
    if (state == STATE_ACCUMULATE || state == STATE_COMMIT) fail($sformatf("channel %0d stays in state %0d", c, state));
  endtask

  task automatic read_stamp(input int c, output longint stamp);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_STAMP + 12'(8 * c), low);
    reg_read(REG_STAMP + 12'(8 * c + 4), high);
    if (high[31:16] != 16'h0) fail($sformatf("STAMP_HI[%0d] has upper bits set: 0x%08h", c, high));
    stamp = {high[15:0], low};
  endtask

  // ---------------------------------------------------------------------
  // Reference stream
  // ---------------------------------------------------------------------

  logic [REF_WORD_BITS-1:0] stream_data [STREAM_MAX];
  bit stream_abort = 1'b0;
  bit stream_bubbles = 1'b0;
  bit stream_busy = 1'b0;
  bit stream_align = 1'b0;
  int stream_beat_now = 0;

  bit stream_request = 1'b0;
  bit stream_taken = 1'b0;
  int stream_request_channel;
  logic [15:0] stream_request_stamp;
  int stream_request_beats;
  int stream_request_last;
  bit stream_request_parity;
  longint stream_last_cycle = -1;
  longint stream_last_edge = -1;
  longint stream_finish_cycle = -1;
  int stream_lead_beats = 0;
  int stream_lead_channel = 0;
  logic [15:0] stream_lead_stamp = '0;
  int stream_repeats = 1;

  // Send beats 0 to beats-1 with tlast on beat last, holding each beat
  // until ref_tready is seen high just after the falling edge. A stream
  // with bubbles also pauses for three cycles before beat 255. Within a
  // stream ref_tready stays high up to beat 254 and is never low twice in
  // a row at beat 255. After a last beat, follow ref_tready until the
  // window is finished.
  // An aligned stream starts on a core edge that is a multiple of
  // ALIGN_EDGES, so that the window's own timing repeats exactly in every
  // trial of a collision search. A lead stream of a few beats, with tlast
  // on its last, may go ahead of the requested one with no idle cycle.
  // A repeated stream follows itself with no idle cycle.
  initial begin : stream_source
    int beat;
    int lead;
    int lead_beats;
    int repeats;
    int waits;
    int gap;
    bit abandon;
    forever begin
      wait (stream_request);
      gap = 0;
      stream_last_cycle = -1;
      stream_last_edge = -1;
      stream_finish_cycle = -1;
      beat = 0;
      lead_beats = stream_lead_beats;
      lead = lead_beats;
      repeats = stream_repeats;
      abandon = 1'b0;
      while ((lead > 0 || beat < stream_request_beats) && !stream_abort && !abandon) begin
        @(negedge core_clk_west);
        if (beat == 0 && lead == lead_beats && stream_align)
          while ((core_edges + 1) % ALIGN_EDGES != 0) @(negedge core_clk_west);
        if (stream_abort) break;
        if (lead == 0 && stream_bubbles && (beat == WINDOW_WORDS - 1 ? gap < 3 : $urandom_range(0, 9) == 0)) begin
          ref_tvalid = 1'b0;
          if (beat == WINDOW_WORDS - 1) gap++;
          continue;
        end
        ref_tvalid = 1'b1;
        if (lead > 0) begin
          ref_tdest = 2'(stream_lead_channel);
          ref_tdata = '0;
          ref_tlast = (lead == 1);
          ref_tuser[16:1] = (lead == lead_beats) ? stream_lead_stamp : 16'($urandom);
          ref_tuser[0] = 1'($urandom);
        end else begin
          ref_tdest = 2'(stream_request_channel);
          ref_tdata = stream_data[beat];
          ref_tlast = (beat == stream_request_last);
          ref_tuser[16:1] = (beat == 0) ? stream_request_stamp : 16'($urandom);
          ref_tuser[0] = (beat == stream_request_last) ? stream_request_parity : 1'($urandom);
        end
        #0.1;
        waits = 0;
        while (ref_tready !== 1'b1 && !stream_abort && !abandon) begin
          if (lead == 0 && beat > 0 && beat < WINDOW_WORDS - 1 && waits == 0)
            fail($sformatf("ref_tready is low at beat %0d of a channel %0d stream", beat, stream_request_channel));
          if (beat == WINDOW_WORDS - 1 && waits == 1)
            fail($sformatf("ref_tready is low for two cycles in a row at beat 255 of a channel %0d stream",
                           stream_request_channel));
          @(negedge core_clk_west);
          #0.1;
          waits++;
          if (waits == 2000) begin
            fail($sformatf("ref_tready stayed low for 2000 cycles at beat %0d of a channel %0d stream",
                           beat, stream_request_channel));
            abandon = 1'b1;
          end
        end
        if (stream_abort || abandon) break;
        if (lead > 0) begin
          lead--;
          continue;
        end
        if (beat == stream_request_last) begin
          stream_last_cycle = cycle;
          stream_last_edge = core_edges + 1;
        end
        beat++;
        stream_beat_now = beat;
        if (beat == stream_request_beats && repeats > 1) begin
          repeats--;
          beat = 0;
        end
      end
      @(negedge core_clk_west);
      ref_tvalid = 1'b0;
      ref_tlast = 1'b0;
      ref_tuser = '0;
      stream_taken = 1'b1;

      // Time how long ref_tready stays low after the last beat
      if (stream_last_cycle >= 0) begin
        #0.1;
        waits = 0;
        while (ref_tready !== 1'b1 && !stream_abort && waits < 4000) begin
          @(negedge core_clk_west);
          #0.1;
          waits++;
        end
        if (!stream_abort) stream_finish_cycle = cycle;
      end
      stream_request = 1'b0;
    end
  end

  task automatic send_stream(input int c, input logic [15:0] stamp, input int beats, input int last,
                             input bit parity, output longint last_cycle);
    while (stream_busy) @(negedge pclk);
    stream_busy = 1'b1;
    while (stream_request) @(negedge core_clk_west);
    stream_request_channel = c;
    stream_request_stamp = stamp;
    stream_request_beats = beats;
    stream_request_last = last;
    stream_request_parity = parity;
    stream_taken = 1'b0;
    stream_request = 1'b1;
    wait (stream_taken);
    last_cycle = stream_last_cycle;
    stream_busy = 1'b0;
  endtask

  // Send a short stream for another channel right ahead of the requested one
  task automatic send_stream_after_lead(input int lead_channel, input logic [15:0] lead_stamp, input int lead_beats,
                                        input int c, input logic [15:0] stamp, input int beats, input int last,
                                        input bit parity, output longint last_cycle);
    stream_lead_channel = lead_channel;
    stream_lead_stamp = lead_stamp;
    stream_lead_beats = lead_beats;
    send_stream(c, stamp, beats, last, parity, last_cycle);
    stream_lead_beats = 0;
  endtask

  // Send the same short stream count times in a row
  task automatic send_stream_repeated(input int c, input logic [15:0] stamp, input int beats, input int count,
                                      output longint last_cycle);
    stream_repeats = count;
    send_stream(c, stamp, beats, beats - 1, 1'b1, last_cycle);
    stream_repeats = 1;
  endtask

  // Wait for the window end that follows the latest stream
  task automatic stream_wait_finish(output longint finish_cycle);
    while (stream_request) @(negedge core_clk_west);
    finish_cycle = stream_finish_cycle;
  endtask

  // ---------------------------------------------------------------------
  // Windows
  // ---------------------------------------------------------------------

  int window_x [WINDOW_SAMPLES];
  int window_y [WINDOW_SAMPLES];
  int window_r [WINDOW_SAMPLES];
  longint window_sums [TOTALS];
  longint window_abs_error;
  int window_increments [TAP_COUNT];

  // Gather a captured window from the history and build its reference
  function automatic bit window_gather(int c, longint stamp, bit constant_reference, bit report);
    longint index;
    int slot;
    bit inputs_known;
    inputs_known = 1'b1;
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      index = stamp + word;
      slot = int'(index % RING);
      if (history_index[c][slot] != index) begin
        if (report) fail($sformatf("channel %0d output word %0d of the window was never seen", c, index));
        return 1'b0;
      end
      if (!history_known[c][slot] || history_push[c][slot] < 0) inputs_known = 1'b0;
      stream_data[word] = constant_reference ? constant_ref[c]
                        : (history_push[c][slot] < 0 ? '0 : push_ref[c][history_push[c][slot] % RING]);
      for (int lane = 0; lane < LANES; lane++) begin
        window_x[LANES*word + lane] = adc_lane(history_x[c][slot], lane);
        window_y[LANES*word + lane] = out_lane(history_y[c][slot], lane);
        window_r[LANES*word + lane] = ref_lane(stream_data[word], lane);
      end
    end
    window_compute(window_x, window_y, window_r, threshold_value, mu_value(), window_sums, window_abs_error,
                   window_increments);
    if (!inputs_known && report)
      fail($sformatf("channel %0d window at %0d holds words whose FIR input the bench does not know", c, stamp));
    return inputs_known;
  endfunction

  longint last_window_low = 0;
  int outcome_tags [CHANNELS][$];

  // Expected effect of a stream that ended on beat 255. The sums take
  // THRESHOLD and MU as they stand when the statistics pass and the burst
  // run, and the increments land between the end of the pass and the rise
  // of ref_tready.
  function automatic void window_outcome(int c, bit pass, longint last_cycle);
    window_compute(window_x, window_y, window_r, threshold_value, mu_value(), window_sums, window_abs_error,
                   window_increments);
    abs_error_value[c] = window_abs_error;
    if (!pass) begin
      windows_discarded++;
      return;
    end
    windows_committed++;
    for (int i = 0; i < TOTALS; i++) totals[c][i] = total_add(totals[c][i], window_sums[i], totals_saturated[c]);
    if (control_value[4 + c])
      for (int i = 0; i < TAP_COUNT; i++)
        outcome_tags[c].push_back(add_change(c, CFG_TAP_BASE + i,
                                             coef_added(CFG_TAP_BASE + i, coef_final(c, CFG_TAP_BASE + i),
                                                        16'(window_increments[i])),
                                             last_cycle + STATISTICS_CYCLES, NEVER));
  endfunction

  // Book a stream that ended on beat 255, wait for its window to finish and
  // check how long ref_tready stayed low. The statistics pass runs when the
  // window still passes at the end of the stream.
  task automatic stream_outcome(input int c, input bit pass, input bit pass_ran, input longint last_cycle,
                                input bit state_check);
    longint finish;
    longint low;
    int shortest;
    int state;
    bit bad;
    window_outcome(c, pass, last_cycle);
    if (state_check) begin
      channel_state(c, state, bad);
      if (pass_ran && state != STATE_ACCUMULATE)
        fail($sformatf("channel %0d is in state %0d during its statistics pass", c, state));
      if (!pass_ran && (state == STATE_ACCUMULATE || state == STATE_COMMIT))
        fail($sformatf("channel %0d is in state %0d after a failing stream", c, state));
    end
    stream_wait_finish(finish);
    while (outcome_tags[c].size() > 0) end_change(c, outcome_tags[c].pop_front(), finish);
    if (stream_abort) return;
    if (finish < 0) begin
      fail($sformatf("ref_tready did not rise after the channel %0d window", c));
      return;
    end
    low = finish - last_cycle;
    shortest = STATISTICS_CYCLES + ((pass && control_value[4 + c]) ? 4 * TAPS : 0);
    if (pass_ran && (low < shortest || low > WINDOW_END_LIMIT))
      fail($sformatf("ref_tready was low for %0d cycles after a window that ran its statistics pass, expected %0d to %0d",
                     low, shortest, WINDOW_END_LIMIT));
    if (!pass_ran && low > DISCARD_LIMIT)
      fail($sformatf("ref_tready was low for %0d cycles after a failing window, expected at most %0d", low,
                     DISCARD_LIMIT));
    last_window_low = low;
  endtask

  // ---------------------------------------------------------------------
  // Resets, traffic and clocks
  // ---------------------------------------------------------------------

  task automatic traffic(input bit on);
    for (int c = 0; c < CHANNELS; c++) traffic_on[c] = on;
  endtask

  // Core reset: the scoreboard restarts with reset coefficients
  task automatic assert_rst_n();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_cycle = cycle;
    stream_abort = 1'b1;
    for (int c = 0; c < CHANNELS; c++) unlock(c);
  endtask

  // Release a reset 1 ns after a pclk rising edge, so the next falling
  // edge starts the first access cycle
  task automatic release_rst_n();
    @(posedge pclk);
    #1;
    raise_rst_n();
    restart_scoreboard();
  endtask

  // Assert rst_n for 0.3 ns between two core edges. The core domain then
  // sees two cycles of reset, the shortest that the reset path gives, and
  // the words already in the pipeline still leave until it acts.
  task automatic pulse_rst_n();
    @(posedge core_clk_north);
    #0.2;
    assert_rst_n();
    #0.3;
    raise_rst_n();
    repeat (3) @(posedge core_clk_north);
    restart_scoreboard();
  endtask

  // Raise rst_n and note the dclk edge count that the first word follows
  task automatic raise_rst_n();
    rst_n = 1'b1;
    release_time = $realtime;
    for (int c = 0; c < CHANNELS; c++) begin
      release_rises[c] = dclk_rises[c];
      first_word_pending[c] = 1'b1;
      first_word_known[c] = 1'b0;
      first_word_loose[c] = dclk_rise_time[c] == release_time;
    end
  endtask

  // Expect reset values, and count output words from zero again
  task automatic restart_scoreboard();
    expect_reset_state();
    for (int c = 0; c < CHANNELS; c++) begin
      ddc_count[c] = 0;
      after_reset[c] = 1'b1;
      search_from[c] = push_count[c] - 2;
      lock_skipped[c] = 0;
      latency_pending[c] = 1'b1;
      restart_measurement(c);
      for (int slot = 0; slot < RING; slot++) history_index[c][slot] = -1;
    end
    core_in_reset = 1'b0;
    stream_abort = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_BUS_STATUS, data);
      polls++;
    end while (!data[CORE_READY] && polls < 50);
    if (!data[CORE_READY]) fail("BUS_STATUS.CORE_READY never rose");
  endtask

  task automatic wait_lock(input int c);
    int waited;
    waited = 0;
    while (!locked[c] && waited < 4000) begin
      #10;
      waited++;
    end
    if (!locked[c]) fail($sformatf("channel %0d output never locked to the converter words", c));
  endtask

  task automatic wait_lock_all();
    for (int c = 0; c < CHANNELS; c++) wait_lock(c);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk_north);
  endtask

  // Power up with both resets, start traffic and lock every channel
  task automatic start_up();
    traffic(1'b0);
    for (int c = 0; c < CHANNELS; c++) dclk_running[c] = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #40;
    assert_rst_n();
    presetn = 1'b1;
    release_rst_n();
    presetn_checked = 1'b1;
    outputs_checked = 1'b1;
    #20;
    pulse_check = 1'b1;
    wait_core_ready();
    traffic(1'b1);
    wait_lock_all();
  endtask

  // The read side starts one cycle after its synchronized fill reaches
  // eight words, so the first word leaves two synchronizer cycles, one
  // start cycle and LATENCY cycles after the eighth FIFO write
  localparam int FIRST_WORD_EDGES = 2 + 1 + LATENCY;

  task automatic latency_check();
    for (int c = 0; c < CHANNELS; c++) begin
      if (latency_pending[c]) begin
        fail($sformatf("channel %0d latency was not measured", c));
      end else begin
        note($sformatf("channel %0d first word left %0d core cycles after the eighth FIFO write", c, latency_edges[c]));
        if (latency_edges[c] != FIRST_WORD_EDGES)
          fail($sformatf("channel %0d first word left %0d core cycles after the eighth FIFO write, expected %0d",
                         c, latency_edges[c], FIRST_WORD_EDGES));
      end
    end
  endtask

  // Select a PLL clock and retune the converters with it
  task automatic select_clock(input bit nr, input bit retune);
    reg_write(REG_CLK_SEL, 32'(nr));
    if (retune) begin
      converter_nr = nr;
      for (int c = 0; c < CHANNELS; c++) dclk_period_ns[c] = nr ? nr_period_ns : wb_period_ns;
    end
    wait_clock(nr);
  endtask

  // Poll CLK_STATUS until only the selected gate is open
  task automatic wait_clock(input bit nr);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CLK_STATUS, data);
      polls++;
    end while (data[1:0] != (nr ? 2'b10 : 2'b01) && polls < 50);
    if (data[1:0] != (nr ? 2'b10 : 2'b01))
      fail($sformatf("CLK_STATUS stays 0x%0h after selecting %s", data, nr ? "clk_nr" : "clk_wb"));
    else
      note($sformatf("core_clk runs from %s", nr ? "clk_nr" : "clk_wb"));
  endtask

  // Stop every converter once its FIFO write pointer, counted from the
  // first word written after reset, stands at the given position mod 8, so
  // that each FIFO runs empty from a known pointer. A reader that misreads
  // the synchronized pointer then sends words never written.
  task automatic pause_converters(input int position, input int cycles);
    longint next;
    for (int c = 0; c < CHANNELS; c++) begin
      next = push_count[c] + 4;
      while ((next - first_word[c]) % 8 != position) next++;
      stop_push[c] = next;
    end
    for (int c = 0; c < CHANNELS; c++)
      while (traffic_on[c]) @(negedge core_clk_north);
    core_cycles(cycles);
    for (int c = 0; c < CHANNELS; c++) stop_push[c] = -1;
    traffic(1'b1);
  endtask

  task automatic allow_resync(input bit allow);
    for (int c = 0; c < CHANNELS; c++) resync_allowed[c] = allow;
  endtask

  task automatic status_check(input logic [31:0] expected, input string when);
    logic [31:0] data;
    read_status(data);
    if (data !== expected) fail($sformatf("STATUS is 0x%08h %s, expected 0x%08h", data, when, expected));
  endtask

  // Clear STATUS once the FIFOs have settled and check it stays clear
  task automatic status_settle();
    core_cycles(400);
    reg_write(REG_STATUS, 32'hFFF);
    for (int c = 0; c < CHANNELS; c++) totals_saturated[c] = 1'b0;
    core_cycles(200);
    status_check(32'h0, "after the FIFOs settled");
  endtask

  function automatic void figure_samples_per_cycle();
    real lowest;
    real rate;
    lowest = 1.0e9;
    for (int c = 0; c < CHANNELS; c++) begin
      if (first_valid[c] < 0) begin
        fail($sformatf("channel %0d produced no output", c));
        lowest = 0.0;
      end else begin
        rate = 4.0 * valid_words[c] / real'(last_valid[c] - first_valid[c] + 1);
        note($sformatf("channel %0d: %0d words in %0d cycles, %0.4f samples per cycle, %0d words checked",
                       c, valid_words[c], last_valid[c] - first_valid[c] + 1, rate, words_checked[c]));
        if (rate < lowest) lowest = rate;
      end
    end
    $display("FIGURE samples_per_cycle %0.4f", lowest);
    if (lowest < 4.0) fail($sformatf("sustained rate %0.4f samples per cycle is under 4", lowest));
  endfunction

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // Hold a window: arm it unless auto re-arm does, wait for HELD, read its stamp
  task automatic window_hold(input int c, input bit arm, input bit expect_bad, output longint stamp);
    bit bad;
    if (arm) reg_write(REG_ARM, 32'(1) << c);
    wait_state(c, STATE_HELD, bad);
    if (bad != expect_bad) fail($sformatf("channel %0d held window is %smarked bad", c, bad ? "" : "not "));
    read_stamp(c, stamp);
  endtask

  // Send the reference of a held window and book its outcome
  task automatic window_finish(input int c, input longint stamp, input bit parity, input bit expect_bad,
                               input bit constant_reference);
    longint last_cycle;
    void'(window_gather(c, stamp, constant_reference, parity && !expect_bad));
    send_stream(c, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, parity, last_cycle);
    stream_outcome(c, parity && !expect_bad, parity && !expect_bad, last_cycle, 1'b1);
    note($sformatf("channel %0d window at %0d %s, last beat in cycle %0d, ref_tready low for %0d cycles, |e| sum %0d",
                   c, stamp, (parity && !expect_bad) ? "committed" : "discarded", last_cycle, last_window_low,
                   window_abs_error));
  endtask

  task automatic run_window(input int c, input bit arm, input bit parity, input bit expect_bad,
                            input bit constant_reference, output longint stamp);
    window_hold(c, arm, expect_bad, stamp);
    window_finish(c, stamp, parity, expect_bad, constant_reference);
  endtask

  // Run a window and check everything it changed
  task automatic run_window_checked(input int c, input bit arm, input bit parity, input bit expect_bad);
    longint stamp;
    int state;
    bit bad;
    run_window(c, arm, parity, expect_bad, 1'b0, stamp);
    channel_state(c, state, bad);
    if (state == STATE_ACCUMULATE || state == STATE_COMMIT)
      fail($sformatf("channel %0d is in state %0d after ref_tready rose", c, state));
    abs_error_check(c);
    counters_check();
    taps_check(c);
  endtask

  task automatic snapshot_read(input int c, input bit clear, output longint copy [TOTALS]);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_SNAPSHOT, 32'(c) | (32'(clear) << 8));
    for (int i = 0; i < TOTALS; i++) begin
      reg_read(REG_TOTAL + 12'(8 * i), low);
      reg_read(REG_TOTAL + 12'(8 * i + 4), high);
      if (high[31:16] != {16{high[15]}}) fail($sformatf("TOTAL_HI[%0d] is not sign-extended: 0x%08h", i, high));
      copy[i] = longint'({{16{high[15]}}, high[15:0], low});
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset values and pass-through
  // ---------------------------------------------------------------------

  task automatic run_reset_passthrough();
    logic [11:0] unmapped [9] = '{12'h010, 12'h03C, 12'h05C, 12'h094, 12'h0FC, 12'h1A0, 12'h3FC, 12'h800, 12'hFFC};
    logic [31:0] data;
    bit error;
    int cycles;
    realtime rise [3];

    start_up();
    latency_check();

    note("checking reset values");
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_ID | 12'h003, ID_VALUE, "ID with paddr[1:0] set");
    reg_check(REG_CLK_SEL, 32'h0, "CLK_SEL");
    reg_check(REG_CLK_STATUS, 32'h1, "CLK_STATUS");
    reg_check(REG_BUS_STATUS, 32'h1 << CORE_READY, "BUS_STATUS");
    reg_check(REG_ARM, 32'h0, "ARM");
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL");
    reg_check(REG_THRESHOLD, 32'h0, "THRESHOLD");
    reg_check(REG_STATUS, 32'h0, "STATUS");
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE");
    reg_check(REG_STREAM_ERRORS, 32'h0, "STREAM_ERRORS");
    reg_check(REG_WINDOW_COUNT, 32'h0, "WINDOW_COUNT");
    reg_check(REG_SNAPSHOT, 32'h0, "SNAPSHOT");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_check(REG_ABS_ERROR + 12'(4 * c), 32'h0, $sformatf("ABS_ERROR[%0d]", c));
      reg_check(REG_STAMP + 12'(8 * c), 32'h0, $sformatf("STAMP_LO[%0d]", c));
      reg_check(REG_STAMP + 12'(8 * c + 4), 32'h0, $sformatf("STAMP_HI[%0d]", c));
    end
    for (int i = 0; i < TOTALS; i += TOTALS - 1) begin
      reg_check(REG_TOTAL + 12'(8 * i), 32'h0, $sformatf("TOTAL_LO[%0d]", i));
      reg_check(REG_TOTAL + 12'(8 * i + 4), 32'h0, $sformatf("TOTAL_HI[%0d]", i));
    end
    for (int c = 0; c < CHANNELS; c++) coefs_check(c);
    for (int address = 0; address < COEF_ENTRIES; address += 9)
      reg_check(REG_COEF_ADD + 12'(3 * 128 + address * 4), coef_register(address, coef_final(3, address)),
                $sformatf("COEF_ADD[3][%0d]", address));

    note("checking unmapped addresses");
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], 32'h0, data, error, cycles);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gives pslverr %0d, data 0x%08h", unmapped[i], error, data));
      reg_expect_error(1'b1, unmapped[i], "write to an unmapped address");
    end
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after unmapped writes");
    reg_check(REG_THRESHOLD, 32'h0, "THRESHOLD after unmapped writes");

    note("writing read-only registers");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_CLK_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BUS_STATUS, 32'hFFFF_FFFD);
    reg_write(REG_CHANNEL_STATE, 32'hFFFF_FFFF);
    reg_write(REG_ABS_ERROR, 32'hFFFF_FFFF);
    reg_write(REG_STAMP, 32'hFFFF_FFFF);
    reg_write(REG_TOTAL, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    reg_check(REG_CLK_STATUS, 32'h1, "CLK_STATUS after a write");
    reg_check(REG_BUS_STATUS, 32'h1 << CORE_READY, "BUS_STATUS after a write");
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after a write");
    reg_check(REG_ABS_ERROR, 32'h0, "ABS_ERROR[0] after a write");
    reg_check(REG_STAMP, 32'h0, "STAMP_LO[0] after a write");
    reg_check(REG_TOTAL, 32'h0, "TOTAL_LO[0] after a write");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_check(REG_CONTROL, 32'h0000_0FFF, "CONTROL with every bit written");
    set_control(CONTROL_RESET);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(REG_THRESHOLD, 32'h0000_FFFF, "THRESHOLD with every bit written");
    set_threshold(0);

    note("pass-through traffic");
    core_cycles(2000);

    note("test mode selects scan_clk");
    pulse_check = 1'b0;
    outputs_checked = 1'b0;
    traffic(1'b0);
    test_mode = 1'b1;
    #40;
    for (int i = 0; i < 3; i++) begin
      @(posedge core_clk_north);
      rise[i] = $realtime;
      if (scan_clk !== 1'b1) fail("core_clk_north rose without scan_clk in test mode");
    end
    if (rise[2] - rise[1] < scan_period_ns - 0.01 || rise[2] - rise[1] > scan_period_ns + 0.01)
      fail($sformatf("core_clk_north period is %0.3f ns in test mode", rise[2] - rise[1]));
    test_mode = 1'b0;
    #40;

    note("rst_n after test mode");
    assert_rst_n();
    #60;
    release_rst_n();
    outputs_checked = 1'b1;
    #20;
    pulse_check = 1'b1;
    wait_core_ready();
    reg_check(REG_CLK_STATUS, 32'h1, "CLK_STATUS after test mode");
    traffic(1'b1);
    wait_lock_all();
    core_cycles(1000);
    status_check(32'h0, "after pass-through");
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------

  task automatic run_workload();
    start_up();
    latency_check();

    note("pass-through traffic with reset coefficients");
    core_cycles(1500);

    note("loading mismatch corrections under traffic");
    for (int c = 0; c < CHANNELS; c++) load_corrections(c);
    core_cycles(1500);
    for (int c = 0; c < CHANNELS; c++) coefs_check(c);

    note("calibration windows");
    set_control(32'h0000_06F1);
    run_window_checked(0, 1'b1, 1'b1, 1'b0);
    run_window_checked(1, 1'b1, 1'b1, 1'b0);
    run_window_checked(0, 1'b0, 1'b1, 1'b0);
    run_window_checked(2, 1'b1, 1'b1, 1'b0);
    run_window_checked(3, 1'b1, 1'b1, 1'b0);
    set_control(32'h0000_06F0);
    run_window_checked(0, 1'b0, 1'b1, 1'b0);
    totals_check(0, 1'b0);
    core_cycles(1500);

    status_check(32'h0, "after the workload");
    figure_samples_per_cycle();
  endtask

  // ---------------------------------------------------------------------
  // Converter phases
  // ---------------------------------------------------------------------

  task automatic run_phases();
    longint stamp;
    logic [31:0] remaining;
    real phases [4][CHANNELS] = '{'{0.13, 0.36, 0.59, 0.82}, '{0.02, 0.27, 0.52, 0.77},
                                 '{0.45, 0.70, 0.95, 0.995}, '{0.05, 0.30, 0.55, 0.80}};
    dclk_follow = 1'b0;
    for (int c = 0; c < CHANNELS; c++) dclk_phase[c] = phases[0][c];
    start_up();
    for (int set = 0; set < 4; set++) begin
      bit nr;
      nr = (set == 3);
      if (set > 0) begin
        traffic(1'b0);
        assert_rst_n();
        for (int c = 0; c < CHANNELS; c++) dclk_running[c] = 1'b0;
        #40;
        for (int c = 0; c < CHANNELS; c++) begin
          dclk_phase[c] = phases[set][c];
          dclk_period_ns[c] = nr ? nr_period_ns : wb_period_ns;
          dclk_running[c] = 1'b1;
        end
        #20;
        release_rst_n();
        wait_core_ready();
        if (nr) select_clock(1'b1, 1'b0);
        traffic(1'b1);
        wait_lock_all();
      end
      latency_check();
      for (int c = 0; c < CHANNELS; c++) restart_measurement(c);
      core_cycles(1500);
      for (int c = 0; c < CHANNELS; c++) begin
        note($sformatf("%s, channel %0d at phase %0.3f: %0d words, %0d idle cycles",
                       nr ? "clk_nr" : "clk_wb", c, dclk_phase[c], valid_words[c], gap_cycles[c]));
        if (gap_cycles[c] != 0 || valid_words[c] < 1400)
          fail($sformatf("channel %0d output is not continuous at phase %0.3f", c, dclk_phase[c]));
      end
      status_check(32'h0, $sformatf("in steady state of phase set %0d", set));
    end

    note("pause of every converter during a channel 2 capture, write pointers at 0 mod 8");
    reg_write(REG_ARM, 32'h4);
    core_cycles(100);
    pause_converters(0, 24);
    window_hold(2, 1'b0, 1'b1, stamp);
    status_check(32'hF0, "after the converter pause");
    window_finish(2, stamp, 1'b1, 1'b1, 1'b0);
    wait_settled(2);
    abs_error_check(2);
    counters_check();

    // Clear one underflow bit at a time
    remaining = 32'hF0;
    for (int c = 0; c < CHANNELS; c++) begin
      remaining[4 + c] = 1'b0;
      reg_write(REG_STATUS, 32'h10 << c);
      status_check(remaining, $sformatf("after clearing the underflow of channel %0d", c));
    end

    note("pause of every converter, write pointers at 4 mod 8");
    pause_converters(4, 24);
    core_cycles(200);
    status_check(32'hF0, "after the second converter pause");
    reg_write(REG_STATUS, 32'hF0);
    status_check(32'h0, "after clearing the underflows");
  endtask

  // ---------------------------------------------------------------------
  // Calibration loop against the model arithmetic
  // ---------------------------------------------------------------------

  bit step_done = 1'b0;

  task automatic run_calibration();
    longint stamp;
    longint last_cycle;
    int slot;
    int sample;
    start_up();
    load_corrections(0);
    load_corrections(1);
    core_cycles(300);

    note("window at MU 4, threshold 0");
    set_control(32'h0000_04F0);
    run_window_checked(0, 1'b1, 1'b1, 1'b0);
    totals_check(0, 1'b0);

    note("window with the threshold equal to one |r| of the window");
    window_hold(0, 1'b1, 1'b0, stamp);
    slot = int'((stamp + 17) % RING);
    sample = ref_lane(push_ref[0][history_push[0][slot] % RING], 2);
    set_threshold(sample < 0 ? -sample : sample);
    note($sformatf("THRESHOLD is %0d", threshold_value));
    window_finish(0, stamp, 1'b1, 1'b0, 1'b0);
    wait_settled(0);
    abs_error_check(0);
    counters_check();
    taps_check(0);
    totals_check(0, 1'b0);

    note("THRESHOLD written during the stream, MU during the statistics pass");
    window_hold(2, 1'b1, 1'b0, stamp);
    void'(window_gather(2, stamp, 1'b0, 1'b1));
    stream_beat_now = 0;
    step_done = 1'b0;
    fork
      begin
        send_stream(2, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        wait (step_done);
        stream_outcome(2, 1'b1, 1'b1, last_cycle, 1'b1);
      end
      begin
        while (stream_beat_now < 8) @(stream_beat_now);
        set_threshold(300);
        wait_last_beat();
        set_control(32'h0000_03F0);
        step_done = 1'b1;
      end
    join
    abs_error_check(2);
    counters_check();
    taps_check(2);
    totals_check(2, 1'b0);

    note("window at MU 2, then a clearing snapshot");
    set_threshold(200);
    set_control(32'h0000_02F0);
    run_window_checked(1, 1'b1, 1'b1, 1'b0);
    totals_check(1, 1'b1);

    note("tap update turned off for channel 1 during its stream");
    window_hold(1, 1'b1, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b1));
    stream_beat_now = 0;
    step_done = 1'b0;
    fork
      begin
        send_stream(1, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        wait (step_done);
        stream_outcome(1, 1'b1, 1'b1, last_cycle, 1'b1);
      end
      begin
        while (stream_beat_now < 8) @(stream_beat_now);
        set_control(32'h0000_02D0);
        step_done = 1'b1;
      end
    join
    abs_error_check(1);
    counters_check();
    taps_check(1);
    totals_check(1, 1'b0);

    note("window at MU 0");
    set_threshold(0);
    set_control(32'h0000_00F0);
    run_window_checked(2, 1'b1, 1'b1, 1'b0);
    totals_check(2, 1'b0);

    note("three windows with auto re-arm");
    set_control(32'h0000_07F8);
    run_window_checked(3, 1'b1, 1'b1, 1'b0);
    run_window_checked(3, 1'b0, 1'b1, 1'b0);
    set_control(32'h0000_07F0);
    run_window_checked(3, 1'b0, 1'b1, 1'b0);
    totals_check(3, 1'b0);
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE with every channel idle");
  endtask

  // ---------------------------------------------------------------------
  // Snapshots against window commits
  // ---------------------------------------------------------------------

  longint totals_log [$];

  function automatic void log_totals(int c);
    for (int i = 0; i < TOTALS; i++) totals_log.push_back(totals[c][i]);
  endfunction

  // Start an access so that the pclk edge that samples its setup phase
  // comes 0.25 ns after a chosen core_clk rising edge. The low phase of
  // pclk is stretched once, by at most one period, to place that edge.
  task automatic aimed_transfer(input longint core_edge, input bit write, input logic [11:0] address,
                                input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    realtime target;
    realtime rise;
    int cycles;
    target = edge_time(core_edge) + 0.25;
    if (target - $realtime > 2.0 * pclk_period_ns) #(target - $realtime - 2.0 * pclk_period_ns);
    @(posedge pclk);
    rise = $realtime;
    target = edge_time(core_edge) + 0.25;
    if (target - rise < pclk_period_ns) begin
      fail($sformatf("bench: core edge %0d is too close to aim an access at", core_edge));
    end else begin
      pclk_stretch_ns = target - rise - pclk_period_ns;
    end
    apb_transfer(write, address, wdata, rdata, error, cycles);
    if (error) fail($sformatf("aimed access to 0x%03h ended with pslverr", address));
  endtask

  // Wait for the last beat of the stream under way
  task automatic wait_last_beat();
    while (stream_beat_now < WINDOW_WORDS) @(stream_beat_now);
  endtask

  // Read total i of the snapshot copy
  task automatic total_read(input int i, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_TOTAL + 12'(8 * i), low);
    reg_read(REG_TOTAL + 12'(8 * i + 4), high);
    value = longint'({{16{high[15]}}, high[15:0], low});
  endtask

  localparam int KIND_SNAPSHOT = 0;
  localparam int KIND_TAP_LOAD = 1;
  localparam int KIND_TAP_READ = 2;
  localparam int SEARCH_STEP = 16;
  localparam int SEARCH_WIDENINGS = 4;
  localparam int SAMPLE_TOTALS [2] = '{0, 4};

  function automatic string kind_name(int kind);
    case (kind)
      KIND_SNAPSHOT: return "clearing snapshot";
      KIND_TAP_LOAD: return "tap load";
      default: return "tap read";
    endcase
  endfunction

  // A clearing snapshot of channel 1 aimed at a core edge after the last
  // beat. The copy holds the totals before or after the window, and the
  // totals left behind must hold the window exactly once.
  task automatic snapshot_trial(input int offset, output int outcome);
    longint stamp;
    longint last_cycle;
    longint totals_before [TOTALS];
    longint totals_after [TOTALS];
    longint copy;
    longint left;
    logic [31:0] data;
    bit error;
    bit saturated;
    int index;

    outcome = -1;
    window_hold(1, 1'b0, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b1));
    saturated = 1'b0;
    for (int i = 0; i < TOTALS; i++) begin
      totals_before[i] = totals[1][i];
      totals_after[i] = total_add(totals_before[i], window_sums[i], saturated);
    end
    stream_beat_now = 0;
    fork
      begin
        send_stream(1, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(1, 1'b1, 1'b1, last_cycle, 1'b0);
      end
      begin
        wait_last_beat();
        aimed_transfer(stream_last_edge + offset, 1'b1, REG_SNAPSHOT, 32'h101, data, error);
      end
    join

    // Classify the copy by two totals, then book the clear
    total_read(SAMPLE_TOTALS[0], copy);
    total_read(SAMPLE_TOTALS[1], left);
    if (copy == totals_before[SAMPLE_TOTALS[0]] && left == totals_before[SAMPLE_TOTALS[1]]) outcome = 0;
    else if (copy == totals_after[SAMPLE_TOTALS[0]] && left == totals_after[SAMPLE_TOTALS[1]]) outcome = 1;
    else fail($sformatf("snapshot at edge %0d after the last beat holds neither the totals before nor after the window",
                        offset));
    for (int i = 0; i < TOTALS; i++) begin
      saturated = 1'b0;
      totals[1][i] = (outcome == 0) ? total_add(0, window_sums[i], saturated) : 0;
    end
    totals_saturated[1] = 1'b0;

    // The window must be in the copy or in what is left, once
    reg_write(REG_SNAPSHOT, 32'h1);
    for (int n = 0; n < 2; n++) begin
      index = SAMPLE_TOTALS[n];
      total_read(index, left);
      if (left != totals[1][index])
        fail($sformatf("snapshot at edge %0d after the last beat: total %0d is %0d afterwards, expected %0d, so the window was lost or repeated",
                       offset, index, left, totals[1][index]));
    end
  endtask

  // A tap load of channel 0 aimed at a core edge after the last beat. It
  // lands before the burst (load, then increment) or after it (load).
  task automatic tap_load_trial(input int index, input int offset, output int outcome);
    longint stamp;
    longint last_cycle;
    logic [31:0] data;
    bit error;
    int address;
    int load;
    int increment;
    int value;

    outcome = -1;
    address = CFG_TAP_BASE + index;
    load = 16'h0800 + 16'h0111 * (offset % 16);
    window_hold(0, 1'b0, 1'b0, stamp);
    void'(window_gather(0, stamp, 1'b0, 1'b1));
    increment = window_increments[index];
    if (increment == 0) fail($sformatf("bench: tap %0d gets a zero increment, so the order cannot be seen", index));
    stream_beat_now = 0;
    fork
      begin
        send_stream(0, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(0, 1'b1, 1'b1, last_cycle, 1'b0);
      end
      begin
        wait_last_beat();
        aimed_transfer(stream_last_edge + offset, 1'b1, REG_COEF + 12'(address * 4), 32'(load) & 32'hFFFF, data,
                       error);
      end
    join
    reg_read(REG_COEF + 12'(address * 4), data);
    value = int'(signed'(data));
    if (value == int'(saturate(longint'(load) + increment, TAP_BITS))) outcome = 0;
    else if (value == load) outcome = 1;
    else fail($sformatf("tap %0d holds %0d after a load of %0d met an increment of %0d", index, value, load, increment));

    // Adopt the known outcome, since the scoreboard could not order it
    for (int a = 0; a < COEF_ENTRIES; a++) coef_base[0][a] = coef_final(0, a);
    clear_changes(0);
    coef_base[0][address] = value;
  endtask

  // A tap read of channel 1 aimed at a core edge after the last beat. It
  // returns the value before the burst or after it.
  task automatic tap_read_trial(input int index, input int offset, output int outcome);
    longint stamp;
    longint last_cycle;
    logic [31:0] data;
    bit error;
    int address;
    int old_value;
    int new_value;

    outcome = -1;
    address = CFG_TAP_BASE + index;
    window_hold(1, 1'b0, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b1));
    old_value = coef_final(1, address);
    new_value = coef_added(address, old_value, 16'(window_increments[index]));
    if (new_value == old_value) fail($sformatf("bench: tap %0d does not change, so the order cannot be seen", index));
    stream_beat_now = 0;
    fork
      begin
        send_stream(1, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(1, 1'b1, 1'b1, last_cycle, 1'b0);
      end
      begin
        wait_last_beat();
        aimed_transfer(stream_last_edge + offset, 1'b0, REG_COEF + 12'(128 + address * 4), 32'h0, data, error);
      end
    join
    if (int'(signed'(data)) == old_value) outcome = 0;
    else if (int'(signed'(data)) == new_value) outcome = 1;
    else fail($sformatf("tap %0d read %0d around a burst, neither %0d nor %0d", index, int'(signed'(data)), old_value,
                        new_value));
  endtask

  task automatic collision_trial(input int kind, input int index, input int offset, output int outcome);
    case (kind)
      KIND_SNAPSHOT: snapshot_trial(offset, outcome);
      KIND_TAP_LOAD: tap_load_trial(index, offset, outcome);
      default: tap_read_trial(index, offset, outcome);
    endcase
  endtask

  // Find the first core edge after the last beat at which an access lands
  // after the commit. The last steps move one edge at a time, so one trial
  // meets the commit in its own cycle.
  task automatic collision_search(input int kind, input int index, input int guess, output int first_late);
    int early;
    int late;
    int middle;
    int outcome;
    int trials;

    first_late = -1;
    stream_align = 1'b1;
    early = guess - 4;
    late = guess + 4;
    collision_trial(kind, index, early, outcome);
    trials = 1;
    for (int widen = 0; outcome == 1 && widen < SEARCH_WIDENINGS; widen++) begin
      early -= SEARCH_STEP;
      collision_trial(kind, index, early, outcome);
      trials++;
    end
    if (outcome != 0) begin
      fail($sformatf("%s never landed before the commit", kind_name(kind)));
      stream_align = 1'b0;
      return;
    end
    collision_trial(kind, index, late, outcome);
    trials++;
    for (int widen = 0; outcome == 0 && widen < SEARCH_WIDENINGS; widen++) begin
      late += SEARCH_STEP;
      collision_trial(kind, index, late, outcome);
      trials++;
    end
    if (outcome != 1) begin
      fail($sformatf("%s never landed after the commit", kind_name(kind)));
      stream_align = 1'b0;
      return;
    end
    while (late - early > 1) begin
      middle = (early + late) / 2;
      collision_trial(kind, index, middle, outcome);
      trials++;
      if (outcome == 0) early = middle;
      else if (outcome == 1) late = middle;
      else break;
    end
    stream_align = 1'b0;
    if (late - early > 1) return;
    first_late = late;
    note($sformatf("%s of entry %0d: edge %0d after the last beat lands first, edge %0d last, after %0d trials",
                   kind_name(kind), index, early, late, trials));
  endtask

  // Repeat the two trials on either side of a found edge
  task automatic collision_confirm(input int kind, input int index, input int first_late);
    int outcome;
    if (first_late < 0) return;
    stream_align = 1'b1;
    collision_trial(kind, index, first_late - 1, outcome);
    if (outcome != 0)
      fail($sformatf("%s of entry %0d at edge %0d did not land before the commit", kind_name(kind), index,
                     first_late - 1));
    collision_trial(kind, index, first_late, outcome);
    if (outcome != 1)
      fail($sformatf("%s of entry %0d at edge %0d did not land after the commit", kind_name(kind), index, first_late));
    stream_align = 1'b0;
  endtask

  task automatic run_snapshots();
    longint copy [TOTALS];
    longint stamp;
    bit done;
    int match;
    int first_late;

    start_up();
    load_corrections(0);

    note("snapshots while auto re-armed windows commit");
    set_control(32'h0000_06F1);
    totals_log.delete();
    log_totals(0);
    done = 1'b0;
    fork
      begin
        for (int w = 0; w < 3; w++) begin
          run_window(0, w == 0, 1'b1, 1'b0, 1'b0, stamp);
          log_totals(0);
        end
        done = 1'b1;
      end
    join_none
    while (!done) begin
      snapshot_read(0, 1'b0, copy);
      match = -1;
      for (int state = 0; state < totals_log.size() / TOTALS; state++) begin
        bit equal;
        equal = 1'b1;
        for (int i = 0; i < TOTALS; i++)
          if (copy[i] != totals_log[state * TOTALS + i]) equal = 1'b0;
        if (equal) match = state;
      end
      if (match < 0) fail("snapshot of channel 0 matches no total after a whole number of windows");
      else note($sformatf("snapshot holds the totals after %0d windows", match));
    end
    set_control(32'h0000_06F0);
    wait_settled(0);
    totals_check(0, 1'b1);

    note("clearing snapshot against a commit, aimed one core edge at a time");
    set_control(32'h0000_06F2);
    reg_write(REG_ARM, 32'h2);
    collision_search(KIND_SNAPSHOT, 0, SNAPSHOT_GUESS, first_late);
    set_control(32'h0000_06F0);
    wait_settled(1);
    totals_check(1, 1'b0);
    taps_check(1);
    counters_check();
  endtask

  // ---------------------------------------------------------------------
  // Coefficient and control collisions
  // ---------------------------------------------------------------------

  task automatic run_collisions();
    longint stamp;
    longint stamp_again;
    longint last_cycle;
    logic [31:0] data;
    int state;
    bit bad;
    int first_late;

    start_up();

    note("firmware tap loads against the tap burst, aimed one core edge at a time");
    set_control(32'h0000_05F1);
    check_enable[0] = 1'b0;
    reg_write(REG_ARM, 32'h1);
    collision_search(KIND_TAP_LOAD, 0, TAP_LOAD_GUESS, first_late);
    collision_confirm(KIND_TAP_LOAD, TAP_COUNT - 1, first_late);
    set_control(32'h0000_05F0);
    wait_settled(0);
    taps_check(0);
    check_enable[0] = 1'b1;

    note("tap reads against the tap burst, aimed one core edge at a time");
    set_control(32'h0000_05F2);
    reg_write(REG_ARM, 32'h2);
    collision_search(KIND_TAP_READ, 0, TAP_READ_GUESS, first_late);
    collision_confirm(KIND_TAP_READ, TAP_COUNT - 1, first_late);
    set_control(32'h0000_05F0);
    wait_settled(1);
    taps_check(1);

    note("arm writes while capturing, held and in the statistics pass");
    reg_write(REG_ARM, 32'h4);
    channel_state(2, state, bad);
    if (state != STATE_CAPTURE) fail($sformatf("channel 2 is in state %0d right after its arm", state));
    read_stamp(2, stamp);
    reg_write(REG_ARM, 32'h4);
    wait_state(2, STATE_HELD, bad);
    read_stamp(2, stamp_again);
    if (stamp_again != stamp) fail("an arm write during capture moved the stamp");
    reg_write(REG_ARM, 32'h4);
    channel_state(2, state, bad);
    read_stamp(2, stamp_again);
    if (state != STATE_HELD || stamp_again != stamp) fail("an arm write to a held window changed it");
    void'(window_gather(2, stamp, 1'b0, 1'b1));
    stream_beat_now = 0;
    fork
      begin
        send_stream(2, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(2, 1'b1, 1'b1, last_cycle, 1'b0);
      end
      begin
        while (stream_beat_now < 100) @(stream_beat_now);
        reg_write(REG_ARM, 32'h4);
        wait_last_beat();
        reg_write(REG_ARM, 32'h4);
        channel_state(2, state, bad);
        if (state != STATE_ACCUMULATE) fail($sformatf("channel 2 is in state %0d during its statistics pass", state));
      end
    join
    wait_settled(2);
    channel_state(2, state, bad);
    if (state != STATE_IDLE) fail($sformatf("arm writes during accumulation left channel 2 in state %0d", state));
    taps_check(2);
    abs_error_check(2);

    note("offset write during the statistics pass");
    window_hold(2, 1'b1, 1'b0, stamp);
    void'(window_gather(2, stamp, 1'b0, 1'b1));
    stream_beat_now = 0;
    fork
      begin
        send_stream(2, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(2, 1'b0, 1'b1, last_cycle, 1'b0);
      end
      begin
        wait_last_beat();
        coef_write(2, CFG_OFFSET_BASE + 3, 16'h0004, 1'b1);
        channel_state(2, state, bad);
        if (state != STATE_ACCUMULATE || !bad)
          fail($sformatf("channel 2 is in state %0d, bad %0d, after an offset write in its statistics pass", state, bad));
      end
    join
    wait_settled(2);
    taps_check(2);
    totals_check(2, 1'b0);
    counters_check();

    note("gain write to a held window");
    window_hold(3, 1'b1, 1'b0, stamp);
    coef_write(3, CFG_GAIN_BASE + 1, 16'h0001, 1'b1);
    channel_state(3, state, bad);
    if (!bad) fail("a gain write did not mark the held window bad");
    window_finish(3, stamp, 1'b1, 1'b1, 1'b0);
    wait_settled(3);
    taps_check(3);
    totals_check(3, 1'b0);

    note("offset write while capturing");
    reg_write(REG_ARM, 32'h8);
    coef_write(3, CFG_OFFSET_BASE + 2, 16'hFFFF, 1'b1);
    window_hold(3, 1'b0, 1'b1, stamp);
    window_finish(3, stamp, 1'b1, 1'b1, 1'b0);
    wait_settled(3);
    totals_check(3, 1'b0);

    note("tap write to a held window keeps it");
    window_hold(3, 1'b1, 1'b0, stamp);
    coef_write(3, tap_address(2, 0), 16'h0100, 1'b0);
    channel_state(3, state, bad);
    if (bad) fail("a tap write marked the held window bad");
    window_finish(3, stamp, 1'b1, 1'b0, 1'b0);
    wait_settled(3);
    taps_check(3);
    totals_check(3, 1'b0);

    note("streams for two held channels in reverse order");
    window_hold(1, 1'b1, 1'b0, stamp);
    window_hold(2, 1'b1, 1'b0, stamp_again);
    window_finish(2, stamp_again, 1'b1, 1'b0, 1'b0);
    window_finish(1, stamp, 1'b1, 1'b0, 1'b0);
    wait_settled(1);
    wait_settled(2);
    taps_check(1);
    taps_check(2);
    counters_check();
    for (int c = 0; c < CHANNELS; c++) coefs_check(c);
  endtask

  // ---------------------------------------------------------------------
  // Malformed and orphan reference streams
  // ---------------------------------------------------------------------

  task automatic run_stream_errors();
    longint stamp;
    longint lead_stamp;
    longint last_cycle;
    int state;
    bit bad;

    start_up();
    set_control(32'h0000_06F0);

    note("stream for a channel with no window");
    for (int beat = 0; beat < STREAM_MAX; beat++) stream_data[beat] = push_ref[0][beat];
    send_stream(0, 16'h1234, WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
    stream_errors++;
    counters_check();
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after an orphan stream");
    abs_error_check(0);

    note("stream for an idle channel while another is held");
    window_hold(1, 1'b1, 1'b0, stamp);
    send_stream(2, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
    stream_errors++;
    counters_check();
    channel_state(1, state, bad);
    if (state != STATE_HELD) fail($sformatf("channel 1 left HELD for state %0d after a stream for channel 2", state));

    note("stream with a stale stamp");
    void'(window_gather(1, stamp, 1'b0, 1'b1));
    send_stream(1, stamp[15:0] + 16'd1, WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
    stream_errors++;
    counters_check();
    channel_state(1, state, bad);
    if (state != STATE_HELD) fail($sformatf("channel 1 left HELD for state %0d after a stale stamp", state));
    abs_error_check(1);
    window_finish(1, stamp, 1'b1, 1'b0, 1'b0);
    wait_settled(1);
    abs_error_check(1);
    counters_check();
    taps_check(1);

    note("tlast on beat 100");
    window_hold(1, 1'b1, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b0));
    send_stream(1, stamp[15:0], 101, 100, 1'b1, last_cycle);
    stream_errors++;
    windows_discarded++;
    wait_settled(1);
    counters_check();
    abs_error_check(1);
    taps_check(1);
    channel_state(1, state, bad);
    if (state != STATE_IDLE) fail($sformatf("channel 1 is in state %0d after an early tlast", state));

    note("one-beat stream for channel 0, then a stream for channel 1 in the next cycle");
    window_hold(0, 1'b1, 1'b0, lead_stamp);
    window_hold(1, 1'b1, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b1));
    send_stream_after_lead(0, lead_stamp[15:0], 1, 1, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
    stream_errors++;
    windows_discarded++;
    stream_outcome(1, 1'b1, 1'b1, last_cycle, 1'b1);
    wait_settled(0);
    wait_settled(1);
    counters_check();
    abs_error_check(0);
    abs_error_check(1);
    taps_check(1);
    totals_check(1, 1'b0);

    note("no tlast on beat 255");
    window_hold(1, 1'b1, 1'b0, stamp);
    void'(window_gather(1, stamp, 1'b0, 1'b0));
    for (int beat = WINDOW_WORDS; beat < STREAM_MAX; beat++) stream_data[beat] = stream_data[beat - WINDOW_WORDS];
    send_stream(1, stamp[15:0], 300, 299, 1'b1, last_cycle);
    stream_errors++;
    windows_discarded++;
    wait_settled(1);
    counters_check();
    abs_error_check(1);
    taps_check(1);

    note("parity fail with auto re-arm");
    set_control(32'h0000_06F2);
    window_hold(1, 1'b1, 1'b0, stamp);
    window_finish(1, stamp, 1'b0, 1'b0, 1'b0);
    wait_settled(1);
    channel_state(1, state, bad);
    if (state != STATE_CAPTURE && state != STATE_HELD)
      fail($sformatf("channel 1 is in state %0d after a discarded window with auto re-arm", state));
    set_control(32'h0000_06F0);
    abs_error_check(1);
    counters_check();
    taps_check(1);

    note("stream with bubbles after the errors");
    stream_bubbles = 1'b1;
    run_window_checked(1, 1'b1, 1'b1, 1'b0);
    run_window_checked(3, 1'b1, 1'b1, 1'b0);
    stream_bubbles = 1'b0;
    totals_check(1, 1'b0);

    note("one-beat orphan streams until STREAM_ERRORS saturates");
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE before the orphan streams");
    // Stop the converters first. The streams take about 65,500 core cycles,
    // which simulate twice as fast with no output words to check.
    traffic(1'b0);
    send_stream_repeated(0, 16'h0, 1, COUNTER_MAX - stream_errors, last_cycle);
    stream_errors = COUNTER_MAX;
    counters_check();
    note("two more orphan streams with STREAM_ERRORS at its maximum");
    send_stream_repeated(2, 16'h0, 1, 2, last_cycle);
    counters_check();
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after the orphan streams");

    note("clearing the counters");
    reg_write(REG_STREAM_ERRORS, 32'h0);
    reg_write(REG_WINDOW_COUNT, 32'h1);
    stream_errors = 0;
    windows_committed = 0;
    windows_discarded = 0;
    counters_check();
  endtask

  // ---------------------------------------------------------------------
  // Each reset alone
  // ---------------------------------------------------------------------

  // Write and read in the first pclk cycle after a reset. A write that
  // ends with pslverr must have had no effect.
  task automatic first_access(input logic [31:0] value, input logic [31:0] previous, input bit core_reset);
    logic [31:0] data;
    bit error;
    int cycles;
    apb_transfer(1'b1, REG_THRESHOLD, value, data, error, cycles);
    note($sformatf("first write after the reset took %0d cycles, pslverr %0d", cycles, error));
    if (error && !core_reset) fail("first write after presetn ended with pslverr");
    reg_check(REG_THRESHOLD, error ? previous : value, "THRESHOLD after the first write");
    if (error) reg_write(REG_THRESHOLD, value);
    threshold_value = int'(value[15:0]);
  endtask

  task automatic pulse_presetn(input int hold_cycles);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (hold_cycles) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  // Start an add to the centre tap of a channel and assert presetn in its
  // setup phase or one cycle into its access phase. The add may take effect
  // or not, but never twice.
  task automatic cut_off_add(input int c, input bit in_access);
    logic [31:0] data;
    int address;
    int old_value;
    int once;
    int value;
    address = tap_address(1, CENTER);
    old_value = coef_final(c, address);
    once = coef_added(address, old_value, 16'h0123);
    apb_acquire();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_COEF_ADD + 12'(c * 128 + address * 4);
    apb_pwdata = 32'h0000_0123;
    if (in_access) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    @(negedge pclk);
    #1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_release();
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;

    // Read it, make more core accesses, and read it again
    reg_read(REG_COEF + 12'(c * 128 + address * 4), data);
    value = int'(signed'(data));
    if (value == once) note("the cut-off add took effect once");
    else if (value == old_value) note("the cut-off add was never sent");
    else fail($sformatf("tap after a cut-off add of 0x123 to %0d is %0d", old_value, value));
    set_threshold(threshold_value);
    reg_check(REG_COEF + 12'(c * 128 + address * 4), data, "tap some accesses after a cut-off add");
    coef_base[c][address] = value;
  endtask

  task automatic run_resets();
    longint stamp;
    longint last_cycle;
    logic [31:0] data;
    bit error;
    int cycles;
    longint gaps [CHANNELS];

    start_up();
    load_corrections(0);
    load_corrections(1);
    set_threshold(16'h0055);
    set_control(32'h0000_05F0);

    note("rst_n alone during a stream, with an access pending");
    window_hold(0, 1'b1, 1'b0, stamp);
    void'(window_gather(0, stamp, 1'b0, 1'b1));
    stream_beat_now = 0;
    fork
      send_stream(0, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
      begin
        while (stream_beat_now < 80) @(stream_beat_now);
        fork
          apb_transfer(1'b0, REG_CONTROL, 32'h0, data, error, cycles);
          begin
            @(posedge apb_penable);
            #3;
            assert_rst_n();
          end
        join
        if (!error) fail("a core access pending when rst_n asserted completed without pslverr");
      end
    join
    #40;
    reg_expect_error(1'b0, REG_THRESHOLD, "core read during rst_n");
    reg_expect_error(1'b1, REG_CLK_SEL, "CLK_SEL write during rst_n");
    reg_check(REG_ID, ID_VALUE, "ID during rst_n");
    reg_check(REG_CLK_SEL, 32'h0, "CLK_SEL during rst_n");
    reg_read(REG_BUS_STATUS, data);
    if (data[CORE_READY]) fail("CORE_READY is set during rst_n");
    release_rst_n();
    first_access(32'h0000_1234, 32'h0, 1'b1);
    reg_check(REG_CLK_SEL, 32'h0, "CLK_SEL after rst_n");
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    reg_check(REG_STATUS, 32'h0, "STATUS after rst_n");
    reg_check(REG_CHANNEL_STATE, 32'h0, "CHANNEL_STATE after rst_n");
    reg_check(REG_STAMP, 32'h0, "STAMP_LO[0] after rst_n");
    abs_error_check(0);
    counters_check();
    for (int c = 0; c < 2; c++) coefs_check(c);
    totals_check(0, 1'b0);

    note("orphan stream after rst_n");
    for (int beat = 0; beat < STREAM_MAX; beat++) stream_data[beat] = '0;
    send_stream(0, 16'h0, WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
    stream_errors++;
    counters_check();
    wait_lock_all();
    run_window_checked(1, 1'b1, 1'b1, 1'b0);

    note("presetn alone during a stream");
    load_corrections(2);
    window_hold(2, 1'b1, 1'b0, stamp);
    void'(window_gather(2, stamp, 1'b0, 1'b1));
    for (int c = 0; c < CHANNELS; c++) gaps[c] = gap_cycles[c];
    stream_beat_now = 0;
    fork
      begin
        send_stream(2, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b1, last_cycle);
        stream_outcome(2, 1'b1, 1'b1, last_cycle, 1'b0);
      end
      begin
        while (stream_beat_now < 60) @(stream_beat_now);
        pulse_presetn(4);
        first_access(32'(threshold_value), 32'(threshold_value), 1'b0);
      end
    join
    wait_settled(2);
    abs_error_check(2);
    counters_check();
    taps_check(2);
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after presetn");
    for (int c = 0; c < CHANNELS; c++)
      if (gap_cycles[c] != gaps[c]) fail($sformatf("channel %0d output paused around presetn", c));

    note("presetn cutting off a coefficient add in its setup and in its access phase");
    check_enable[1] = 1'b0;
    cut_off_add(1, 1'b0);
    cut_off_add(1, 1'b1);
    coefs_adopt(1);
    check_enable[1] = 1'b1;

    note("presetn with a read outstanding");
    apb_acquire();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_CONTROL;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(negedge pclk);
    #1;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_release();
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    reg_check(REG_ID, ID_VALUE, "ID read first after presetn");
    reg_check(REG_THRESHOLD, 32'(threshold_value), "THRESHOLD read after a cut-off CONTROL read");

    note("presetn alone in NR mode");
    allow_resync(1'b1);
    select_clock(1'b1, 1'b1);
    status_settle();
    wait_lock_all();
    allow_resync(1'b0);
    core_cycles(200);
    for (int c = 0; c < CHANNELS; c++) gaps[c] = gap_cycles[c];
    pulse_presetn(5);
    first_access(32'h0000_3333, 32'(threshold_value), 1'b0);
    reg_check(REG_CLK_SEL, 32'h1, "CLK_SEL after presetn");
    reg_check(REG_CLK_STATUS, 32'h2, "CLK_STATUS after presetn");
    core_cycles(300);
    status_check(32'h0, "after presetn in NR mode");
    for (int c = 0; c < CHANNELS; c++)
      if (gap_cycles[c] != gaps[c]) fail($sformatf("channel %0d output paused around presetn in NR mode", c));

    note("rst_n alone in NR mode, asserted at twelve phases of clk_nr");
    allow_resync(1'b1);
    for (int step = 0; step < 12; step++) begin
      if (step > 0) select_clock(1'b1, 1'b1);
      @(posedge clk_nr);
      #(0.04 + 0.083 * step);
      assert_rst_n();
      converter_nr = 1'b0;
      for (int c = 0; c < CHANNELS; c++) dclk_period_ns[c] = wb_period_ns;
      #60;
      release_rst_n();
      reg_check(REG_CLK_SEL, 32'h0, "CLK_SEL in the first cycle after rst_n");
      if (step == 0) first_access(32'h0000_4444, 32'h0, 1'b1);
      select_clock(1'b0, 1'b0);
      wait_core_ready();
    end
    wait_lock_all();
    allow_resync(1'b0);
    run_window_checked(3, 1'b1, 1'b1, 1'b0);
    core_cycles(500);
  endtask

  // ---------------------------------------------------------------------
  // Clock switch under traffic
  // ---------------------------------------------------------------------

  task automatic run_clock_switch();
    longint stamp_held;
    longint stamp_capture;
    bit bad;

    start_up();
    for (int c = 0; c < CHANNELS; c++) load_corrections(c);
    set_control(32'h0000_06F0);
    run_window_checked(0, 1'b1, 1'b1, 1'b0);
    run_window_checked(2, 1'b1, 1'b1, 1'b0);

    note("clk_wb to clk_nr with one window held and one capturing");
    window_hold(1, 1'b1, 1'b0, stamp_held);
    reg_write(REG_ARM, 32'h4);
    allow_resync(1'b1);
    select_clock(1'b1, 1'b1);
    wait_state(2, STATE_HELD, bad);
    if (!bad) fail("the window captured across the switch is not marked bad");
    read_stamp(2, stamp_capture);
    window_finish(1, stamp_held, 1'b1, 1'b1, 1'b0);
    window_finish(2, stamp_capture, 1'b1, 1'b1, 1'b0);
    wait_settled(2);
    status_settle();
    wait_lock_all();
    allow_resync(1'b0);
    counters_check();
    for (int c = 0; c < CHANNELS; c++) taps_check(c);

    note("windows on clk_nr");
    run_window_checked(3, 1'b1, 1'b1, 1'b0);
    run_window_checked(1, 1'b1, 1'b1, 1'b0);

    note("clk_nr to clk_wb with a window held");
    window_hold(0, 1'b1, 1'b0, stamp_held);
    allow_resync(1'b1);
    select_clock(1'b0, 1'b1);
    window_finish(0, stamp_held, 1'b1, 1'b1, 1'b0);
    wait_settled(0);
    status_settle();
    wait_lock_all();
    allow_resync(1'b0);
    run_window_checked(0, 1'b1, 1'b1, 1'b0);

    note("CLK_SEL written again while the switch is under way");
    allow_resync(1'b1);
    reg_write(REG_CLK_SEL, 32'h1);
    reg_write(REG_CLK_SEL, 32'h0);
    select_clock(1'b0, 1'b0);
    status_settle();
    wait_lock_all();
    allow_resync(1'b0);

    note("taps and totals after the switches");
    for (int c = 0; c < CHANNELS; c++) begin
      coefs_check(c);
      totals_check(c, 1'b0);
    end
    counters_check();
    run_window_checked(2, 1'b1, 1'b1, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Selecting a stopped clock
  // ---------------------------------------------------------------------

  // Select clk_nr while it is stopped, and wait until every FIFO has overflowed
  task automatic stop_core_clock();
    logic [31:0] data;
    int polls;
    longint edges;

    nr_running = 1'b0;
    #20;
    reg_write(REG_CLK_SEL, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_CLK_STATUS, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 20);
    if (data[1:0] != 2'b00) fail($sformatf("CLK_STATUS is 0x%0h with clk_nr stopped", data));
    edges = core_edges;
    #200;
    if (core_edges != edges) fail("core_clk_north still runs with clk_nr selected and stopped");
  endtask

  // Stop core_clk and let one core write time out
  task automatic time_out_write(input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int cycles;

    stop_core_clock();
    apb_transfer(1'b1, REG_THRESHOLD, value, data, error, cycles);
    note($sformatf("write with core_clk stopped ended after %0d pclk cycles with pslverr %0d", cycles, error));
    if (!error) fail("a core access with core_clk stopped ended without pslverr");
    if (cycles < 64 || cycles > 66) fail($sformatf("time-out took %0d pclk cycles, specified 64", cycles));
    reg_read(REG_BUS_STATUS, data);
    if (data[TIMEOUT_PENDING] !== 1'b1 || data[TIMEOUT_DONE] !== 1'b0)
      fail($sformatf("BUS_STATUS is 0x%0h after the time-out", data));
  endtask

  // Select clk_wb again and wait for the outstanding request to finish
  task automatic time_out_recover();
    logic [31:0] data;
    int polls;
    reg_write(REG_CLK_SEL, 32'h0);
    polls = 0;
    do begin
      reg_read(REG_CLK_STATUS, data);
      polls++;
    end while (data[1:0] != 2'b01 && polls < 20);
    if (data[1:0] != 2'b01) fail($sformatf("CLK_STATUS is 0x%0h after selecting clk_wb again", data));
    polls = 0;
    do begin
      reg_read(REG_BUS_STATUS, data);
      polls++;
    end while (data[TIMEOUT_PENDING] && polls < 20);
    if (data[TIMEOUT_PENDING] || !data[TIMEOUT_DONE])
      fail($sformatf("BUS_STATUS is 0x%0h after the outstanding request", data));
    nr_running = 1'b1;
  endtask

  task automatic run_clock_stop();
    logic [31:0] data;
    bit error;
    int cycles;

    start_up();
    set_threshold(16'h0777);

    note("selecting clk_nr while it is stopped");
    allow_resync(1'b1);
    time_out_write(32'h0000_BEEF);

    note("core accesses while the timed-out request is outstanding");
    apb_transfer(1'b1, REG_CONTROL, 32'h0000_0123, data, error, cycles);
    if (!error || cycles != 2) fail($sformatf("core write while a request is outstanding: pslverr %0d after %0d cycles", error, cycles));
    apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, cycles);
    if (!error || cycles != 2) fail($sformatf("core read while a request is outstanding: pslverr %0d after %0d cycles", error, cycles));
    apb_transfer(1'b0, REG_ID, 32'h0, data, error, cycles);
    if (error || cycles != 2 || data !== ID_VALUE) fail("ID read is held up by the stopped core");

    note("selecting clk_wb again");
    time_out_recover();
    reg_check(REG_THRESHOLD, 32'h0000_BEEF, "THRESHOLD written by the timed-out request");
    threshold_value = 16'hBEEF;
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after a refused write");
    read_status(data);
    if (data[3:0] != 4'hF) fail($sformatf("STATUS is 0x%0h, every FIFO should have overflowed", data));
    status_settle();
    wait_lock_all();

    note("TIMEOUT_DONE through rst_n alone, then cleared by writing 1");
    assert_rst_n();
    #40;
    reg_read(REG_BUS_STATUS, data);
    if (!data[TIMEOUT_DONE]) fail($sformatf("BUS_STATUS is 0x%0h during rst_n, TIMEOUT_DONE was cleared", data));
    release_rst_n();
    wait_core_ready();
    reg_check(REG_BUS_STATUS, 32'h1 << CORE_READY | 32'h1 << TIMEOUT_DONE, "BUS_STATUS after rst_n");
    status_check(32'h0, "after rst_n, with one overflow before it");
    reg_write(REG_BUS_STATUS, 32'h2);
    reg_check(REG_BUS_STATUS, 32'h1 << CORE_READY, "BUS_STATUS after clearing TIMEOUT_DONE");
    wait_lock_all();

    note("TIMEOUT_DONE cleared by presetn");
    time_out_write(32'h0000_0321);
    time_out_recover();
    reg_check(REG_THRESHOLD, 32'h0000_0321, "THRESHOLD written by the second timed-out request");
    pulse_presetn(3);
    reg_check(REG_BUS_STATUS, 32'h1 << CORE_READY, "BUS_STATUS after presetn");
    status_settle();
    wait_lock_all();

    // The FIFOs overflow while core_clk is stopped, and each read side takes
    // the overflow at the third edge after the clock resumes. A pulse just
    // after the first edge holds the partitions in reset at that edge, so
    // the overflow must not reach STATUS.
    note("rst_n pulse shorter than a core cycle, as the FIFOs see an overflow on a resumed core_clk");
    stop_core_clock();
    fork
      reg_write(REG_CLK_SEL, 32'h0);
      pulse_rst_n();
    join
    nr_running = 1'b1;
    wait_core_ready();
    status_check(32'h0, "after a short rst_n");
    reg_check(REG_CONTROL, CONTROL_RESET, "CONTROL after a short rst_n");
    reg_check(REG_THRESHOLD, 32'h0, "THRESHOLD after a short rst_n");
    counters_check();
    coefs_check(1);
    wait_lock_all();
    allow_resync(1'b0);
    core_cycles(300);
    set_threshold(0);
    run_window_checked(1, 1'b1, 1'b1, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Saturation of coefficients, increments and totals
  // ---------------------------------------------------------------------

  task automatic set_all_taps(input int c, input logic [15:0] value);
    for (int i = 0; i < TAP_COUNT; i++) coef_write(c, CFG_TAP_BASE + i, value, 1'b0);
  endtask

  function automatic int count_increments(int value);
    int count;
    count = 0;
    for (int i = 0; i < TAP_COUNT; i++) if (window_increments[i] == value) count++;
    return count;
  endfunction

  // Each set holds a sample, offset, gain and centre tap per lane, chosen so
  // that d * gain sits one LSB under the half of its 17 rounded bits in the
  // first set and exactly on it in the second, and the centre tap times x
  // does the same at the 12 bits that the FIR rounds off
  localparam int ROUNDING_SAMPLE [2][LANES] = '{'{62, -10, 456, -253}, '{12, -149, 816, -2048}};
  localparam int ROUNDING_OFFSET [2][LANES] = '{'{7, -15, 3, -11}, '{-4, 12, -8, 0}};
  localparam int ROUNDING_GAIN [2][LANES] = '{'{4079, 23593, 3275, 1113}, '{16384, 2048, 40960, 21848}};
  localparam int ROUNDING_TAP [2][LANES] = '{'{10825, -11059, 10331, -10695}, '{10240, -10240, 10240, 10240}};

  // Load one rounding set into every channel, with the other taps at zero
  task automatic rounding_vectors(input int set);
    logic [ADC_WORD_BITS-1:0] word;
    for (int lane = 0; lane < LANES; lane++) word[lane*ADC_BITS +: ADC_BITS] = ADC_BITS'(ROUNDING_SAMPLE[set][lane]);
    for (int c = 0; c < CHANNELS; c++) begin
      constant_adc[c] = word;
      source_mode[c] = SOURCE_CONSTANT;
      for (int lane = 0; lane < LANES; lane++) begin
        coef_write(c, CFG_OFFSET_BASE + lane, 16'(ROUNDING_OFFSET[set][lane]), 1'b0);
        coef_write(c, CFG_GAIN_BASE + lane, 16'(ROUNDING_GAIN[set][lane]), 1'b0);
        for (int tap = 0; tap < TAPS; tap++)
          if (tap != CENTER && coef_final(c, tap_address(lane, tap)) != 0)
            coef_write(c, tap_address(lane, tap), 16'h0, 1'b0);
        coef_write(c, tap_address(lane, CENTER), 16'(ROUNDING_TAP[set][lane]), 1'b0);
      end
    end
  endtask

  task automatic run_saturation();
    longint stamp;

    start_up();

    note("saturating coefficient adds");
    coef_write(0, tap_address(0, 0), 16'h7F00, 1'b0);
    coef_write(0, tap_address(0, 0), 16'h0200, 1'b1);
    coef_write(0, tap_address(0, 1), 16'h8100, 1'b0);
    coef_write(0, tap_address(0, 1), 16'hFE00, 1'b1);
    coef_write(0, CFG_OFFSET_BASE + 0, 16'h1F00, 1'b0);
    coef_write(0, CFG_OFFSET_BASE + 0, 16'h0200, 1'b1);
    coef_write(0, CFG_OFFSET_BASE + 1, 16'h2100, 1'b0);
    coef_write(0, CFG_OFFSET_BASE + 1, 16'hFE00, 1'b1);
    coef_write(0, CFG_OFFSET_BASE + 2, 16'hF123, 1'b0);
    coef_write(0, CFG_GAIN_BASE + 0, 16'hFF00, 1'b0);
    coef_write(0, CFG_GAIN_BASE + 0, 16'h0200, 1'b1);
    coef_write(0, CFG_GAIN_BASE + 1, 16'h0100, 1'b0);
    coef_write(0, CFG_GAIN_BASE + 1, 16'hFE00, 1'b1);
    coef_write(0, COEF_ENTRIES - 1, 16'h1234, 1'b0);
    coef_write(0, COEF_ENTRIES - 2, 16'h1234, 1'b1);
    coefs_check(0);
    core_cycles(500);

    note("full-scale gradient at MU 0 to 4");
    source_mode[1] = SOURCE_CONSTANT;
    constant_adc[1] = {LANES{12'h800}};
    constant_ref[1] = {LANES{16'h8000}};
    for (int mu = 0; mu <= 4; mu++) begin
      set_all_taps(1, 16'h8001);
      set_control(32'h0000_00F0 | (32'(mu) << 8));
      core_cycles(40);
      run_window(1, 1'b1, 1'b1, 1'b0, 1'b1, stamp);
      if (count_increments(32767) == 0) fail($sformatf("MU %0d window gave no clamped increment", mu));
      wait_settled(1);
      taps_check(1);
    end
    note("full-scale gradient of the other sign at MU 3");
    constant_ref[1] = {LANES{16'h7FFF}};
    set_all_taps(1, 16'h7FFF);
    set_control(32'h0000_03F0);
    core_cycles(40);
    run_window(1, 1'b1, 1'b1, 1'b0, 1'b1, stamp);
    if (count_increments(-32768) == 0) fail("MU 3 window gave no clamped negative increment");
    wait_settled(1);
    taps_check(1);
    note("taps saturate under increments");
    constant_ref[1] = {LANES{16'h8000}};
    set_all_taps(1, 16'h4000);
    set_control(32'h0000_04F0);
    core_cycles(40);
    run_window(1, 1'b1, 1'b1, 1'b0, 1'b1, stamp);
    wait_settled(1);
    taps_check(1);
    abs_error_check(1);

    note("products one LSB under the rounding half, then on it");
    for (int set = 0; set < 2; set++) begin
      rounding_vectors(set);
      core_cycles(60);
    end
    for (int c = 0; c < CHANNELS; c++) coefs_check(c);
  endtask

  // Each window of full-scale r adds 2^38 to the sum of r squared of every
  // lane, so the 512th saturates it. Auto re-arm starts each capture, and
  // the reference follows once the last output word of the window is out.
  task automatic run_totals_saturation();
    longint stamp;
    longint previous;
    logic [31:0] data;
    int polls;

    start_up();
    note("totals saturation, 512 windows of full-scale r");
    source_mode[2] = SOURCE_CONSTANT;
    constant_adc[2] = {LANES{12'h800}};
    constant_ref[2] = {LANES{16'h8000}};
    set_control(32'h0000_0BB4);
    core_cycles(40);
    reg_write(REG_ARM, 32'h4);
    previous = -1;
    for (int w = 0; w < 513; w++) begin
      polls = 0;
      do begin
        reg_read(REG_STAMP + 12'(8 * 2), data);
        polls++;
      end while (longint'(data) == previous && polls < POLL_LIMIT);
      stamp = longint'(data);
      previous = stamp;
      while (ddc_count[2] < stamp + WINDOW_WORDS + 8) @(negedge core_clk_north);
      window_finish(2, stamp, 1'b1, 1'b0, 1'b1);
      if (w == 510 || w == 511) begin
        wait_settled(2);
        read_status(data);
        if (data[10] != (w == 511)) fail($sformatf("STATUS is 0x%0h after %0d windows", data, w + 1));
      end
      if (w == 511) begin
        reg_write(REG_SNAPSHOT, 32'h101);
        status_check(32'h400, "after a clearing snapshot of channel 1");
        reg_write(REG_STATUS, 32'h400);
        status_check(32'h0, "after clearing the saturation flag");
      end
      if (w % 64 == 63) note($sformatf("%0d windows committed", w + 1));
    end
    set_control(32'h0000_0BB0);
    wait_settled(2);
    status_check(32'h400, "after a window added to a saturated total");
    totals_check(2, 1'b1);
    status_check(32'h0, "after a clearing snapshot");
    counters_check();
  endtask

  // Choose one of two strings. A conditional operator on string literals
  // pads the shorter one in the simulator's output.
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  // ---------------------------------------------------------------------
  // presetn during a core access
  // ---------------------------------------------------------------------

  // Start a core access to THRESHOLD and assert presetn a set time after the
  // pclk edge that samples its setup phase. The master drops psel with
  // presetn and leaves a stray access on the address, write and data lines,
  // which carry no meaning while psel is low.
  task automatic presetn_after_setup(input bit write, input logic [31:0] value, input real delay_ns,
                                     input logic [11:0] stray_address, input logic [31:0] stray_data);
    apb_acquire();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = REG_THRESHOLD;
    apb_pwdata = write ? value : 32'h0;
    @(posedge pclk);
    #(delay_ns);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = stray_address;
    apb_pwdata = stray_data;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_release();
  endtask

  task automatic run_presetn_core_access();
    localparam int CASES = 4;
    localparam string RULE = "Interface, Resets: presetn alone leaves the request toggle, the held request and all core state";
    bit write [CASES] = '{1'b0, 1'b1, 1'b0, 1'b1};
    real delay_ns [CASES] = '{4.0, 0.5, 5.0, 9.5};
    logic [11:0] stray_address [CASES] = '{12'h5A8, 12'h5A8, REG_ARM, REG_CONTROL};
    logic [31:0] stray_data [CASES] = '{32'h56F0_D6F9, 32'h56F0_D6F9, 32'h0000_000F, 32'h0000_0A5F};
    int stray_entry;
    logic [31:0] value;
    logic [31:0] data;
    int previous;
    int failures_before;

    start_up();
    failures_before = failures;
    load_corrections(3);
    set_threshold(16'h0123);
    core_cycles(200);
    stray_entry = (12'h5A8 - REG_COEF - 12'(3 * 128)) / 4;

    for (int k = 0; k < CASES; k++) begin
      note($sformatf("%s of THRESHOLD, presetn %0.1f ns after the edge that sampled its setup phase, psel low with a write of 0x%08h to 0x%03h on the bus",
                     pick(write[k], "write", "read"), delay_ns[k], stray_data[k], stray_address[k]));
      previous = threshold_value;
      value = 32'h0000_0A00 + 32'(k);
      presetn_after_setup(write[k], value, delay_ns[k], stray_address[k], stray_data[k]);

      // Give a stray request time to land and reach the outputs
      core_cycles(300);

      // Check the register that the access addressed, which a cut-off write may or may not have reached
      reg_read(REG_THRESHOLD, data);
      if (data == 32'(previous)) begin
        note($sformatf("THRESHOLD kept 0x%04h", previous));
      end else if (write[k] && data == value) begin
        note($sformatf("the cut-off write of 0x%04h to THRESHOLD took effect", value));
      end else begin
        fail($sformatf("THRESHOLD reads 0x%08h after the cut-off %s, expected 0x%08h%s (%s)", data,
                       pick(write[k], "write", "read"), previous, pick(write[k], $sformatf(" or 0x%08h", value), ""), RULE));
      end
      threshold_value = int'(data[15:0]);

      // Check the register that the stray lines named
      if (stray_address[k] == 12'h5A8) begin
        reg_read(stray_address[k], data);
        if (data !== coef_register(stray_entry, coef_final(3, stray_entry)))
          fail($sformatf("COEF[3][%0d] reads 0x%08h after presetn, expected 0x%08h: a request went to the core from lines that carry no meaning while psel is low (%s)",
                         stray_entry, data, coef_register(stray_entry, coef_final(3, stray_entry)), RULE));
      end
      reg_read(REG_CONTROL, data);
      if (data !== control_value)
        fail($sformatf("CONTROL reads 0x%08h after presetn, expected 0x%08h (%s)", data, control_value, RULE));
      reg_read(REG_CHANNEL_STATE, data);
      if (data !== 32'h0)
        fail($sformatf("CHANNEL_STATE reads 0x%08h after presetn, expected 0: a channel was armed (%s)", data, RULE));

      // Check every coefficient and the counters, then access normally
      for (int c = 0; c < CHANNELS; c += 3) coefs_check(c);
      counters_check();
      set_threshold(16'h0100 + k);
      reg_check(REG_THRESHOLD, 32'(threshold_value), "THRESHOLD written after presetn");

      // Restore a known state with rst_n after a case that failed
      if (failures > failures_before) begin
        note("restoring the core with rst_n");
        assert_rst_n();
        #40;
        release_rst_n();
        wait_core_ready();
        wait_lock_all();
        load_corrections(3);
        set_threshold(16'h0123);
        core_cycles(200);
        failures_before = failures;
      end
    end

    status_check(32'h0, "after the cut-off accesses");
    core_cycles(300);
  endtask

  // ---------------------------------------------------------------------
  // ref_tready while rst_n resets the receiver
  // ---------------------------------------------------------------------

  // Flag every core edge in a range at which ref_tready is high. The value
  // at an edge is sampled on the falling edge before it.
  bit tready_watch = 1'b0;
  longint tready_edge_zero = 0;
  longint tready_watch_first = 0;
  longint tready_watch_last = 0;
  int tready_high_edges = 0;

  always @(negedge core_clk_north) begin
    if (tready_watch && core_edges + 1 >= tready_watch_first && core_edges + 1 <= tready_watch_last
        && ref_tready !== 1'b0) begin
      tready_high_edges++;
      if (tready_high_edges <= 3)
        fail($sformatf("ref_tready is %b at core edge %0d after rst_n fell, with ref_tvalid %b, and the receiver is in reset from edge 2 (Interface, Resets: while rst_n is asserted ref_tready is 0; requirements: no port accepts a transfer while the logic behind it is in reset)",
                       ref_tready, core_edges + 1 - tready_edge_zero, ref_tvalid));
    end
  end

  bit beats_driven = 1'b0;
  int beats_taken = 0;
  int beat_last = -1;

  // Offer beats with ref_tvalid high from a falling edge on, as a generator
  // does, and count those that ref_tready takes
  task automatic drive_beats(input int c, input logic [15:0] stamp);
    bit taken;
    beats_taken = 0;
    while (beats_driven) begin
      ref_tvalid = 1'b1;
      ref_tdest = 2'(c);
      ref_tdata = {LANES{16'(beats_taken)}};
      ref_tlast = (beats_taken == beat_last);
      ref_tuser = {(beats_taken == 0) ? stamp : 16'h0, 1'b1};
      #0.1;
      taken = (ref_tready === 1'b1);
      @(negedge core_clk_west);
      if (taken) begin
        beats_taken++;
        if (beats_taken > beat_last && beat_last >= 0) beats_driven = 1'b0;
      end
    end
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
    ref_tuser = '0;
  endtask

  // Assert rst_n a fraction of a core period after edge 0 while a beat is
  // offered, and check ref_tready at every edge until the core leaves reset
  task automatic tready_reset_case(input bit in_stream, input real phase);
    longint stamp;
    int c;
    int taken_at_release;
    bit ready_before;
    int waited;

    stamp = 0;
    c = 2;
    if (in_stream) begin
      c = 1;
      window_hold(1, 1'b1, 1'b0, stamp);
    end
    note($sformatf("rst_n %0.2f of a core period after edge 0, %s", phase,
                   pick(in_stream, "beat 100 of a channel 1 stream offered", "ref_tready idle and a first beat offered")));
    tready_high_edges = 0;
    beat_last = -1;
    beats_driven = 1'b1;
    @(negedge core_clk_west);
    fork
      drive_beats(c, stamp[15:0]);
      begin
        if (in_stream) while (beats_taken < 100) @(negedge core_clk_north);
        #0.2;
        ready_before = (ref_tready === 1'b1);
        @(posedge core_clk_north);
        #0.001;
        tready_edge_zero = core_edges;
        #(phase * core_period_seen - 0.001);
        if (!ready_before) fail("bench: ref_tready was low at edge 0, so the case tests nothing");
        tready_watch_first = tready_edge_zero + 2;
        tready_watch_last = NEVER;
        tready_watch = 1'b1;
        assert_rst_n();
        #30;
        release_rst_n();
        tready_watch_last = core_edges + 3;
        taken_at_release = beats_taken;
        while (core_edges <= tready_watch_last) @(negedge core_clk_north);
        tready_watch = 1'b0;
        note($sformatf("ref_tready checked at core edges %0d to %0d, high at %0d of them", tready_watch_first - tready_edge_zero,
                       tready_watch_last - tready_edge_zero, tready_high_edges));

        // The beat still offered starts an orphan stream once ref_tready rises
        waited = 0;
        while (beats_taken == taken_at_release && waited < 40) begin
          @(negedge core_clk_north);
          waited++;
        end
        if (beats_taken == taken_at_release) fail("ref_tready did not rise after the core left reset");
        beat_last = beats_taken + 8;
        while (beats_driven) @(negedge core_clk_north);
      end
    join
    wait_core_ready();
    core_cycles(20);
    stream_errors = 1;
    counters_check();
    wait_lock_all();
  endtask

  task automatic run_ref_tready_reset();
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};
    start_up();
    for (int k = 0; k < 4; k++) begin
      tready_reset_case(1'b0, phases[k]);
      tready_reset_case(1'b1, phases[3 - k]);
    end
    core_cycles(200);
  endtask

  // ---------------------------------------------------------------------
  // Windows around a FIFO gap
  // ---------------------------------------------------------------------

  localparam int EVENT_SWITCH = 0;
  localparam int EVENT_FAST_DCLK = 1;
  localparam int FAST_DCLK_PERIODS = 36;
  localparam real FAST_DCLK_RATIO = 0.75;
  localparam int GAP_SEARCH_WORDS = 48;

  // Cycle of the first falling edge after each pause of core_clk
  longint pause_end_cycle = -1;
  realtime pause_last_rise = 0.0;

  always @(posedge core_clk_north) begin
    if ($realtime - pause_last_rise > 1.5 * nr_period_ns) pause_end_cycle = cycle + 1;
    pause_last_rise = $realtime;
  end

  // Find the first output word after a converter gap, searching the
  // history from a given word on: the first word whose converter word does
  // not follow the last known one. Words that matched no converter word
  // are skipped. Returns -1 when the history holds no gap.
  function automatic longint gap_after(int c, longint first, longint last, output longint lost, output longint first_lost);
    longint known_index;
    longint known_push;
    int slot;
    lost = 0;
    first_lost = -1;
    known_index = -1;
    known_push = -1;
    for (longint index = first; index <= last; index++) begin
      slot = int'(index % RING);
      if (history_index[c][slot] != index) return -1;
      if (history_push[c][slot] >= 0) begin
        if (known_index >= 0 && history_push[c][slot] - known_push != index - known_index) begin
          lost = history_push[c][slot] - known_push - (index - known_index);
          first_lost = history_push[c][slot] - lost;
          return index;
        end
        known_index = index;
        known_push = history_push[c][slot];
      end
    end
    return -1;
  endfunction

  // Take the design's own outcome of a window that the bench disagreed
  // with, so that the next trial starts from known totals, taps and counts
  task automatic adopt_channel(input int c);
    logic [31:0] data;
    longint copy [TOTALS];
    coefs_adopt(c);
    reg_read(REG_WINDOW_COUNT, data);
    windows_committed = int'(data[15:0]);
    windows_discarded = int'(data[31:16]);
    snapshot_read(c, 1'b0, copy);
    for (int i = 0; i < TOTALS; i++) totals[c][i] = copy[i];
    check_enable[c] = 1'b1;
  endtask

  // Give up the held window of channel 0 with a failing stream and start
  // the event a set number of core edges after its last beat. Then check
  // the window that auto re-arm captures next, whose reference passes.
  task automatic gap_trial(input int kind, input int offset, input bit nr, inout longint stamp);
    localparam string RULE = "Specification, Channel data path and Integration Notes, Mode switch: every window that spans a FIFO re-centre or a clock switch is dropped";
    longint last_cycle;
    longint target;
    longint next_stamp;
    longint gap;
    longint held_gap;
    longint last;
    longint lost;
    longint first_lost;
    longint pause_before;
    longint event_cycle;
    longint first_output_cycle;
    longint first_push;
    logic [31:0] data;
    bit error;
    bit bad;
    bit holds;
    bit spans;
    int failures_before;
    string where;

    failures_before = failures;
    pause_before = pause_end_cycle;
    void'(window_gather(0, stamp, 1'b0, 1'b0));
    stream_beat_now = 0;
    fork
      begin
        send_stream(0, stamp[15:0], WINDOW_WORDS, WINDOW_WORDS - 1, 1'b0, last_cycle);
        stream_outcome(0, 1'b0, 1'b0, last_cycle, 1'b0);
      end
      begin
        while (stream_beat_now < 64) @(stream_beat_now);
        target = core_edges + 1 + (WINDOW_WORDS - 64) + offset;
        if (kind == EVENT_SWITCH) begin
          aimed_transfer(target, 1'b1, REG_CLK_SEL, 32'(nr), data, error);
          converter_nr = nr;
          for (int c = 0; c < CHANNELS; c++) dclk_period_ns[c] = nr ? nr_period_ns : wb_period_ns;
        end else begin
          while (core_edges < target) @(posedge core_clk_north);
          dclk_period_ns[0] = FAST_DCLK_RATIO * wb_period_ns;
          repeat (FAST_DCLK_PERIODS) @(posedge dclk[0]);
          dclk_period_ns[0] = wb_period_ns;
        end
      end
    join
    if (kind == EVENT_SWITCH) begin
      wait_clock(nr);
    end else begin
      read_status(data);
      if (!data[0]) fail("bench: channel 0 did not overflow while its dclk ran fast");
    end

    // Find every gap and the latest event's time against the re-armed
    // window, once the words that follow it have left
    wait_state(0, STATE_HELD, bad);
    read_stamp(0, next_stamp);
    while (ddc_count[0] < next_stamp + WINDOW_WORDS + GAP_SEARCH_WORDS) @(negedge core_clk_north);
    first_push = history_push[0][next_stamp % RING];
    first_output_cycle = (first_push >= 0 && output_word[0][first_push % RING] == first_push)
                         ? output_cycles[0][first_push % RING] : -1;
    event_cycle = -1;
    if (kind == EVENT_SWITCH && pause_end_cycle != pause_before) event_cycle = pause_end_cycle;
    holds = 1'b0;
    held_gap = -1;
    last = next_stamp + WINDOW_WORDS + GAP_SEARCH_WORDS - 1;
    gap = gap_after(0, stamp + WINDOW_WORDS, last, lost, first_lost);
    if (gap < 0) note($sformatf("window at %0d: no converter words lost around it", next_stamp));
    while (gap >= 0) begin
      if (gap == next_stamp)
        note($sformatf("window at %0d: %0d converter words lost just before its first word", next_stamp, lost));
      else if (gap < next_stamp)
        note($sformatf("window at %0d: %0d converter words lost, the first word after them %0d words before its first",
                       next_stamp, lost, next_stamp - gap));
      else
        note($sformatf("window at %0d: %0d converter words lost between its words %0d and %0d",
                       next_stamp, lost, gap - next_stamp - 1, gap - next_stamp));
      if (!holds && gap >= next_stamp && gap <= next_stamp + WINDOW_WORDS) begin
        holds = 1'b1;
        held_gap = gap;
      end

      // The word after the first lost one is driven on the dclk edge that drops it
      if (kind == EVENT_FAST_DCLK && push_cycles[0][(first_lost + 1) % RING] > event_cycle)
        event_cycle = push_cycles[0][(first_lost + 1) % RING];
      gap = gap_after(0, gap, last, lost, first_lost);
    end
    spans = event_cycle >= 0 && first_output_cycle >= 0 && event_cycle > first_output_cycle;
    note($sformatf("window at %0d held with bad bit %0d, the %s %0d cycles after its first word left", next_stamp, bad,
                   pick(kind == EVENT_SWITCH, "clock switch", "last overflow"),
                   event_cycle >= 0 && first_output_cycle >= 0 ? event_cycle - first_output_cycle : 0));
    reg_write(REG_STATUS, 32'hFF);
    if (held_gap == next_stamp) where = "starts with the first word after a gap";
    else if (held_gap == next_stamp + WINDOW_WORDS) where = "ends with the last word before a gap";
    else where = $sformatf("holds a gap between its words %0d and %0d", held_gap - next_stamp - 1, held_gap - next_stamp);
    if (holds && !bad)
      fail($sformatf("channel 0 window at %0d %s but is not marked bad (%s)", next_stamp, where, RULE));
    else if (spans && !bad)
      fail($sformatf("channel 0 window at %0d was capturing when the %s came %0d cycles after its first word, but is not marked bad (%s)",
                     next_stamp, pick(kind == EVENT_SWITCH, "clock switch", "overflow"), event_cycle - first_output_cycle, RULE));
    if (bad && !holds && !spans) note("a window clear of the event is marked bad, which the rules allow near it");
    if (failures > failures_before) check_enable[0] = 1'b0;

    // Send its reference with the parity passed
    window_finish(0, next_stamp, 1'b1, holds || spans || bad, 1'b0);
    abs_error_check(0);
    counters_check();
    taps_check(0);
    if (failures > failures_before) begin
      totals_check(0, 1'b0);
      note("taking the design's totals, taps and counts for the next trial");
      adopt_channel(0);
    end
    window_hold(0, 1'b0, 1'b0, stamp);
  endtask

  task automatic run_gap_windows();
    localparam int SWITCH_TRIALS = 12;
    localparam int FAST_TRIALS = 18;
    int switch_offsets [SWITCH_TRIALS] = '{-50, -40, -30, -22, -16, -12, -10, -8, -6, -2, 4, 12};
    int fast_offsets [FAST_TRIALS] = '{-60, -45, -35, -30, -29, -28, -27, -26, -25, -24, -22, -19, -14, -6, 8, 224, 225, 226};
    longint stamp;

    dclk_follow = 1'b0;
    for (int c = 0; c < CHANNELS; c++) dclk_phase[c] = 0.5 + 0.2 * c - (c > 2 ? 1.0 : 0.0);
    start_up();
    allow_resync(1'b1);
    set_control(32'h0000_06F1);
    window_hold(0, 1'b1, 1'b0, stamp);

    note("converter overflows without a switch, channel 0 dclk fast for a while");
    for (int k = 0; k < FAST_TRIALS; k++) begin
      note($sformatf("channel 0 dclk fast %0d core edges after the last beat of a given-up window", fast_offsets[k]));
      gap_trial(EVENT_FAST_DCLK, fast_offsets[k], 1'b0, stamp);
    end

    note("clock switches at a range of edges after a given-up window's last beat");
    for (int k = 0; k < SWITCH_TRIALS; k++) begin
      note($sformatf("switch to %s %0d core edges after the last beat of a given-up window",
                     pick(k % 2 == 0, "clk_nr", "clk_wb"), switch_offsets[k]));
      gap_trial(EVENT_SWITCH, switch_offsets[k], k % 2 == 0, stamp);
    end

    note("a later window commits and lines up with its reference");
    set_control(32'h0000_06F0);
    window_finish(0, stamp, 1'b1, 1'b0, 1'b0);
    wait_settled(0);
    abs_error_check(0);
    counters_check();
    taps_check(0);
    totals_check(0, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // FIFO level after a mode switch
  // ---------------------------------------------------------------------

  localparam int LEVEL_WORDS = 512;
  localparam int WANDER_PERIODS = 3000;
  localparam real WANDER_NS = 0.4;

  // Mean time that the last LEVEL_WORDS output words of a channel spent in
  // the FIFO, in core cycles: from the dclk edge that wrote each one to the
  // core edge that takes its output, less LATENCY
  function automatic real fifo_level(int c);
    real sum;
    int used;
    longint p;
    int slot;
    sum = 0.0;
    used = 0;
    for (int i = 1; i <= LEVEL_WORDS; i++) begin
      p = next_push[c] - i;
      slot = int'(p % RING);
      if (p >= 0 && output_word[c][slot] == p && output_time[c][slot] >= 0.0) begin
        sum += (output_time[c][slot] + core_period_seen - (push_time[c][slot] + dclk_period_ns[c])) / core_period_seen
               - real'(LATENCY);
        used++;
      end
    end
    if (used < LEVEL_WORDS / 2) begin
      fail($sformatf("bench: only %0d of the last %0d words of channel %0d have a known output time", used, LEVEL_WORDS, c));
      return 0.0;
    end
    return sum / real'(used);
  endfunction

  // Move every dclk phase by up to WANDER_NS, out and back in both
  // directions, channels 1 and 3 in the opposite order
  task automatic wander();
    real position;
    for (int step = 0; step < 4 * WANDER_PERIODS; step++) begin
      @(negedge core_clk_north);
      if (step < WANDER_PERIODS) position = real'(step) / WANDER_PERIODS;
      else if (step < 3 * WANDER_PERIODS) position = 1.0 - real'(step - WANDER_PERIODS) / WANDER_PERIODS;
      else position = real'(step - 3 * WANDER_PERIODS) / WANDER_PERIODS - 1.0;
      for (int c = 0; c < CHANNELS; c++) dclk_shift_ns[c] = (c % 2 == 0 ? WANDER_NS : -WANDER_NS) * position;
    end
    for (int c = 0; c < CHANNELS; c++) dclk_shift_ns[c] = 0.0;
  endtask

  // Check that no FIFO flag rose and no output paused during a wander
  task automatic wander_check(input string when);
    longint gaps [CHANNELS];
    logic [31:0] status;
    note($sformatf("every dclk phase wanders by %0.0f ps each way over %0d periods, %s", WANDER_NS * 1000.0,
                   WANDER_PERIODS, when));
    for (int c = 0; c < CHANNELS; c++) gaps[c] = gap_cycles[c];
    wander();
    core_cycles(100);
    read_status(status);
    if (status[7:0] != 8'h0)
      fail($sformatf("STATUS is 0x%03h after a slow phase wander %s (Specification, Converter FIFO, Sizing: the margins absorb slow phase wander)",
                     status, when));
    for (int c = 0; c < CHANNELS; c++)
      if (gap_cycles[c] != gaps[c]) fail($sformatf("channel %0d output paused during the wander %s", c, when));
  endtask

  task automatic run_switch_fifo_level();
    localparam string RULE = "Specification, Converter FIFO, Sizing: in steady state the FIFO holds about 10 to 11 words, as after a start";
    real start_level;
    real level;
    logic [31:0] status;
    int failures_before;

    failures_before = failures;
    dclk_follow = 1'b0;
    for (int c = 0; c < CHANNELS; c++) dclk_phase[c] = 0.13 + 0.23 * c;
    start_up();
    core_cycles(LEVEL_WORDS + 100);
    start_level = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      level = fifo_level(c);
      start_level += level / CHANNELS;
      note($sformatf("channel %0d holds %0.2f words after reset", c, level));
    end
    status_check(32'h0, "after reset");
    wander_check("after reset");

    for (int direction = 0; direction < 2; direction++) begin
      note($sformatf("switch to %s as the Integration Notes give it", pick(direction == 0, "clk_nr", "clk_wb")));
      allow_resync(1'b1);
      select_clock(direction == 0, 1'b1);
      core_cycles(600);
      read_status(status);
      reg_write(REG_STATUS, 32'hFF);
      wait_lock_all();
      allow_resync(1'b0);
      core_cycles(LEVEL_WORDS + 100);
      for (int c = 0; c < CHANNELS; c++) begin
        level = fifo_level(c);
        note($sformatf("channel %0d holds %0.2f words after the switch, %s", c, level,
                       pick(status[c], "with an overflow at the switch",
                            pick(status[4 + c], "with an underflow at the switch", "with no flag at the switch"))));
        if (level > start_level + 1.0 || level < start_level - 1.0)
          fail($sformatf("channel %0d holds %0.2f words after the switch to %s, against %0.2f on average after reset (%s)",
                         c, level, pick(direction == 0, "clk_nr", "clk_wb"), start_level, RULE));
      end
      status_check(32'h0, "before the wander");
      wander_check($sformatf("after the switch to %s", pick(direction == 0, "clk_nr", "clk_wb")));
      if (failures > failures_before) break;
    end
  endtask

  // Start each listed run in turn once the cases are loaded. A run is
  // selected by its place in RUN_NAMES.
  localparam int RUNS = 16;
  localparam string RUN_NAMES [RUNS] = '{
    "reset_passthrough",
    "workload",
    "phases",
    "calibration",
    "snapshots",
    "collisions",
    "stream_errors",
    "resets",
    "clock_switch",
    "clock_stop",
    "saturation",
    "totals_saturation",
    "presetn_core_access",
    "ref_tready_reset",
    "gap_windows",
    "switch_fifo_level"
  };

  int run_now = -1;
  bit run_done = 1'b0;

  initial forever begin wait (run_now == 0); run_reset_passthrough(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 1); run_workload(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 2); run_phases(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 3); run_calibration(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 4); run_snapshots(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 5); run_collisions(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 6); run_stream_errors(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 7); run_resets(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 8); run_clock_switch(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 9); run_clock_stop(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 10); run_saturation(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 11); run_totals_saturation(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 12); run_presetn_core_access(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 13); run_ref_tready_reset(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 14); run_gap_windows(); run_now = -1; run_done = 1'b1; end
  initial forever begin wait (run_now == 15); run_switch_fifo_level(); run_now = -1; run_done = 1'b1; end

  function automatic int run_code(string name);
    for (int i = 0; i < RUNS; i++)
      if (RUN_NAMES[i] == name) return i;
    return -1;
  endfunction

  // Return the bench to its power-up settings between two listed runs. The
  // next run's own reset brings the design back.
  task automatic bench_defaults();
    traffic(1'b0);
    stream_abort = 1'b1;
    #20;
    dclk_follow = 1'b1;
    converter_nr = 1'b0;
    nr_running = 1'b1;
    test_mode = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      dclk_running[c] = 1'b0;
      dclk_period_ns[c] = wb_period_ns;
      dclk_shift_ns[c] = 0.0;
      stop_push[c] = -1;
      source_mode[c] = SOURCE_CASE;
      check_enable[c] = 1'b1;
      resync_allowed[c] = 1'b0;
    end
    stream_bubbles = 1'b0;
    stream_align = 1'b0;
    stream_lead_beats = 0;
    stream_repeats = 1;
    tready_watch = 1'b0;
    beats_driven = 1'b0;
    ref_tvalid = 1'b0;
    ref_tlast = 1'b0;
    #20;
  endtask

  // ---------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------

  initial begin
    real limit_us;
    string test_list;
    string runs [$];
    int start;
    for (int c = 0; c < CHANNELS; c++) begin
      adc_data[c] = '0;
      dclk_period_ns[c] = 0.941176;
      dclk_phase[c] = 0.13 + 0.23 * c;
      dclk_running[c] = 1'b0;
      dclk_shift_ns[c] = 0.0;
      dclk_shift_applied_ns[c] = 0.0;
      traffic_on[c] = 1'b0;
      stop_push[c] = -1;
      source_mode[c] = SOURCE_CASE;
      source_position[c] = 0;
      constant_adc[c] = '0;
      constant_ref[c] = '0;
      push_count[c] = 0;
      dclk_rises[c] = 0;
      dclk_rise_time[c] = -1.0;
      release_rises[c] = 0;
      first_word_pending[c] = 1'b0;
      first_word_known[c] = 1'b0;
      first_word_loose[c] = 1'b0;
      first_word[c] = 0;
      unlock_push[c] = 0;
      check_enable[c] = 1'b1;
      resync_allowed[c] = 1'b0;
      locked[c] = 1'b0;
      after_reset[c] = 1'b1;
      next_push[c] = 0;
      search_from[c] = 0;
      ddc_count[c] = 0;
      out_cycle_1[c] = 0;
      out_cycle_2[c] = 0;
      lock_skipped[c] = 0;
      mismatches[c] = 0;
      words_checked[c] = 0;
      latency_pending[c] = 1'b1;
      first_output_edges[c] = 0;
      latency_edges[c] = 0;
      restart_measurement(c);
      for (int slot = 0; slot < RING; slot++) begin
        history_index[c][slot] = -1;
        history_push[c][slot] = -1;
        push_edges[c][slot] = 0;
        push_cycles[c][slot] = 0;
        output_cycles[c][slot] = 0;
        output_time[c][slot] = -1.0;
        push_time[c][slot] = 0.0;
        output_word[c][slot] = -1;
      end
    end
    expect_reset_state();

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    runs.delete();
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        runs.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    test_name = runs[0];
    if ($value$plusargs("period_ns=%f", wb_period_ns))
      for (int c = 0; c < CHANNELS; c++) dclk_period_ns[c] = wb_period_ns;
    configured = 1'b1;
    note($sformatf("clk_wb %0.6f ns, clk_nr %0.6f ns, TAPS %0d", wb_period_ns, nr_period_ns, TAPS));
    load_cases();

    limit_us = 0.0;
    foreach (runs[i]) limit_us += (runs[i] == "totals_saturation") ? 1200.0 : 400.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Run each listed test, restoring the bench between two
    foreach (runs[i]) begin
      if (run_code(runs[i]) < 0) begin
        fail($sformatf("unknown test %s", runs[i]));
        continue;
      end
      if (i > 0) bench_defaults();
      test_name = runs[i];
      run_done = 1'b0;
      run_now = run_code(runs[i]);
      wait (run_done);
    end

    pulse_check = 1'b0;
    note($sformatf("core_clk_north: %0d pulses, shortest high %0.3f ns, shortest low %0.3f ns",
                   u_north_pulses.pulses, u_north_pulses.shortest_high, u_north_pulses.shortest_low));
    failures += u_north_pulses.short_pulses + u_west_pulses.short_pulses;
    for (int c = 0; c < CHANNELS; c++)
      if (mismatches[c] > 5) fail($sformatf("channel %0d had %0d output mismatches in all", c, mismatches[c]));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in %s", failures, test_list);
    end
    $finish;
  end

endmodule
