// Converter FIFO

module channel_fifo
  import weaver_pkg::*;
(
  input  logic                     dclk,
  input  logic                     dclk_rst_n,
  input  logic [ADC_WORD_BITS-1:0] adc_data,
  input  logic                     adc_valid,
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     restart,
  output logic [ADC_WORD_BITS-1:0] read_data,
  output logic                     read_valid,
  output logic                     overflow,
  output logic                     underflow
);

  localparam int ADDR_BITS = FIFO_PTR_BITS - 1;
  localparam logic [FIFO_PTR_BITS-1:0] FULL_GRAY = FIFO_PTR_BITS'(3) << (FIFO_PTR_BITS - 2);

  function automatic logic [FIFO_PTR_BITS-1:0] binary_to_gray(input logic [FIFO_PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR_BITS-1:0] gray_to_binary(input logic [FIFO_PTR_BITS-1:0] value);
    logic [FIFO_PTR_BITS-1:0] binary;
    binary[FIFO_PTR_BITS-1] = value[FIFO_PTR_BITS-1];
    for (int bit_index = FIFO_PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ value[bit_index];
    end
    return binary;
  endfunction

  // Capture on the falling edge of dclk
  logic [ADC_WORD_BITS-1:0] capture_data;
  logic capture_valid;

  // The converter launches on the rising edge, so the falling edge leaves hold margin for any dclk insertion.
  always_ff @(negedge dclk) begin
    capture_data <= adc_data;
  end

  always_ff @(negedge dclk) begin
    if (!dclk_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_valid;
    end
  end

  // Write side fill, as seen through the read pointer's synchronizer
  logic [FIFO_PTR_BITS-1:0] write_pointer;
  logic [FIFO_PTR_BITS-1:0] write_gray;
  logic [FIFO_PTR_BITS-1:0] read_gray;
  logic [FIFO_PTR_BITS-1:0] read_gray_sync;
  logic write_full;
  logic restart_request;
  logic restart_request_sync;
  logic restart_acknowledge;
  logic dropping;
  logic write_enable;
  logic storage_write;
  logic overflow_event;
  logic overflow_toggle;

  sync_2ff #(
    .WIDTH(FIFO_PTR_BITS)
  ) u_sync_read_gray (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  sync_2ff u_sync_restart_request (
    .clk  (dclk),
    .rst_n(dclk_rst_n),
    .d    (restart_request),
    .q    (restart_request_sync)
  );

  // Compare the Gray codes for full, which keeps the subtract off the storage enables
  assign write_full = write_gray == (read_gray_sync ^ FULL_GRAY);

  // Drop every word from an overflow until the read side restarts, and
  // stop writing while it asks, so that it can empty the FIFO
  assign overflow_event = capture_valid & write_full & ~dropping & ~restart_request_sync;
  assign write_enable = capture_valid & ~write_full & ~dropping & ~restart_request_sync;

  // The slot at the write pointer is written on every cycle the FIFO is not full, whether the word is valid,
  // dropped or absent. Only a valid word moves the pointer, so the slot is otherwise overwritten later. This keeps
  // the 768 storage enables off the half-cycle path from the falling-edge capture register.
  assign storage_write = ~write_full;

  always_ff @(posedge dclk) begin
    if (!dclk_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b0;
      restart_acknowledge <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      write_pointer <= write_pointer + FIFO_PTR_BITS'(write_enable);
      write_gray <= binary_to_gray(write_pointer + FIFO_PTR_BITS'(write_enable));
      dropping <= (dropping | overflow_event) & ~restart_request_sync;
      restart_acknowledge <= restart_request_sync;
      overflow_toggle <= overflow_toggle ^ overflow_event;
    end
  end

  // Storage, written on the rising edge after capture
  logic [ADC_WORD_BITS-1:0] storage [FIFO_DEPTH];

  always_ff @(posedge dclk) begin
    if (storage_write) begin
      storage[write_pointer[ADDR_BITS-1:0]] <= capture_data;
    end
  end

  // Read side fill, as seen through the write pointer's synchronizer
  logic [FIFO_PTR_BITS-1:0] write_gray_sync;
  logic [FIFO_PTR_BITS-1:0] read_pointer;
  logic [FIFO_PTR_BITS-1:0] read_fill;
  logic read_empty;
  logic start_reached;
  logic restart_acknowledge_sync;
  logic overflow_seen;
  logic restart_now;
  logic take;
  logic pop;

  sync_2ff #(
    .WIDTH(FIFO_PTR_BITS)
  ) u_sync_write_gray (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  sync_2ff u_sync_restart_acknowledge (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (restart_acknowledge),
    .q    (restart_acknowledge_sync)
  );

  assign read_fill = gray_to_binary(write_gray_sync) - read_pointer;
  assign read_empty = read_gray == write_gray_sync;

  // Restart the FIFO as from reset after an overflow or on the top's
  // request. The read side stops at once and asks the write side to stop,
  // discards every word until the write side has answered and the FIFO is
  // empty, then waits for the start level again. The pointers move by one
  // word a cycle throughout, as the Gray synchronizers need.
  localparam logic [1:0] READ_RUN = 2'd0;
  localparam logic [1:0] READ_STOP = 2'd1;
  localparam logic [1:0] READ_ASK = 2'd2;
  localparam logic [1:0] READ_EMPTY = 2'd3;

  logic [1:0] read_state;

  assign restart_now = restart | overflow_seen;

  // Start one cycle after the start level is seen, then take a word every cycle until empty. The start level is
  // registered to keep the subtract off the read register enables.
  assign take = ~read_empty & (read_valid | start_reached) & (read_state == READ_RUN) & ~restart_now;
  assign pop = take | (~read_empty & (read_state != READ_RUN));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_state <= READ_RUN;
      restart_request <= 1'b0;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (restart_now) begin
            read_state <= READ_STOP;
          end
        end
        READ_STOP: begin
          if (!restart_acknowledge_sync) begin
            read_state <= READ_ASK;
            restart_request <= 1'b1;
          end
        end
        READ_ASK: begin
          if (restart_acknowledge_sync) begin
            read_state <= READ_EMPTY;
          end
        end
        default: begin
          if (read_empty) begin
            read_state <= READ_RUN;
            restart_request <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      start_reached <= 1'b0;
      read_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      read_pointer <= read_pointer + FIFO_PTR_BITS'(pop);
      read_gray <= binary_to_gray(read_pointer + FIFO_PTR_BITS'(pop));
      start_reached <= read_fill >= FIFO_PTR_BITS'(FIFO_START_FILL);
      read_valid <= take;
      underflow <= read_valid & read_empty;
    end
  end

  // Cycle 0: FIFO read register, loaded only with words the synchronized pointer covers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else if (take) begin
      read_data <= storage[read_pointer[ADDR_BITS-1:0]];
    end
  end

  // Overflow event into core_clk
  logic overflow_toggle_sync;
  logic overflow_level;

  sync_2ff u_sync_overflow (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (overflow_toggle),
    .q    (overflow_toggle_sync)
  );

  assign overflow_seen = overflow_toggle_sync ^ overflow_level;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_level <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_level <= overflow_toggle_sync;
      overflow <= overflow_seen;
    end
  end

endmodule
