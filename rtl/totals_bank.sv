// Window totals and snapshot

module totals_bank
  import weaver_pkg::*;
#(
  localparam int TOTAL_INDEX_BITS = $clog2(TOTALS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        commit_start,
  input  logic [1:0]                  commit_channel,
  output logic                        commit_done,
  input  logic                        ring_home,
  output logic [2:0]                  sum_kind,
  input  logic [TOTAL_BITS-1:0]       sum_value,

  input  logic                        snapshot_request,
  input  logic [1:0]                  snapshot_channel,
  input  logic                        snapshot_clear,
  output logic                        snapshot_done,
  input  logic [TOTAL_INDEX_BITS-1:0] total_select,
  output logic [TOTAL_BITS-1:0]       total_value,

  input  logic [CHANNELS-1:0]         saturation_clear,
  output logic [CHANNELS-1:0]         saturated
);

  localparam logic [TOTAL_INDEX_BITS-1:0] LAST_POSITION = TOTAL_INDEX_BITS'(TOTALS - 1);
  localparam logic [TOTAL_BITS-1:0] TOTAL_MAX = {1'b0, {(TOTAL_BITS - 1){1'b1}}};
  localparam logic [TOTAL_BITS-1:0] TOTAL_MIN = {1'b1, {(TOTAL_BITS - 1){1'b0}}};

  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    ROTATE
  } phase_t;

  phase_t phase;
  logic [1:0] channel;
  logic [TOTAL_INDEX_BITS-1:0] position;
  logic [TOTAL_BITS-1:0] addend;
  logic [CHANNELS-1:0] cleared;
  logic last_rotation;
  logic high_valid;
  logic write_valid;

  assign last_rotation = phase == ROTATE && position == LAST_POSITION;

  // Sequence one commit. The window sums turn past the engine's read port
  // lane by lane, so the ring holds totals in kind-major order (position
  // 4q + k for lane k and kind q) and the add waits until lane 0 is at the
  // head of the sums. commit_done follows the last read, two cycles ahead
  // of the last write. Only a snapshot can see the ring in that time, and
  // it waits for the writes. The next commit comes a statistics pass later.
  logic [1:0] lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      channel <= '0;
      position <= '0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= last_rotation;
      case (phase)
        IDLE: begin
          if (commit_start) begin
            phase <= ALIGN;
            channel <= commit_channel;
          end
        end
        ALIGN: begin
          if (ring_home) begin
            phase <= ROTATE;
            position <= '0;
          end
        end
        default: begin
          if (last_rotation) begin
            phase <= IDLE;
          end
          position <= position + 1'b1;
        end
      endcase
    end
  end

  // Step through the kinds while the engine turns the lanes
  always_ff @(posedge clk) begin
    if (phase != ROTATE) begin
      lane <= 2'd1;
      sum_kind <= '0;
    end else begin
      lane <= lane + 1'b1;
      if (lane == 2'd3) begin
        sum_kind <= sum_kind + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    addend <= sum_value;
  end

  // Hold the totals of each channel in a ring
  logic [CHANNELS-1:0][TOTALS-1:0][TOTAL_BITS-1:0] totals;
  logic [TOTAL_BITS-1:0] tail;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    channel_totals u_totals (
      .clk    (clk),
      .scan_en(scan_en),
      .rotate (write_valid && channel == 2'(c)),
      .tail   (tail),
      .totals (totals[c])
    );
  end

  // Take a snapshot whenever the channel's ring is at rest
  logic busy;
  logic take;

  assign busy = phase == ROTATE || high_valid || write_valid;
  assign take = snapshot_request && !(busy && channel == snapshot_channel);
  assign snapshot_done = take;

  // Fetch the total that the next add needs, so that the channel select
  // stays out of the add. The ring turns only as the sums are written, two
  // cycles after their reads, so from the fourth read on the next total is
  // three places from the head. A cleared channel reads as zero.
  logic [1:0] slot;
  logic [TOTAL_BITS-1:0] head;

  always_comb begin
    if (phase != ROTATE) begin
      slot = 2'd0;
    end else if (position == '0) begin
      slot = 2'd1;
    end else if (position == TOTAL_INDEX_BITS'(1)) begin
      slot = 2'd2;
    end else begin
      slot = 2'd3;
    end
  end

  logic [TOTALS-1:0][TOTAL_BITS-1:0] channel_ring;

  assign channel_ring = totals[channel];

  always_ff @(posedge clk) begin
    if (cleared[channel] || (take && snapshot_clear && snapshot_channel == channel)) begin
      head <= '0;
    end else begin
      head <= channel_ring[slot];
    end
  end

  // Add the low halves and keep the carry
  localparam int LOW_BITS = TOTAL_BITS / 2;
  localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS;

  // Add the high halves beside them for either carry, one bit wider for
  // the overflow. The high sum then only waits for the low carry's select,
  // because a 25-bit add after the carry missed the period once placed.
  logic [LOW_BITS:0] low_sum;
  logic [HIGH_BITS:0] high_head;
  logic [HIGH_BITS:0] high_addend;
  logic [HIGH_BITS:0] high_sum;
  logic [HIGH_BITS:0] high_sum_carry;

  assign high_head = {head[TOTAL_BITS-1], head[TOTAL_BITS-1:LOW_BITS]};
  assign high_addend = {addend[TOTAL_BITS-1], addend[TOTAL_BITS-1:LOW_BITS]};

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, head[LOW_BITS-1:0]} + {1'b0, addend[LOW_BITS-1:0]};
    high_sum <= high_head + high_addend;
    high_sum_carry <= high_head + high_addend + (HIGH_BITS + 1)'(1);
  end

  // Select the high sum by the low carry
  logic [TOTAL_BITS:0] full_sum;

  always_ff @(posedge clk) begin
    full_sum[LOW_BITS-1:0] <= low_sum[LOW_BITS-1:0];
    full_sum[TOTAL_BITS:LOW_BITS] <= low_sum[LOW_BITS] ? high_sum_carry : high_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      high_valid <= phase == ROTATE;
      write_valid <= high_valid;
    end
  end

  // Saturate on the way into the ring
  logic overflow;

  assign overflow = full_sum[TOTAL_BITS] != full_sum[TOTAL_BITS-1];
  assign tail = overflow ? (full_sum[TOTAL_BITS] ? TOTAL_MIN : TOTAL_MAX) : full_sum[TOTAL_BITS-1:0];

  // Clear lazily: reset and a clearing snapshot mark the ring as zero,
  // and the next commit writes every position, so the ring needs no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= '1;
    end else begin
      if (last_rotation) begin
        cleared[channel] <= 1'b0;
      end
      if (take && snapshot_clear) begin
        cleared[snapshot_channel] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_valid && channel == 2'(c) && overflow) begin
          saturated[c] <= 1'b1;
        end else if (saturation_clear[c] || (take && snapshot_clear && snapshot_channel == 2'(c))) begin
          saturated[c] <= 1'b0;
        end
      end
    end
  end

  // Copy all totals of one channel in one cycle. The copy registers run on
  // their own gated clock, which also runs in reset to clear them.
  logic snapshot_clk;
  logic [CHANNELS-1:0] copy_select;
  logic [TOTALS-1:0][TOTAL_BITS-1:0] copy;
  logic [TOTALS-1:0][TOTAL_BITS-1:0] snapshot;

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (take || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // Reorder to total index 5k + q on the way to the copy
  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    assign copy_select[c] = rst_n && snapshot_channel == 2'(c) && !cleared[c];
  end

  for (genvar i = 0; i < TOTALS; i++) begin : g_copy
    localparam int POSITION = LANES * (i % TOTALS_PER_LANE) + i / TOTALS_PER_LANE;

    logic [CHANNELS-1:0][TOTAL_BITS-1:0] candidates;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
      assign candidates[c] = copy_select[c] ? totals[c][POSITION] : '0;
    end

    always_comb begin
      copy[i] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        copy[i] = copy[i] | candidates[c];
      end
    end
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot <= copy;
  end

  // Select a snapshot total for a read in two registered steps, four
  // totals to one in each of five groups and then one group, because the
  // copy registers spread over much of the west region
  localparam int GROUP_TOTALS = 4;
  localparam int GROUPS = (TOTALS + GROUP_TOTALS - 1) / GROUP_TOTALS;

  logic [GROUPS-1:0][TOTAL_BITS-1:0] group_value;
  logic [TOTAL_INDEX_BITS-1:0] group_select;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0] member;

    assign member = total_select[1:0];

    always_ff @(posedge clk) begin
      group_value[g] <= snapshot[g*GROUP_TOTALS + member];
    end
  end

  always_ff @(posedge clk) begin
    group_select <= total_select;
    total_value <= group_value[group_select[TOTAL_INDEX_BITS-1:2]];
  end

endmodule
