// Weaver-CAL top level

module weaver_cal
  import weaver_pkg::*;
(
  input  logic                       clk_wb,
  input  logic                       clk_nr,
  input  logic                       pclk,
  input  logic                       scan_clk,
  input  logic                       rst_n,
  input  logic                       presetn,

  input  logic                       dclk0,
  input  logic                       dclk1,
  input  logic                       dclk2,
  input  logic                       dclk3,
  input  logic [ADC_WORD_BITS-1:0]   adc0_data,
  input  logic [ADC_WORD_BITS-1:0]   adc1_data,
  input  logic [ADC_WORD_BITS-1:0]   adc2_data,
  input  logic [ADC_WORD_BITS-1:0]   adc3_data,
  input  logic                       adc0_valid,
  input  logic                       adc1_valid,
  input  logic                       adc2_valid,
  input  logic                       adc3_valid,

  output logic [OUT_WORD_BITS-1:0]   ddc0_data,
  output logic [OUT_WORD_BITS-1:0]   ddc1_data,
  output logic [OUT_WORD_BITS-1:0]   ddc2_data,
  output logic [OUT_WORD_BITS-1:0]   ddc3_data,
  output logic                       ddc0_valid,
  output logic                       ddc1_valid,
  output logic                       ddc2_valid,
  output logic                       ddc3_valid,
  output logic                       core_clk_north,

  input  logic [REF_WORD_BITS-1:0]   ref_tdata,
  input  logic                       ref_tvalid,
  input  logic                       ref_tlast,
  input  logic [REF_USER_BITS-1:0]   ref_tuser,
  input  logic [1:0]                 ref_tdest,
  output logic                       ref_tready,
  output logic                       core_clk_west,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]   apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0]      scan_out,
  input  logic                       scan_en,
  input  logic                       test_mode
);

  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_WORDS);
  localparam int GRADIENT_BITS = ADC_BITS + 1 + WINDOW_ADDR_BITS;
  localparam int GRADIENT_INDEX_BITS = $clog2(LANES * TAPS);
  localparam int ABS_ERROR_BITS = REF_BITS + 2 + WINDOW_ADDR_BITS;

  // Top scan chains are stitched in the flow
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // Core clock
  logic core_clk;
  logic clk_sel;
  logic wb_open;
  logic nr_open;

  clock_mux u_clock_mux (
    .clk_wb   (clk_wb),
    .clk_nr   (clk_nr),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .rst_n    (rst_n),
    .select_nr(clk_sel),
    .core_clk (core_clk),
    .wb_open  (wb_open),
    .nr_open  (nr_open)
  );

  // Forward the core clock to the neighbours
  clock_buffer u_core_clk_north (
    .clk_in (core_clk),
    .clk_out(core_clk_north)
  );

  clock_buffer u_core_clk_west (
    .clk_in (core_clk),
    .clk_out(core_clk_west)
  );

  // Converter and APB clock test muxes
  logic [CHANNELS-1:0] channel_dclk;
  logic apb_clk;

  clock_mux2 u_dclk0_mux (
    .clk0   (dclk0),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(channel_dclk[0])
  );

  clock_mux2 u_dclk1_mux (
    .clk0   (dclk1),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(channel_dclk[1])
  );

  clock_mux2 u_dclk2_mux (
    .clk0   (dclk2),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(channel_dclk[2])
  );

  clock_mux2 u_dclk3_mux (
    .clk0   (dclk3),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(channel_dclk[3])
  );

  clock_mux2 u_pclk_mux (
    .clk0   (pclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(apb_clk)
  );

  // Synchronize the resets
  logic core_reset_n;
  logic bus_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_bus_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(bus_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // Register the core reset for the top's own logic. Each channel port
  // registers its own copy, which also drives its partition.
  logic core_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_reset_n;
  end

  // Gate ref_tready with a copy of the registered core reset beside the
  // port, so that it is low at every edge at which the receiver is in reset
  logic ready_rst_n;

  always_ff @(posedge core_clk) begin
    ready_rst_n <= core_reset_n;
  end

  // Detect a clock switch from the gate status. The first open gate after
  // reset is no switch, because the mux has finished any switch that rst_n
  // caused before core_rst_n is released, and a switch mark restarts the FIFOs.
  logic [1:0] gate_status;
  logic [1:0] gate_status_previous;
  logic status_seen;
  logic clock_switch;

  sync_2ff #(
    .WIDTH(2)
  ) u_gate_status_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    ({nr_open, wb_open}),
    .q    (gate_status)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      gate_status_previous <= '0;
      status_seen <= 1'b0;
      clock_switch <= 1'b0;
    end else begin
      gate_status_previous <= gate_status;
      status_seen <= status_seen || gate_status != '0;
      clock_switch <= status_seen && gate_status != gate_status_previous;
    end
  end

  // APB slave and core registers
  logic request_toggle;
  logic request_write;
  logic [APB_ADDR_BITS-3:0] request_address;
  logic [CFG_DATA_BITS-1:0] request_data;
  logic acknowledge_toggle;
  logic [31:0] response_data;
  logic core_ready;

  apb_slave u_apb (
    .pclk              (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .bus_rst_n         (bus_rst_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .clk_sel           (clk_sel),
    .wb_open           (wb_open),
    .nr_open           (nr_open),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .core_ready        (core_ready)
  );

  // Channel status, each signal registered on its arrival from the channel
  logic [CHANNELS-1:0][2:0] channel_states;
  logic [CHANNELS-1:0] window_bad;
  logic [CHANNELS-1:0][STAMP_BITS-1:0] stamps;
  logic [CHANNELS-1:0] fifo_overflow;
  logic [CHANNELS-1:0] fifo_underflow;
  logic [CHANNELS-1:0] firmware_done;
  logic [CHANNELS-1:0][CFG_DATA_BITS-1:0] firmware_read_data;
  logic [CHANNELS-1:0] burst_grant;
  logic [ADC_WORD_BITS-1:0] input_word;
  logic [REF_WORD_BITS-1:0] output_word;
  logic [CHANNELS-1:0][3:0] channel_status;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_status
    assign channel_status[c] = {window_bad[c], channel_states[c]};
  end

  logic [CHANNELS-1:0] arm;
  logic [CHANNELS-1:0] auto_rearm;
  logic [CHANNELS-1:0] tap_update;
  logic [3:0] mu;
  logic [REF_BITS-1:0] threshold;
  logic [CHANNELS-1:0] totals_saturated;
  logic [CHANNELS-1:0] saturation_clear;
  logic stream_error;
  logic window_committed;
  logic window_discarded;
  logic abs_write;
  logic [1:0] abs_channel;
  logic [ABS_ERROR_BITS-1:0] abs_value;
  logic snapshot_request;
  logic [1:0] snapshot_channel;
  logic snapshot_clear;
  logic snapshot_done;
  logic [$clog2(TOTALS)-1:0] total_select;
  logic [TOTAL_BITS-1:0] total_value;
  logic [CHANNELS-1:0] firmware_request;
  logic firmware_write;
  logic firmware_add;
  logic [CFG_ADDR_BITS-1:0] firmware_address;
  logic [CFG_DATA_BITS-1:0] firmware_data;

  register_file u_registers (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge_toggle   (acknowledge_toggle),
    .response_data        (response_data),
    .core_ready           (core_ready),
    .arm                  (arm),
    .auto_rearm           (auto_rearm),
    .tap_update           (tap_update),
    .mu                   (mu),
    .threshold            (threshold),
    .fifo_overflow        (fifo_overflow),
    .fifo_underflow       (fifo_underflow),
    .totals_saturated     (totals_saturated),
    .saturation_clear     (saturation_clear),
    .channel_status       (channel_status),
    .stamps               (stamps),
    .stream_error         (stream_error),
    .window_committed     (window_committed),
    .window_discarded     (window_discarded),
    .abs_write            (abs_write),
    .abs_channel          (abs_channel),
    .abs_value            (abs_value),
    .snapshot_request     (snapshot_request),
    .snapshot_channel     (snapshot_channel),
    .snapshot_clear       (snapshot_clear),
    .snapshot_done        (snapshot_done),
    .total_select         (total_select),
    .total_value          (total_value),
    .coefficient_request  (firmware_request),
    .coefficient_write    (firmware_write),
    .coefficient_add      (firmware_add),
    .coefficient_address  (firmware_address),
    .coefficient_data     (firmware_data),
    .coefficient_done     (firmware_done),
    .coefficient_read_data(firmware_read_data)
  );

  // Reference receiver
  logic [CHANNELS-1:0] channel_held;
  logic [CHANNELS-1:0][REF_STAMP_BITS-1:0] channel_stamps;
  logic [CHANNELS-1:0] accept;
  logic window_finished;
  logic [CHANNELS-1:0] stream_input_read;
  logic [WINDOW_ADDR_BITS-1:0] stream_input_address;
  logic [CHANNELS-1:0] stream_output_read;
  logic [WINDOW_ADDR_BITS-1:0] stream_output_address;
  logic prefetch;
  logic beat_valid;
  logic beat_first;
  logic beat_input_read;
  logic beat_end;
  logic beat_complete;
  logic beat_parity;
  logic [1:0] beat_channel;
  logic [REF_WORD_BITS-1:0] beat_reference;

  logic receiver_ready;

  assign ref_tready = receiver_ready && ready_rst_n;

  reference_receiver u_receiver (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .ref_tdata          (ref_tdata),
    .ref_tvalid         (ref_tvalid),
    .ref_tlast          (ref_tlast),
    .ref_tuser          (ref_tuser),
    .ref_tdest          (ref_tdest),
    .ref_tready         (receiver_ready),
    .channel_held       (channel_held),
    .channel_stamps     (channel_stamps),
    .accept             (accept),
    .stream_error       (stream_error),
    .window_finished    (window_finished),
    .input_read         (stream_input_read),
    .input_read_address (stream_input_address),
    .output_read        (stream_output_read),
    .output_read_address(stream_output_address),
    .prefetch           (prefetch),
    .prefetch_channel   (),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_input_read    (beat_input_read),
    .beat_end           (beat_end),
    .beat_complete      (beat_complete),
    .beat_parity        (beat_parity),
    .beat_channel       (beat_channel),
    .beat_reference     (beat_reference)
  );

  // Hide a held window from the receiver from its accept until the
  // channel's new state has come back. The accept takes one cycle to
  // reach the channel's state and two more to return as status, and the
  // receiver masks only the accept's own cycle.
  logic [CHANNELS-1:0] accept_sent;
  logic [CHANNELS-1:0] accept_applied;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accept_sent <= '0;
      accept_applied <= '0;
    end else begin
      accept_sent <= accept;
      accept_applied <= accept_sent;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_held
    assign channel_held[c] = channel_states[c] == 3'd2 && !accept_sent[c] && !accept_applied[c];
    assign channel_stamps[c] = stamps[c][REF_STAMP_BITS-1:0];
  end

  // Window commit, totals and tap update
  logic window_end;
  logic window_complete;
  logic window_parity;
  logic [1:0] window_channel;
  logic [ABS_ERROR_BITS-1:0] abs_error;
  logic pass_start;
  logic pass_done;
  logic totals_start;
  logic totals_done;
  logic taps_start;
  logic taps_done;
  logic [1:0] commit_channel;
  logic [CHANNELS-1:0] commit_begin;
  logic [CHANNELS-1:0] finish;

  commit_control u_commit (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .window_end      (window_end),
    .window_complete (window_complete),
    .window_parity   (window_parity),
    .window_channel  (window_channel),
    .abs_error       (abs_error),
    .window_bad      (window_bad),
    .tap_update      (tap_update),
    .pass_start      (pass_start),
    .pass_done       (pass_done),
    .totals_start    (totals_start),
    .totals_done     (totals_done),
    .taps_start      (taps_start),
    .taps_done       (taps_done),
    .commit_channel  (commit_channel),
    .commit_begin    (commit_begin),
    .finish          (finish),
    .window_committed(window_committed),
    .window_discarded(window_discarded),
    .window_finished (window_finished),
    .abs_write       (abs_write),
    .abs_channel     (abs_channel),
    .abs_value       (abs_value)
  );

  // Fetch each word of a statistics pass ahead of the engine, which wants
  // a word two cycles after asking while a read takes five. The port holds
  // a word until its next read returns, so word 0 is fetched at pass_start
  // and word a+1 at the engine's second request for word a. The engine
  // takes pass_start a cycle late to leave room for word 0.
  // verilator lint_off UNUSEDSIGNAL
  logic pass_active;
  // verilator lint_on UNUSEDSIGNAL
  logic [CHANNELS-1:0] pass_read;
  logic [WINDOW_ADDR_BITS-1:0] pass_address;
  logic pass_start_late;
  logic pass_reading;
  logic [1:0] pass_lane;
  logic fetch;
  logic [WINDOW_ADDR_BITS-1:0] fetch_address;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pass_start_late <= 1'b0;
    end else begin
      pass_start_late <= pass_start;
    end
  end

  assign pass_reading = |pass_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !pass_reading) begin
      pass_lane <= '0;
    end else begin
      pass_lane <= pass_lane + 1'b1;
    end
  end

  assign fetch = pass_start || (pass_reading && pass_lane == 2'd1 && pass_address != '1);
  assign fetch_address = pass_start ? '0 : pass_address + 1'b1;

  // Check that the engine reads each word on four cycles in a row, from
  // word 0 up, which the fetch relies on
  logic [WINDOW_ADDR_BITS-1:0] pass_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !pass_reading) begin
      pass_word <= '0;
    end else if (pass_lane == 2'd3) begin
      pass_word <= pass_word + 1'b1;
    end
  end

  // The checks also wait for rst_n and its synchronizer, because the
  // registered core reset and the state it clears start unknown until a
  // reset has reached them.
  logic checks_enabled;

  assign checks_enabled = rst_n && core_reset_n && core_rst_n;

  always_ff @(posedge core_clk) begin
    if (checks_enabled && pass_reading) begin
      assert (pass_address == pass_word && pass_read[commit_channel]);
    end
    if (checks_enabled && fetch) begin
      assert (stream_input_read == '0 && stream_output_read == '0);
    end
  end

  // Send the memory reads to the channels from registers. A stream beat
  // reads y and writes r in its place, and a pass fetch only reads.
  logic [CHANNELS-1:0] fetch_select;
  logic [CHANNELS-1:0] read_input;
  logic [WINDOW_ADDR_BITS-1:0] read_input_address;
  logic [CHANNELS-1:0] read_output;
  logic [WINDOW_ADDR_BITS-1:0] read_output_address;
  logic read_replace;
  logic [REF_WORD_BITS-1:0] read_reference;
  logic any_input_read;
  logic any_output_read;

  always_comb begin
    fetch_select = '0;
    fetch_select[commit_channel] = fetch;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_input <= '0;
      read_output <= '0;
      any_input_read <= 1'b0;
      any_output_read <= 1'b0;
    end else begin
      read_input <= stream_input_read | fetch_select;
      read_output <= stream_output_read | fetch_select;
      any_input_read <= |(stream_input_read | fetch_select);
      any_output_read <= |(stream_output_read | fetch_select);
    end
  end

  // Check that no two channels read the same kind of memory in one cycle,
  // because their words would merge on the shared read bus
  always_ff @(posedge core_clk) begin
    if (checks_enabled) begin
      assert ((read_input & (read_input - 1'b1)) == '0);
      assert ((read_output & (read_output - 1'b1)) == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    read_input_address <= fetch ? fetch_address : stream_input_address;
    read_output_address <= fetch ? fetch_address : stream_output_address;
    read_replace <= !fetch;
    read_reference <= beat_reference;
  end

  // Send the window outcome to the channels from registers
  logic [CHANNELS-1:0] commit_begin_sent;
  logic [CHANNELS-1:0] finish_sent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_begin_sent <= '0;
      finish_sent <= '0;
    end else begin
      commit_begin_sent <= commit_begin;
      finish_sent <= finish;
    end
  end

  // Send the tap bursts to the channels from registers
  logic [CHANNELS-1:0] burst_request;
  logic [CHANNELS-1:0] burst_valid;
  logic [CHANNELS-1:0] burst_last;
  logic [CFG_ADDR_BITS-1:0] burst_address;
  logic [CFG_DATA_BITS-1:0] burst_data;
  logic [CHANNELS-1:0] burst_request_sent;
  logic [CHANNELS-1:0] burst_valid_sent;
  logic [CHANNELS-1:0] burst_last_sent;
  logic [CFG_ADDR_BITS-1:0] burst_address_sent;
  logic [CFG_DATA_BITS-1:0] burst_data_sent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      burst_request_sent <= '0;
      burst_valid_sent <= '0;
      burst_last_sent <= '0;
    end else begin
      burst_request_sent <= burst_request;
      burst_valid_sent <= burst_valid;
      burst_last_sent <= burst_last;
    end
  end

  always_ff @(posedge core_clk) begin
    burst_address_sent <= burst_address;
    burst_data_sent <= burst_data;
  end

  // Channel ports and partitions
  logic [CHANNELS-1:0] partition_rst_n;
  logic [CHANNELS-1:0][OUT_WORD_BITS-1:0] ddc_data;
  logic [CHANNELS-1:0] ddc_valid;
  logic [CHANNELS-1:0][ADC_WORD_BITS-1:0] cap_data;
  logic [CHANNELS-1:0] cap_valid;
  logic [CHANNELS-1:0] cfg_valid;
  logic [CHANNELS-1:0] cfg_write;
  logic [CHANNELS-1:0] cfg_add;
  logic [CHANNELS-1:0][CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CHANNELS-1:0][CFG_DATA_BITS-1:0] cfg_wdata;
  logic [CHANNELS-1:0][CFG_DATA_BITS-1:0] cfg_rdata;
  logic [CHANNELS-1:0] partition_overflow;
  logic [CHANNELS-1:0] partition_underflow;
  logic [CHANNELS-1:0] input_enable;
  logic [CHANNELS-1:0] input_write;
  logic [CHANNELS-1:0][WINDOW_ADDR_BITS-1:0] input_address;
  logic [CHANNELS-1:0][63:0] input_write_data;
  logic [CHANNELS-1:0][63:0] input_read_data;
  logic [CHANNELS-1:0] output_enable;
  logic [CHANNELS-1:0] output_write;
  logic [CHANNELS-1:0][WINDOW_ADDR_BITS-1:0] output_address;
  logic [CHANNELS-1:0][63:0] output_write_data;
  logic [CHANNELS-1:0][63:0] output_read_data;
  logic [CHANNELS:0][ADC_WORD_BITS-1:0] input_bus;
  logic [CHANNELS:0][REF_WORD_BITS-1:0] output_bus;
  logic [CHANNELS-1:0][2:0] port_states;
  logic [CHANNELS-1:0] port_bad;
  logic [CHANNELS-1:0][STAMP_BITS-1:0] port_stamps;
  logic [CHANNELS-1:0] port_overflow;
  logic [CHANNELS-1:0] port_underflow;
  logic [CHANNELS-1:0] port_firmware_done;
  logic [CHANNELS-1:0][CFG_DATA_BITS-1:0] port_firmware_read_data;
  logic [CHANNELS-1:0] port_burst_grant;

  // Start the shared read bus empty east of channel 3. Entry c is the bus
  // as it leaves channel c's port for the west.
  assign input_bus[CHANNELS] = '0;
  assign output_bus[CHANNELS] = '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    channel_port u_port (
      .clk                (core_clk),
      .core_reset_n       (core_reset_n),
      .partition_rst_n    (partition_rst_n[c]),
      .cap_data           (cap_data[c]),
      .cap_valid          (cap_valid[c]),
      .ddc_data           (ddc_data[c]),
      .ddc_valid          (ddc_valid[c]),
      .fifo_overflow      (partition_overflow[c]),
      .fifo_underflow     (partition_underflow[c]),
      .cfg_valid          (cfg_valid[c]),
      .cfg_write          (cfg_write[c]),
      .cfg_add            (cfg_add[c]),
      .cfg_addr           (cfg_addr[c]),
      .cfg_wdata          (cfg_wdata[c]),
      .cfg_rdata          (cfg_rdata[c]),
      .input_enable       (input_enable[c]),
      .input_write        (input_write[c]),
      .input_address      (input_address[c]),
      .input_write_data   (input_write_data[c]),
      .input_read_data    (input_read_data[c]),
      .output_enable      (output_enable[c]),
      .output_write       (output_write[c]),
      .output_address     (output_address[c]),
      .output_write_data  (output_write_data[c]),
      .output_read_data   (output_read_data[c]),
      .clock_switch       (clock_switch),
      .arm                (arm[c]),
      .auto_rearm         (auto_rearm[c]),
      .accept             (accept[c]),
      .commit_begin       (commit_begin_sent[c]),
      .finish             (finish_sent[c]),
      .input_read         (read_input[c]),
      .input_read_address (read_input_address),
      .output_read        (read_output[c]),
      .output_read_address(read_output_address),
      .output_replace     (read_replace),
      .reference_word     (read_reference),
      .any_input_read     (any_input_read),
      .any_output_read    (any_output_read),
      .firmware_request   (firmware_request[c]),
      .firmware_write     (firmware_write),
      .firmware_add       (firmware_add),
      .firmware_address   (firmware_address),
      .firmware_data      (firmware_data),
      .burst_request      (burst_request_sent[c]),
      .burst_valid        (burst_valid_sent[c]),
      .burst_last         (burst_last_sent[c]),
      .burst_address      (burst_address_sent),
      .burst_data         (burst_data_sent),
      .bus_input_word     (input_bus[c+1]),
      .bus_output_word    (output_bus[c+1]),
      .bus_input_word_west(input_bus[c]),
      .bus_output_word_west(output_bus[c]),
      .state              (port_states[c]),
      .bad                (port_bad[c]),
      .stamp              (port_stamps[c]),
      .overflow           (port_overflow[c]),
      .underflow          (port_underflow[c]),
      .firmware_done      (port_firmware_done[c]),
      .firmware_read_data (port_firmware_read_data[c]),
      .burst_grant        (port_burst_grant[c])
    );
  end

  // Register everything that comes back from the channels
  always_ff @(posedge core_clk) begin
    input_word <= input_bus[0];
    output_word <= output_bus[0];
    channel_states <= port_states;
    window_bad <= port_bad;
    stamps <= port_stamps;
    fifo_overflow <= port_overflow;
    fifo_underflow <= port_underflow;
    firmware_done <= port_firmware_done;
    firmware_read_data <= port_firmware_read_data;
    burst_grant <= port_burst_grant;
  end

  // Channel partitions
  cal_channel u_channel0 (
    .dclk          (channel_dclk[0]),
    .adc_data      (adc0_data),
    .adc_valid     (adc0_valid),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n[0]),
    .rst_n         (rst_n),
    .ddc_data      (ddc_data[0]),
    .ddc_valid     (ddc_valid[0]),
    .cap_data      (cap_data[0]),
    .cap_valid     (cap_valid[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_add       (cfg_add[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .fifo_overflow (partition_overflow[0]),
    .fifo_underflow(partition_underflow[0]),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  cal_channel u_channel1 (
    .dclk          (channel_dclk[1]),
    .adc_data      (adc1_data),
    .adc_valid     (adc1_valid),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n[1]),
    .rst_n         (rst_n),
    .ddc_data      (ddc_data[1]),
    .ddc_valid     (ddc_valid[1]),
    .cap_data      (cap_data[1]),
    .cap_valid     (cap_valid[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_add       (cfg_add[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .fifo_overflow (partition_overflow[1]),
    .fifo_underflow(partition_underflow[1]),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  cal_channel u_channel2 (
    .dclk          (channel_dclk[2]),
    .adc_data      (adc2_data),
    .adc_valid     (adc2_valid),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n[2]),
    .rst_n         (rst_n),
    .ddc_data      (ddc_data[2]),
    .ddc_valid     (ddc_valid[2]),
    .cap_data      (cap_data[2]),
    .cap_valid     (cap_valid[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_add       (cfg_add[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .fifo_overflow (partition_overflow[2]),
    .fifo_underflow(partition_underflow[2]),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  cal_channel u_channel3 (
    .dclk          (channel_dclk[3]),
    .adc_data      (adc3_data),
    .adc_valid     (adc3_valid),
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n[3]),
    .rst_n         (rst_n),
    .ddc_data      (ddc_data[3]),
    .ddc_valid     (ddc_valid[3]),
    .cap_data      (cap_data[3]),
    .cap_valid     (cap_valid[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_add       (cfg_add[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .fifo_overflow (partition_overflow[3]),
    .fifo_underflow(partition_underflow[3]),
    .scan_in       (scan_in[TOP_SCAN_CHAINS+3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS+3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  assign ddc0_data = ddc_data[0];
  assign ddc1_data = ddc_data[1];
  assign ddc2_data = ddc_data[2];
  assign ddc3_data = ddc_data[3];
  assign ddc0_valid = ddc_valid[0];
  assign ddc1_valid = ddc_valid[1];
  assign ddc2_valid = ddc_valid[2];
  assign ddc3_valid = ddc_valid[3];

  // Window memories
  sram_256x64 u_sram_in0 (
    .clk         (core_clk),
    .chip_enable (input_enable[0]),
    .write_enable(input_write[0]),
    .address     (input_address[0]),
    .write_data  (input_write_data[0]),
    .read_data   (input_read_data[0])
  );

  sram_256x64 u_sram_out0 (
    .clk         (core_clk),
    .chip_enable (output_enable[0]),
    .write_enable(output_write[0]),
    .address     (output_address[0]),
    .write_data  (output_write_data[0]),
    .read_data   (output_read_data[0])
  );

  sram_256x64 u_sram_in1 (
    .clk         (core_clk),
    .chip_enable (input_enable[1]),
    .write_enable(input_write[1]),
    .address     (input_address[1]),
    .write_data  (input_write_data[1]),
    .read_data   (input_read_data[1])
  );

  sram_256x64 u_sram_out1 (
    .clk         (core_clk),
    .chip_enable (output_enable[1]),
    .write_enable(output_write[1]),
    .address     (output_address[1]),
    .write_data  (output_write_data[1]),
    .read_data   (output_read_data[1])
  );

  sram_256x64 u_sram_in2 (
    .clk         (core_clk),
    .chip_enable (input_enable[2]),
    .write_enable(input_write[2]),
    .address     (input_address[2]),
    .write_data  (input_write_data[2]),
    .read_data   (input_read_data[2])
  );

  sram_256x64 u_sram_out2 (
    .clk         (core_clk),
    .chip_enable (output_enable[2]),
    .write_enable(output_write[2]),
    .address     (output_address[2]),
    .write_data  (output_write_data[2]),
    .read_data   (output_read_data[2])
  );

  sram_256x64 u_sram_in3 (
    .clk         (core_clk),
    .chip_enable (input_enable[3]),
    .write_enable(input_write[3]),
    .address     (input_address[3]),
    .write_data  (input_write_data[3]),
    .read_data   (input_read_data[3])
  );

  sram_256x64 u_sram_out3 (
    .clk         (core_clk),
    .chip_enable (output_enable[3]),
    .write_enable(output_write[3]),
    .address     (output_address[3]),
    .write_data  (output_write_data[3]),
    .read_data   (output_read_data[3])
  );

  // Delay the beats to the engine by the three registers on a read's way
  // to a channel and back, so they meet their memory words
  localparam int BEAT_DELAY = 3;

  typedef struct packed {
    logic       prefetch;
    logic       valid;
    logic       first;
    logic       input_read;
    logic       last;
    logic       complete;
    logic       parity;
    logic [1:0] channel;
  } beat_t;

  beat_t beat_delay [BEAT_DELAY];
  logic [REF_WORD_BITS-1:0] reference_delay [BEAT_DELAY-1];
  beat_t engine_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < BEAT_DELAY; stage++) begin
        beat_delay[stage] <= '0;
      end
    end else begin
      beat_delay[0] <= {prefetch, beat_valid, beat_first, beat_input_read, beat_end, beat_complete, beat_parity,
                        beat_channel};
      for (int stage = 1; stage < BEAT_DELAY; stage++) begin
        beat_delay[stage] <= beat_delay[stage-1];
      end
    end
  end

  // Take the first delay of the reference from the channels' read register
  always_ff @(posedge core_clk) begin
    reference_delay[0] <= read_reference;
    for (int stage = 1; stage < BEAT_DELAY - 1; stage++) begin
      reference_delay[stage] <= reference_delay[stage-1];
    end
  end

  assign engine_beat = beat_delay[BEAT_DELAY-1];

  // Error and statistics engine
  logic ring_home;
  logic [2:0] sum_kind;
  logic [TOTAL_BITS-1:0] sum_value;
  logic [GRADIENT_INDEX_BITS-1:0] gradient_select;
  logic [GRADIENT_BITS-1:0] gradient_value;

  statistics_engine u_engine (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .threshold       (threshold),
    .prefetch        (engine_beat.prefetch),
    .beat_valid      (engine_beat.valid),
    .beat_first      (engine_beat.first),
    .beat_input_read (engine_beat.input_read),
    .beat_end        (engine_beat.last),
    .beat_complete   (engine_beat.complete),
    .beat_parity     (engine_beat.parity),
    .beat_channel    (engine_beat.channel),
    .beat_reference  (reference_delay[BEAT_DELAY-2]),
    .input_word      (input_word),
    .output_word     (output_word),
    .window_end      (window_end),
    .window_complete (window_complete),
    .window_parity   (window_parity),
    .window_channel  (window_channel),
    .abs_error       (abs_error),
    .pass_start      (pass_start_late),
    .pass_channel    (commit_channel),
    .pass_active     (pass_active),
    .pass_read       (pass_read),
    .pass_address    (pass_address),
    .pass_done       (pass_done),
    .ring_home       (ring_home),
    .sum_kind        (sum_kind),
    .sum_value       (sum_value),
    .gradient_select (gradient_select),
    .gradient_value  (gradient_value)
  );

  totals_bank u_totals (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .commit_start    (totals_start),
    .commit_channel  (commit_channel),
    .commit_done     (totals_done),
    .ring_home       (ring_home),
    .sum_kind        (sum_kind),
    .sum_value       (sum_value),
    .snapshot_request(snapshot_request),
    .snapshot_channel(snapshot_channel),
    .snapshot_clear  (snapshot_clear),
    .snapshot_done   (snapshot_done),
    .total_select    (total_select),
    .total_value     (total_value),
    .saturation_clear(saturation_clear),
    .saturated       (totals_saturated)
  );

  tap_sequencer u_taps (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (taps_start),
    .start_channel  (commit_channel),
    .mu             (mu),
    .done           (taps_done),
    .gradient_select(gradient_select),
    .gradient_value (gradient_value),
    .burst_request  (burst_request),
    .burst_grant    (burst_grant),
    .burst_valid    (burst_valid),
    .burst_last     (burst_last),
    .burst_address  (burst_address),
    .burst_data     (burst_data)
  );

endmodule
