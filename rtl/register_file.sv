// Core register file

module register_file
  import weaver_pkg::*;
#(
  localparam int ABS_ERROR_BITS = REF_BITS + 2 + $clog2(WINDOW_WORDS)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     request_toggle,
  input  logic                                     request_write,
  input  logic [APB_ADDR_BITS-3:0]                 request_address,
  input  logic [CFG_DATA_BITS-1:0]                 request_data,
  output logic                                     acknowledge_toggle,
  output logic [31:0]                              response_data,
  output logic                                     core_ready,

  output logic [CHANNELS-1:0]                      arm,
  output logic [CHANNELS-1:0]                      auto_rearm,
  output logic [CHANNELS-1:0]                      tap_update,
  output logic [3:0]                               mu,
  output logic [REF_BITS-1:0]                      threshold,

  input  logic [CHANNELS-1:0]                      fifo_overflow,
  input  logic [CHANNELS-1:0]                      fifo_underflow,
  input  logic [CHANNELS-1:0]                      totals_saturated,
  output logic [CHANNELS-1:0]                      saturation_clear,
  input  logic [CHANNELS-1:0][3:0]                 channel_status,
  input  logic [CHANNELS-1:0][STAMP_BITS-1:0]      stamps,

  input  logic                                     stream_error,
  input  logic                                     window_committed,
  input  logic                                     window_discarded,
  input  logic                                     abs_write,
  input  logic [1:0]                               abs_channel,
  input  logic [ABS_ERROR_BITS-1:0]                abs_value,

  output logic                                     snapshot_request,
  output logic [1:0]                               snapshot_channel,
  output logic                                     snapshot_clear,
  input  logic                                     snapshot_done,
  output logic [$clog2(TOTALS)-1:0]                total_select,
  input  logic [TOTAL_BITS-1:0]                    total_value,

  output logic [CHANNELS-1:0]                      coefficient_request,
  output logic                                     coefficient_write,
  output logic                                     coefficient_add,
  output logic [CFG_ADDR_BITS-1:0]                 coefficient_address,
  output logic [CFG_DATA_BITS-1:0]                 coefficient_data,
  input  logic [CHANNELS-1:0]                      coefficient_done,
  input  logic [CHANNELS-1:0][CFG_DATA_BITS-1:0]   coefficient_read_data
);

  localparam int WORD_BITS = APB_ADDR_BITS - 2;
  localparam int COUNTER_BITS = 16;

  localparam logic [WORD_BITS-1:0] ARM_WORD = 'h010;
  localparam logic [WORD_BITS-1:0] CONTROL_WORD = 'h011;
  localparam logic [WORD_BITS-1:0] THRESHOLD_WORD = 'h012;
  localparam logic [WORD_BITS-1:0] STATUS_WORD = 'h013;
  localparam logic [WORD_BITS-1:0] CHANNEL_STATE_WORD = 'h014;
  localparam logic [WORD_BITS-1:0] STREAM_ERRORS_WORD = 'h015;
  localparam logic [WORD_BITS-1:0] WINDOW_COUNT_WORD = 'h016;
  localparam logic [WORD_BITS-1:0] SNAPSHOT_WORD = 'h024;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    FETCH,
    READ,
    RESPOND,
    COEF_WAIT,
    SNAPSHOT_WAIT
  } access_state_t;

  access_state_t state;

  // Synchronize the request toggle
  logic request_sync;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  // Capture the held request
  logic command_write;
  logic [WORD_BITS-1:0] command_word;
  logic [CFG_DATA_BITS-1:0] command_data;
  logic new_request;

  assign new_request = state == IDLE && request_sync != acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (new_request) begin
      command_write <= request_write;
      command_word <= request_address;
      command_data <= request_data;
    end
  end

  // Decode the command
  logic coefficient_access;
  logic [1:0] coefficient_channel;
  logic abs_hit;
  logic stamp_hit;
  logic total_hit;
  logic [1:0] stamp_channel;
  logic register_write;

  assign coefficient_access = command_word[WORD_BITS-1:8] == 2'b01;
  assign coefficient_channel = command_word[6:5];
  assign abs_hit = command_word >= 'h018 && command_word <= 'h01B;
  assign stamp_hit = command_word >= 'h01C && command_word <= 'h023;
  assign total_hit = command_word >= 'h040 && command_word <= 'h067;
  assign stamp_channel = command_word[2:1] + 2'd2;
  assign total_select = command_word[$clog2(TOTALS):1];
  assign register_write = state == EXECUTE && command_write && !coefficient_access;

  // Step through the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (coefficient_access) begin
            state <= COEF_WAIT;
          end else if (command_write && command_word == SNAPSHOT_WORD) begin
            state <= SNAPSHOT_WAIT;
          end else if (command_write) begin
            state <= IDLE;
          end else begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= READ;
        end
        READ: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= IDLE;
        end
        COEF_WAIT: begin
          if (coefficient_done[coefficient_channel]) begin
            state <= IDLE;
          end
        end
        SNAPSHOT_WAIT: begin
          if (snapshot_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer the request
  logic answer;
  logic [31:0] read_value;
  logic [31:0] read_value_held;
  logic [CFG_DATA_BITS-1:0] coefficient_value;
  logic coefficient_unsigned;

  assign answer = (state == EXECUTE && command_write && !coefficient_access && command_word != SNAPSHOT_WORD)
                  || state == RESPOND
                  || (state == COEF_WAIT && coefficient_done[coefficient_channel])
                  || (state == SNAPSHOT_WAIT && snapshot_done);
  assign coefficient_value = coefficient_read_data[coefficient_channel];
  assign coefficient_unsigned = command_word[4:2] == 3'b001;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
      response_data <= '0;
    end else if (answer) begin
      acknowledge_toggle <= !acknowledge_toggle;
      if (state == COEF_WAIT && !command_write) begin
        response_data <= {{16{coefficient_value[15] && !coefficient_unsigned}}, coefficient_value};
      end else if (state == RESPOND) begin
        response_data <= read_value_held;
      end else begin
        response_data <= '0;
      end
    end
  end

  // Flag the core as ready one cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Send a coefficient access to the channel as one registered pulse. The
  // channel holds it until its port is free and reports it done, and the
  // command stays stable until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_request <= '0;
    end else begin
      coefficient_request <= '0;
      if (state == EXECUTE && coefficient_access) begin
        coefficient_request[coefficient_channel] <= 1'b1;
      end
    end
  end

  assign coefficient_write = command_write;
  assign coefficient_add = command_word[7];
  assign coefficient_address = command_word[4:0];
  assign coefficient_data = command_data;

  // Request a snapshot of the totals
  assign snapshot_request = state == SNAPSHOT_WAIT;
  assign snapshot_channel = command_data[1:0];
  assign snapshot_clear = command_data[8];

  logic [1:0] last_snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_snapshot <= '0;
    end else if (state == SNAPSHOT_WAIT && snapshot_done) begin
      last_snapshot <= snapshot_channel;
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_rearm <= '0;
      tap_update <= '1;
      mu <= 4'd6;
      threshold <= '0;
    end else if (register_write && command_word == CONTROL_WORD) begin
      auto_rearm <= command_data[3:0];
      tap_update <= command_data[7:4];
      mu <= command_data[11:8];
    end else if (register_write && command_word == THRESHOLD_WORD) begin
      threshold <= command_data;
    end
  end

  // Pulse the arm bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= '0;
    end else if (register_write && command_word == ARM_WORD) begin
      arm <= command_data[CHANNELS-1:0];
    end else begin
      arm <= '0;
    end
  end

  // Collect sticky status, where a new event wins over a clear in the same cycle
  logic [CHANNELS-1:0] overflow_seen;
  logic [CHANNELS-1:0] underflow_seen;
  logic status_write;

  assign status_write = register_write && command_word == STATUS_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      underflow_seen <= '0;
    end else if (status_write) begin
      overflow_seen <= (overflow_seen & ~command_data[3:0]) | fifo_overflow;
      underflow_seen <= (underflow_seen & ~command_data[7:4]) | fifo_underflow;
    end else begin
      overflow_seen <= overflow_seen | fifo_overflow;
      underflow_seen <= underflow_seen | fifo_underflow;
    end
  end

  assign saturation_clear = status_write ? command_data[11:8] : '0;

  // Count stream errors and windows. An event in the cycle of a clearing
  // write is counted after the clear.
  logic [COUNTER_BITS-1:0] stream_errors;
  logic [COUNTER_BITS-1:0] windows_committed;
  logic [COUNTER_BITS-1:0] windows_discarded;
  logic clear_errors;
  logic clear_windows;

  assign clear_errors = register_write && command_word == STREAM_ERRORS_WORD;
  assign clear_windows = register_write && command_word == WINDOW_COUNT_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_errors <= '0;
    end else if (clear_errors) begin
      stream_errors <= COUNTER_BITS'(stream_error);
    end else if (stream_error && stream_errors != '1) begin
      stream_errors <= stream_errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_committed <= '0;
    end else if (clear_windows) begin
      windows_committed <= COUNTER_BITS'(window_committed);
    end else if (window_committed && windows_committed != '1) begin
      windows_committed <= windows_committed + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_discarded <= '0;
    end else if (clear_windows) begin
      windows_discarded <= COUNTER_BITS'(window_discarded);
    end else if (window_discarded && windows_discarded != '1) begin
      windows_discarded <= windows_discarded + 1'b1;
    end
  end

  // Keep the error magnitude of each channel's last complete window
  logic [CHANNELS-1:0][ABS_ERROR_BITS-1:0] abs_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abs_errors <= '0;
    end else if (abs_write) begin
      abs_errors[abs_channel] <= abs_value;
    end
  end

  // Read in steps. The wide selects of the stamps and |e| sums end in
  // registers of their own at the end of EXECUTE, with the hit flags, and a
  // snapshot total takes two registered steps in the totals bank, which
  // FETCH waits for. READ then selects among registers only, because the
  // sources lie across the whole die.
  logic [STAMP_BITS-1:0] stamp_held;
  logic [ABS_ERROR_BITS-1:0] abs_held;
  logic read_control;
  logic read_threshold;
  logic read_status;
  logic read_channel_state;
  logic read_stream_errors;
  logic read_window_count;
  logic read_abs;
  logic read_stamp_low;
  logic read_stamp_high;
  logic read_snapshot;
  logic read_total_low;
  logic read_total_high;

  always_ff @(posedge clk) begin
    stamp_held <= stamps[stamp_channel];
    abs_held <= abs_errors[command_word[1:0]];
    read_control <= command_word == CONTROL_WORD;
    read_threshold <= command_word == THRESHOLD_WORD;
    read_status <= command_word == STATUS_WORD;
    read_channel_state <= command_word == CHANNEL_STATE_WORD;
    read_stream_errors <= command_word == STREAM_ERRORS_WORD;
    read_window_count <= command_word == WINDOW_COUNT_WORD;
    read_abs <= abs_hit;
    read_stamp_low <= stamp_hit && !command_word[0];
    read_stamp_high <= stamp_hit && command_word[0];
    read_snapshot <= command_word == SNAPSHOT_WORD;
    read_total_low <= total_hit && !command_word[0];
    read_total_high <= total_hit && command_word[0];
  end

  always_comb begin
    read_value = '0;
    if (read_control) begin
      read_value = {20'd0, mu, tap_update, auto_rearm};
    end
    if (read_threshold) begin
      read_value = {16'd0, threshold};
    end
    if (read_status) begin
      read_value = {20'd0, totals_saturated, underflow_seen, overflow_seen};
    end
    if (read_channel_state) begin
      read_value = {16'd0, channel_status};
    end
    if (read_stream_errors) begin
      read_value = {16'd0, stream_errors};
    end
    if (read_window_count) begin
      read_value = {windows_discarded, windows_committed};
    end
    if (read_abs) begin
      read_value = 32'(abs_held);
    end
    if (read_stamp_low) begin
      read_value = stamp_held[31:0];
    end
    if (read_stamp_high) begin
      read_value = {16'd0, stamp_held[STAMP_BITS-1:32]};
    end
    if (read_snapshot) begin
      read_value = {30'd0, last_snapshot};
    end
    if (read_total_low) begin
      read_value = total_value[31:0];
    end
    if (read_total_high) begin
      read_value = {{16{total_value[TOTAL_BITS-1]}}, total_value[TOTAL_BITS-1:32]};
    end
  end

  always_ff @(posedge clk) begin
    read_value_held <= read_value;
  end

endmodule
