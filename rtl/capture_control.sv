// Window capture control

module capture_control
  import weaver_pkg::*;
#(
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_WORDS)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [ADC_WORD_BITS-1:0]    cap_data,
  input  logic                        cap_valid,
  input  logic [OUT_WORD_BITS-1:0]    ddc_data,
  input  logic                        ddc_valid,
  input  logic                        fifo_overflow,
  input  logic                        fifo_underflow,
  input  logic                        clock_switch,
  input  logic                        restart_issued,
  input  logic                        coefficient_event,

  input  logic                        arm,
  input  logic                        auto_rearm,
  input  logic                        accept,
  input  logic                        commit_begin,
  input  logic                        finish,

  input  logic                        input_read,
  input  logic [WINDOW_ADDR_BITS-1:0] input_read_address,
  input  logic                        output_read,
  input  logic                        output_replace,
  input  logic [WINDOW_ADDR_BITS-1:0] output_read_address,
  input  logic [REF_WORD_BITS-1:0]    reference_word,
  input  logic                        any_input_read,
  input  logic                        any_output_read,

  output logic                        input_enable,
  output logic                        input_write,
  output logic [WINDOW_ADDR_BITS-1:0] input_address,
  output logic [63:0]                 input_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 input_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        output_enable,
  output logic                        output_write,
  output logic [WINDOW_ADDR_BITS-1:0] output_address,
  output logic [63:0]                 output_write_data,
  input  logic [63:0]                 output_read_data,

  output logic [ADC_WORD_BITS-1:0]    input_word,
  output logic [REF_WORD_BITS-1:0]    output_word,
  output logic                        input_on_bus,
  output logic                        output_on_bus,

  output logic [2:0]                  state,
  output logic                        bad,
  output logic [STAMP_BITS-1:0]       stamp
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] HELD = 3'd2;
  localparam logic [2:0] ACCUMULATE = 3'd3;
  localparam logic [2:0] COMMIT = 3'd4;

  localparam int COUNT_BITS = WINDOW_ADDR_BITS + 1;
  localparam int HALF_BITS = STAMP_BITS / 2;
  localparam int PENDING_BITS = 4;
  localparam int QUIET_BITS = 4;
  localparam logic [QUIET_BITS-1:0] QUIET_CYCLES = QUIET_BITS'(8);

  // Count valid words since reset. The low half's carry is registered, so
  // the upper half takes it a cycle late and no path ripples through all
  // 48 bits.
  logic [HALF_BITS-1:0] count_low;
  logic [HALF_BITS-1:0] count_high;
  logic count_carry;
  logic [PENDING_BITS-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= 1'b0;
      pending <= '0;
    end else begin
      if (cap_valid) begin
        count_low <= count_low + 1'b1;
      end
      count_carry <= cap_valid && count_low == '1;
      if (count_carry) begin
        count_high <= count_high + 1'b1;
      end
      pending <= pending + PENDING_BITS'(cap_valid) - PENDING_BITS'(ddc_valid);
    end
  end

  // Fill both memories by valid-word index
  logic [COUNT_BITS-1:0] input_count;
  logic [COUNT_BITS-1:0] output_count;
  logic [PENDING_BITS-1:0] skip;
  logic capturing;
  logic write_input;
  logic first_word;
  logic write_output;
  logic window_full;

  assign capturing = state == CAPTURE;
  assign write_input = capturing && cap_valid && !input_count[WINDOW_ADDR_BITS];
  assign first_word = write_input && input_count == '0;
  assign write_output = capturing && ddc_valid && input_count != '0 && skip == '0 && !output_count[WINDOW_ADDR_BITS];
  assign window_full = input_count[WINDOW_ADDR_BITS] && output_count[WINDOW_ADDR_BITS];

  // Skip the output words still in flight from before the first input
  // word. A ddc word in the first word's own cycle is one of them.
  always_ff @(posedge clk) begin
    if (!capturing) begin
      input_count <= '0;
      output_count <= '0;
      skip <= '0;
    end else begin
      if (write_input) begin
        input_count <= input_count + 1'b1;
      end
      if (first_word) begin
        skip <= pending - PENDING_BITS'(ddc_valid);
      end else if (ddc_valid && input_count != '0 && skip != '0) begin
        skip <= skip - 1'b1;
      end
      if (write_output) begin
        output_count <= output_count + 1'b1;
      end
    end
  end

  // Latch the stamp of the window's first word a cycle later, from
  // registered copies of the flag and the count. Loaded in the first word's
  // own cycle, the enable ran from the state decode through the empty-window
  // compare to all 48 stamp flops and missed setup by 46.8 ps in channel 3
  // after routing (run 38).
  logic stamp_load;
  logic [STAMP_BITS-1:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_load <= 1'b0;
    end else begin
      stamp_load <= first_word;
    end
  end

  // Add any carry still on its way to the upper half
  always_ff @(posedge clk) begin
    word_count <= {count_high + HALF_BITS'(count_carry), count_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (stamp_load) begin
      stamp <= word_count;
    end
  end

  // Step through the window states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (window_full) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (accept) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (finish) begin
            state <= auto_rearm ? CAPTURE : IDLE;
          end else if (commit_begin) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          if (finish) begin
            state <= auto_rearm ? CAPTURE : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mark the window bad for any disturbance from 8 cycles before its
  // first word until the commit decision
  logic disturbance;
  logic [QUIET_BITS-1:0] quiet;

  assign disturbance = fifo_overflow || fifo_underflow || clock_switch || coefficient_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= QUIET_CYCLES;
    end else if (disturbance) begin
      quiet <= '0;
    end else if (quiet != QUIET_CYCLES) begin
      quiet <= quiet + 1'b1;
    end
  end

  // Hold the gap open from a FIFO event or a clock switch until the first
  // word after it. The FIFO stops reading when it flags an event or takes
  // the restart that a switch sends, so every word captured more than
  // GAP_CYCLES after that is read after the FIFO's restart.
  localparam int GAP_BITS = $clog2(GAP_CYCLES + 1);

  logic gap_open;
  logic restart_owed;
  logic [GAP_BITS-1:0] gap_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      restart_owed <= 1'b0;
      gap_wait <= '0;
    end else begin
      if (fifo_overflow || fifo_underflow || restart_issued) begin
        gap_wait <= GAP_BITS'(GAP_CYCLES);
      end else if (gap_wait != '0) begin
        gap_wait <= gap_wait - 1'b1;
      end
      if (clock_switch) begin
        restart_owed <= 1'b1;
      end else if (restart_issued) begin
        restart_owed <= 1'b0;
      end
      if (fifo_overflow || fifo_underflow || clock_switch) begin
        gap_open <= 1'b1;
      end else if (cap_valid && !restart_owed && gap_wait == '0) begin
        gap_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state == IDLE) || (state == COMMIT)) begin
      bad <= 1'b0;
    end else if (capturing && input_count == '0) begin
      bad <= first_word && (disturbance || gap_open || quiet != QUIET_CYCLES);
    end else if (disturbance) begin
      bad <= 1'b1;
    end
  end

  // Drive the memory pins, with a capture write ahead of a read
  assign input_enable = write_input || (!capturing && input_read);
  assign input_write = write_input;
  assign input_address = write_input ? input_count[WINDOW_ADDR_BITS-1:0] : input_read_address;
  assign input_write_data = {{(64 - ADC_WORD_BITS){1'b0}}, cap_data};
  // A stream beat reads y and writes r in its place, which the macro
  // does in one access, so the statistics pass can read r back later.
  assign output_enable = write_output || (!capturing && output_read);
  assign output_write = write_output || (!capturing && output_read && output_replace);
  assign output_address = write_output ? output_count[WINDOW_ADDR_BITS-1:0] : output_read_address;
  assign output_write_data = capturing ? {{(64 - OUT_WORD_BITS){1'b0}}, ddc_data} : reference_word;

  // Register the read data for the way west. Each word is held until the
  // next read of its memory returns, so a statistics pass can fetch a word
  // once and have it read four times.
  logic input_returned;
  logic output_returned;
  logic any_input_returned;
  logic any_output_returned;

  always_ff @(posedge clk) begin
    input_returned <= !capturing && input_read;
    output_returned <= !capturing && output_read;
    any_input_returned <= any_input_read;
    any_output_returned <= any_output_read;
  end

  always_ff @(posedge clk) begin
    if (input_returned) begin
      input_word <= input_read_data[ADC_WORD_BITS-1:0];
    end
    if (output_returned) begin
      output_word <= output_read_data;
    end
  end

  // Drive each word onto the shared read bus from its return until a read
  // of any other channel returns. The flags are reset, so that a word held
  // from before a reset never merges into another channel's read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_on_bus <= 1'b0;
      output_on_bus <= 1'b0;
    end else begin
      if (input_returned) begin
        input_on_bus <= 1'b1;
      end else if (any_input_returned) begin
        input_on_bus <= 1'b0;
      end
      if (output_returned) begin
        output_on_bus <= 1'b1;
      end else if (any_output_returned) begin
        output_on_bus <= 1'b0;
      end
    end
  end

endmodule
