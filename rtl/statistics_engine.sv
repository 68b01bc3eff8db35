// Error and statistics engine

module statistics_engine
  import weaver_pkg::*;
  import arith_pkg::*;
#(
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_WORDS),
  localparam int GRADIENT_BITS = ADC_BITS + 1 + WINDOW_ADDR_BITS,
  localparam int GRADIENT_INDEX_BITS = $clog2(LANES * TAPS),
  localparam int ABS_ERROR_BITS = REF_BITS + 2 + WINDOW_ADDR_BITS
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [REF_BITS-1:0]                       threshold,

  input  logic                                      prefetch,
  input  logic                                      beat_valid,
  input  logic                                      beat_first,
  input  logic                                      beat_input_read,
  input  logic                                      beat_end,
  input  logic                                      beat_complete,
  input  logic                                      beat_parity,
  input  logic [1:0]                                beat_channel,
  input  logic [REF_WORD_BITS-1:0]                  beat_reference,

  input  logic [ADC_WORD_BITS-1:0]                  input_word,
  input  logic [REF_WORD_BITS-1:0]                  output_word,

  output logic                                      window_end,
  output logic                                      window_complete,
  output logic                                      window_parity,
  output logic [1:0]                                window_channel,
  output logic [ABS_ERROR_BITS-1:0]                 abs_error,

  input  logic                                      pass_start,
  input  logic [1:0]                                pass_channel,
  output logic                                      pass_active,
  output logic [CHANNELS-1:0]                       pass_read,
  output logic [WINDOW_ADDR_BITS-1:0]               pass_address,
  output logic                                      pass_done,

  output logic                                      ring_home,
  input  logic [2:0]                                sum_kind,
  output logic [TOTAL_BITS-1:0]                     sum_value,
  input  logic [GRADIENT_INDEX_BITS-1:0]            gradient_select,
  output logic [GRADIENT_BITS-1:0]                  gradient_value
);

  localparam int COUNT_BITS = WINDOW_ADDR_BITS + 1;
  localparam int SUM_X_BITS = ADC_BITS + WINDOW_ADDR_BITS;
  localparam int SUM_R_BITS = REF_BITS + WINDOW_ADDR_BITS;
  localparam int SQUARE_BITS = 2 * REF_BITS - 1;
  localparam int SUM_RR_BITS = SQUARE_BITS + WINDOW_ADDR_BITS;
  localparam int PRODUCT_BITS = ADC_BITS + REF_BITS;
  localparam int SUM_XR_BITS = PRODUCT_BITS + WINDOW_ADDR_BITS;
  localparam int ERROR_BITS = REF_BITS + 1;
  localparam int PAIR_SUM_BITS = REF_BITS + 1;
  localparam int DIGITS = ADC_BITS / 2;
  localparam int MULTIPLE_BITS = REF_BITS + 1;
  localparam int WINDOW_SAMPLES = TAPS + 3;
  localparam int FIRST_SAMPLE = LANES + CENTER - (TAPS - 1);
  localparam int PASS_BITS = WINDOW_ADDR_BITS + 2;
  localparam logic [PASS_BITS-1:0] PASS_LAST = '1;

  typedef logic [PRODUCT_BITS-1:0] product_row_t;
  typedef logic [SQUARE_BITS-1:0] square_row_t;

  // Sum the offsets that replace the sign extension of the Booth rows
  function automatic product_row_t booth_correction();
    product_row_t correction;
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction = correction - (product_row_t'(1) << (MULTIPLE_BITS - 1 + 2 * digit));
    end
    return correction;
  endfunction

  localparam product_row_t CORRECTION = booth_correction();

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       complete;
    logic       parity;
    logic [1:0] channel;
  } beat_info_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } pass_info_t;

  // Delay each beat to meet its memory words
  beat_info_t stage2;
  beat_info_t stage3;
  beat_info_t stage4;
  beat_info_t stage5;
  beat_info_t stage6;
  logic input_read2;
  logic input_read3;
  logic prefetch2;
  logic [REF_WORD_BITS-1:0] reference2;
  logic [REF_WORD_BITS-1:0] reference3;
  logic [REF_WORD_BITS-1:0] reference4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage6 <= '0;
      input_read2 <= 1'b0;
      input_read3 <= 1'b0;
      prefetch2 <= 1'b0;
    end else begin
      stage2 <= {beat_valid, beat_first, beat_end, beat_complete, beat_parity, beat_channel};
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
      input_read2 <= beat_input_read;
      input_read3 <= input_read2;
      prefetch2 <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    reference2 <= beat_reference;
    reference3 <= reference2;
    reference4 <= reference3;
  end

  // Step through a statistics pass, one lane of one word per cycle. The
  // first word's lane 0 reaches the sums six cycles after its read, so
  // the pass starts when lane 2 is at the head of the rotating sums.
  logic [1:0] ring_lane;
  logic pass_pending;
  logic [PASS_BITS-1:0] pass_count;
  logic [1:0] pass_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_lane <= '0;
      pass_pending <= 1'b0;
      pass_active <= 1'b0;
      pass_count <= '0;
      pass_owner <= '0;
    end else begin
      ring_lane <= ring_lane + 1'b1;
      if (pass_start) begin
        pass_pending <= 1'b1;
        pass_owner <= pass_channel;
      end else if (pass_pending && ring_lane == 2'd1) begin
        pass_pending <= 1'b0;
        pass_active <= 1'b1;
        pass_count <= '0;
      end else if (pass_active) begin
        pass_active <= pass_count != PASS_LAST;
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  assign ring_home = ring_lane == '0;

  always_comb begin
    pass_read = '0;
    pass_read[pass_owner] = pass_active;
  end

  assign pass_address = pass_count[PASS_BITS-1:2];

  pass_info_t pass1;
  pass_info_t pass2;
  pass_info_t pass3;
  pass_info_t pass4;
  pass_info_t pass5;
  pass_info_t pass6;
  logic [1:0] pass_lane1;
  logic [1:0] pass_lane2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1 <= '0;
      pass2 <= '0;
      pass3 <= '0;
      pass4 <= '0;
      pass5 <= '0;
      pass6 <= '0;
      pass_done <= 1'b0;
    end else begin
      pass1 <= {pass_active, pass_count[PASS_BITS-1:2] == '0, pass_count == PASS_LAST};
      pass2 <= pass1;
      pass3 <= pass2;
      pass4 <= pass3;
      pass5 <= pass4;
      pass6 <= pass5;
      pass_done <= pass6.valid && pass6.last;
    end
  end

  always_ff @(posedge clk) begin
    pass_lane1 <= pass_count[1:0];
    pass_lane2 <= pass_lane1;
  end

  // Shift the three-word input window. A prefetch starts a stream with
  // zeros before word 0, and the last beat shifts in zeros after word 255.
  logic [ADC_WORD_BITS-1:0] window_previous;
  logic [ADC_WORD_BITS-1:0] window_current;
  logic [ADC_WORD_BITS-1:0] window_next;
  logic [OUT_WORD_BITS-1:0] output4;

  always_ff @(posedge clk) begin
    if (prefetch2) begin
      window_previous <= '0;
      window_current <= '0;
      window_next <= input_word;
    end else if (stage3.valid) begin
      window_previous <= window_current;
      window_current <= window_next;
      window_next <= input_read3 ? input_word : '0;
    end
  end

  always_ff @(posedge clk) begin
    output4 <= output_word[OUT_WORD_BITS-1:0];
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [3*LANES-1:0][ADC_BITS-1:0] window_samples;
  // verilator lint_on UNUSEDSIGNAL

  assign window_samples = {window_next, window_current, window_previous};

  // Negate each regressor ahead of the error, so that the sign only selects
  localparam int OPERAND_BITS = ADC_BITS + 1;

  logic [WINDOW_SAMPLES-1:0][OPERAND_BITS-1:0] positive4;
  logic [WINDOW_SAMPLES-1:0][OPERAND_BITS-1:0] negated4;

  for (genvar i = 0; i < WINDOW_SAMPLES; i++) begin : g_sample
    assign positive4[i] = OPERAND_BITS'($signed(window_samples[FIRST_SAMPLE + i]));
    assign negated4[i] = -positive4[i];
  end

  // Form the error of every lane and register sign(e) times each regressor.
  // The accumulators then add a registered operand and nothing else, since
  // the sign fans out to every tap of its lane.
  logic [LANES-1:0] negative5;
  logic [LANES-1:0][REF_BITS-1:0] folded5;
  logic [LANES*TAPS-1:0][OPERAND_BITS-1:0] operands5;
  logic [LANES*TAPS-1:0][GRADIENT_BITS-1:0] gradients;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [REF_BITS-1:0] reference4_lane;
    logic signed [OUT_BITS-1:0] output4_lane;
    logic signed [ERROR_BITS-1:0] error4;
    logic nonzero4;

    assign reference4_lane = reference4[k*REF_BITS +: REF_BITS];
    assign output4_lane = output4[k*OUT_BITS +: OUT_BITS];
    assign error4 = ERROR_BITS'(output4_lane) - ERROR_BITS'(reference4_lane);
    assign nonzero4 = ERROR_BITS'(output4_lane) != ERROR_BITS'(reference4_lane);

    // Keep e xor sign, which gives |e| once the sign is added back
    always_ff @(posedge clk) begin
      negative5[k] <= error4[ERROR_BITS-1];
      folded5[k] <= error4[REF_BITS-1:0] ^ {REF_BITS{error4[ERROR_BITS-1]}};
    end

    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      localparam int SAMPLE = k + TAPS - 1 - j;

      logic signed [GRADIENT_BITS-1:0] operand_wide;

      always_ff @(posedge clk) begin
        if (!nonzero4) begin
          operands5[k*TAPS+j] <= '0;
        end else if (error4[ERROR_BITS-1]) begin
          operands5[k*TAPS+j] <= negated4[SAMPLE];
        end else begin
          operands5[k*TAPS+j] <= positive4[SAMPLE];
        end
      end

      assign operand_wide = GRADIENT_BITS'($signed(operands5[k*TAPS+j]));

      // Load the first term rather than clear the sum, so that the widely
      // fanned-out first flag selects after the adder and not ahead of it
      always_ff @(posedge clk) begin
        if (stage5.valid && stage5.first) begin
          gradients[k*TAPS+j] <= operand_wide;
        end else if (stage5.valid) begin
          gradients[k*TAPS+j] <= gradients[k*TAPS+j] + operand_wide;
        end
      end
    end
  end

  // Sum |e| over pairs of lanes, then over the window
  logic [PAIR_SUM_BITS-1:0] abs_low6;
  logic [PAIR_SUM_BITS-1:0] abs_high6;
  logic [ABS_ERROR_BITS-1:0] abs_base;

  always_ff @(posedge clk) begin
    abs_low6 <= PAIR_SUM_BITS'(folded5[0]) + PAIR_SUM_BITS'(folded5[1])
              + PAIR_SUM_BITS'(negative5[0]) + PAIR_SUM_BITS'(negative5[1]);
    abs_high6 <= PAIR_SUM_BITS'(folded5[2]) + PAIR_SUM_BITS'(folded5[3])
               + PAIR_SUM_BITS'(negative5[2]) + PAIR_SUM_BITS'(negative5[3]);
  end

  assign abs_base = stage6.first ? '0 : abs_error;

  always_ff @(posedge clk) begin
    if (stage6.valid) begin
      abs_error <= abs_base + ABS_ERROR_BITS'(abs_low6) + ABS_ERROR_BITS'(abs_high6);
    end
  end

  // Report the end of the window once its last sums are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else begin
      window_end <= stage6.valid && stage6.last;
    end
  end

  always_ff @(posedge clk) begin
    window_complete <= stage6.complete;
    window_parity <= stage6.parity;
    window_channel <= stage6.channel;
  end

  // Pass stage 3: hold the pass word
  logic [ADC_WORD_BITS-1:0] pass_input3;
  logic [REF_WORD_BITS-1:0] pass_output3;
  logic [1:0] pass_lane3;

  always_ff @(posedge clk) begin
    pass_input3 <= input_word;
    pass_output3 <= output_word;
    pass_lane3 <= pass_lane2;
  end

  // Pass stage 4: take one lane and |r|
  logic signed [ADC_BITS-1:0] sample3;
  logic signed [REF_BITS-1:0] reference3_pass;
  logic [REF_BITS-1:0] magnitude3;
  logic signed [ADC_BITS-1:0] sample4;
  logic signed [REF_BITS-1:0] reference4_pass;
  logic [REF_BITS-1:0] magnitude4;

  assign sample3 = pass_input3[pass_lane3*ADC_BITS +: ADC_BITS];
  assign reference3_pass = pass_output3[pass_lane3*REF_BITS +: REF_BITS];
  assign magnitude3 = reference3_pass[REF_BITS-1] ? REF_BITS'(-reference3_pass) : reference3_pass;

  always_ff @(posedge clk) begin
    sample4 <= sample3;
    reference4_pass <= reference3_pass;
    magnitude4 <= magnitude3;
  end

  // Pass stage 5: compress the partial products of |r|^2 to a carry-save pair
  square_row_t [REF_BITS-1:0] square_rows;
  square_row_t [1:0] square_pair;
  square_row_t [1:0] square_pair5;

  for (genvar i = 0; i < REF_BITS; i++) begin : g_square_row
    for (genvar bit_index = 0; bit_index < SQUARE_BITS; bit_index++) begin : g_bit
      if (bit_index == 2 * i) begin : g_diagonal
        assign square_rows[i][bit_index] = magnitude4[i];
      end else if (bit_index > 2 * i + 1 && bit_index - i - 1 < REF_BITS) begin : g_pair
        assign square_rows[i][bit_index] = magnitude4[i] & magnitude4[bit_index-i-1];
      end else begin : g_zero
        assign square_rows[i][bit_index] = 1'b0;
      end
    end
  end

  carry_save_tree #(
    .WIDTH  (SQUARE_BITS),
    .INPUTS (REF_BITS),
    .LEVELS (levels_to_pair(REF_BITS)),
    .OUTPUTS(2)
  ) u_square_tree (
    .rows_in (square_rows),
    .rows_out(square_pair)
  );

  // Pass stage 5: compress the radix-4 Booth rows of x*r to a carry-save pair
  product_row_t [DIGITS:0] product_rows;
  product_row_t [1:0] product_pair;
  product_row_t [1:0] product_pair5;
  booth_t digit;
  logic [MULTIPLE_BITS-1:0] multiple;

  always_comb begin
    product_rows[DIGITS] = CORRECTION;
    for (int d = 0; d < DIGITS; d++) begin
      digit = booth_digit(sample4[2*d+1], sample4[2*d], (d == 0) ? 1'b0 : sample4[2*d-1]);
      multiple = ({MULTIPLE_BITS{digit.times_one}} & {reference4_pass[REF_BITS-1], reference4_pass})
               | ({MULTIPLE_BITS{digit.times_two}} & {reference4_pass, 1'b0});
      multiple = multiple ^ {MULTIPLE_BITS{digit.negate}};
      product_rows[d] = product_row_t'({~multiple[MULTIPLE_BITS-1], multiple[MULTIPLE_BITS-2:0]}) << (2 * d);
      product_rows[DIGITS][2*d] = digit.negate;
    end
  end

  carry_save_tree #(
    .WIDTH  (PRODUCT_BITS),
    .INPUTS (DIGITS + 1),
    .LEVELS (levels_to_pair(DIGITS + 1)),
    .OUTPUTS(2)
  ) u_product_tree (
    .rows_in (product_rows),
    .rows_out(product_pair)
  );

  logic signed [ADC_BITS-1:0] sample5;
  logic signed [REF_BITS-1:0] reference5_pass;
  logic include5;

  always_ff @(posedge clk) begin
    square_pair5 <= square_pair;
    product_pair5 <= product_pair;
    sample5 <= sample4;
    reference5_pass <= reference4_pass;
    include5 <= pass4.valid && magnitude4 >= threshold;
  end

  // Pass stage 6: resolve the products and zero the terms of samples
  // under the threshold
  logic [SQUARE_BITS-1:0] square_sum5;
  logic [PRODUCT_BITS-1:0] product_sum5;
  logic [SQUARE_BITS-1:0] square6;
  logic [PRODUCT_BITS-1:0] product6;
  logic [ADC_BITS-1:0] sample6;
  logic [REF_BITS-1:0] reference6_pass;
  logic include6;

  assign square_sum5 = square_pair5[0] + square_pair5[1];
  assign product_sum5 = product_pair5[0] + product_pair5[1];

  always_ff @(posedge clk) begin
    square6 <= include5 ? square_sum5 : '0;
    product6 <= include5 ? product_sum5 : '0;
    sample6 <= include5 ? sample5 : '0;
    reference6_pass <= include5 ? reference5_pass : '0;
    include6 <= include5;
  end

  // Pass stage 7: add into the sums. Each sum is a ring of four lane slots
  // that turns every cycle, and the head slot is the lane of the stage 5
  // term, so one adder serves all four lanes and no slot needs a hold mux.
  logic [LANES-1:0][COUNT_BITS-1:0] count_ring;
  logic [LANES-1:0][SUM_X_BITS-1:0] sum_x_ring;
  logic [LANES-1:0][SUM_R_BITS-1:0] sum_r_ring;
  logic [LANES-1:0][SUM_RR_BITS-1:0] sum_rr_ring;
  logic [LANES-1:0][SUM_XR_BITS-1:0] sum_xr_ring;
  logic clear6;

  assign clear6 = pass6.valid && pass6.first;

  logic [COUNT_BITS-1:0] count_term;
  logic [SUM_X_BITS-1:0] sum_x_term;
  logic [SUM_R_BITS-1:0] sum_r_term;
  logic [SUM_RR_BITS-1:0] sum_rr_term;
  logic [SUM_XR_BITS-1:0] sum_xr_term;

  assign count_term = COUNT_BITS'(include6);
  assign sum_x_term = {{(SUM_X_BITS - ADC_BITS){sample6[ADC_BITS-1]}}, sample6};
  assign sum_r_term = {{(SUM_R_BITS - REF_BITS){reference6_pass[REF_BITS-1]}}, reference6_pass};
  assign sum_rr_term = SUM_RR_BITS'(square6);
  assign sum_xr_term = {{(SUM_XR_BITS - PRODUCT_BITS){product6[PRODUCT_BITS-1]}}, product6};

  always_ff @(posedge clk) begin
    count_ring <= {clear6 ? count_term : count_ring[0] + count_term, count_ring[LANES-1:1]};
    sum_x_ring <= {clear6 ? sum_x_term : sum_x_ring[0] + sum_x_term, sum_x_ring[LANES-1:1]};
    sum_r_ring <= {clear6 ? sum_r_term : sum_r_ring[0] + sum_r_term, sum_r_ring[LANES-1:1]};
    sum_rr_ring <= {clear6 ? sum_rr_term : sum_rr_ring[0] + sum_rr_term, sum_rr_ring[LANES-1:1]};
    sum_xr_ring <= {clear6 ? sum_xr_term : sum_xr_ring[0] + sum_xr_term, sum_xr_ring[LANES-1:1]};
  end

  // Read the head of one ring, widened to a total
  always_comb begin
    case (sum_kind)
      3'd0: sum_value = TOTAL_BITS'(count_ring[0]);
      3'd1: sum_value = {{(TOTAL_BITS - SUM_X_BITS){sum_x_ring[0][SUM_X_BITS-1]}}, sum_x_ring[0]};
      3'd2: sum_value = {{(TOTAL_BITS - SUM_R_BITS){sum_r_ring[0][SUM_R_BITS-1]}}, sum_r_ring[0]};
      3'd3: sum_value = TOTAL_BITS'(sum_rr_ring[0]);
      default: sum_value = {{(TOTAL_BITS - SUM_XR_BITS){sum_xr_ring[0][SUM_XR_BITS-1]}}, sum_xr_ring[0]};
    endcase
  end

  assign gradient_value = gradients[gradient_select];

endmodule
