// APB slave

module apb_slave
  import weaver_pkg::*;
(
  input  logic                     pclk,
  input  logic                     apb_rst_n,
  input  logic                     bus_rst_n,

  input  logic                     psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [APB_ADDR_BITS-1:0] paddr,
  input  logic [31:0]              pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  output logic                     clk_sel,
  input  logic                     wb_open,
  input  logic                     nr_open,

  output logic                     request_toggle,
  output logic                     request_write,
  output logic [APB_ADDR_BITS-3:0] request_address,
  output logic [CFG_DATA_BITS-1:0] request_data,
  input  logic                     acknowledge_toggle,
  input  logic [31:0]              response_data,
  input  logic                     core_ready
);

  localparam int WORD_BITS = APB_ADDR_BITS - 2;
  localparam int TIMER_BITS = $clog2(APB_TIMEOUT_CYCLES);

  localparam logic [WORD_BITS-1:0] ID_WORD = 'h000;
  localparam logic [WORD_BITS-1:0] CLK_SEL_WORD = 'h001;
  localparam logic [WORD_BITS-1:0] CLK_STATUS_WORD = 'h002;
  localparam logic [WORD_BITS-1:0] BUS_STATUS_WORD = 'h003;

  localparam logic [31:0] ID_VALUE = {24'h5743_01, 8'(TAPS)};

  // Synchronize core and clock mux state into pclk
  logic acknowledge_sync;
  logic core_ready_sync;
  logic [1:0] gate_status;

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(bus_rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_ready_sync (
    .clk  (pclk),
    .rst_n(bus_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  sync_2ff #(
    .WIDTH(2)
  ) u_gate_status_sync (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    ({nr_open, wb_open}),
    .q    (gate_status)
  );

  // Decode the address
  logic [WORD_BITS-1:0] word;
  logic core_busy;
  logic setup_phase;
  logic local_hit;
  logic core_hit;

  assign word = paddr[APB_ADDR_BITS-1:2];
  // Take a transfer in its access phase as well, so that one whose setup phase
  // fell while the slave was still leaving presetn is not missed
  assign setup_phase = psel && !pready && !core_busy;
  assign local_hit = word <= BUS_STATUS_WORD;

  always_comb begin
    core_hit = 1'b0;
    if (word >= 'h010 && word <= 'h016) begin
      core_hit = 1'b1;
    end
    if (word >= 'h018 && word <= 'h024) begin
      core_hit = 1'b1;
    end
    if (word >= 'h040 && word <= 'h067) begin
      core_hit = 1'b1;
    end
    if (word[WORD_BITS-1:8] == 2'b01) begin
      core_hit = 1'b1;
    end
  end

  // Read the pclk registers
  logic timeout_pending;
  logic timeout_done;
  logic [31:0] local_read;

  always_comb begin
    case (word)
      ID_WORD: local_read = ID_VALUE;
      CLK_SEL_WORD: local_read = {31'd0, clk_sel};
      CLK_STATUS_WORD: local_read = {30'd0, gate_status};
      default: local_read = {29'd0, core_ready_sync, timeout_done, timeout_pending};
    endcase
  end

  // Track the core access in progress
  logic issued;
  logic [TIMER_BITS-1:0] timer;
  logic acknowledged;
  logic core_refused;
  logic core_answered;
  logic core_timed_out;
  logic start_request;

  assign acknowledged = acknowledge_sync == request_toggle;
  assign core_refused = !bus_rst_n || timeout_pending;
  assign core_answered = core_busy && issued && acknowledged;
  assign core_timed_out = core_busy && !core_answered && timer == TIMER_BITS'(APB_TIMEOUT_CYCLES - 1);
  // The request and time-out registers are cleared by rst_n only, so they
  // also wait for presetn, which asserts ahead of the edge that clears the
  // access they would act for.
  assign start_request = core_busy && !issued && !core_timed_out && acknowledged && core_ready_sync && bus_rst_n &&
                         apb_rst_n;

  // Complete transfers from registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      core_busy <= 1'b0;
      timer <= '0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (setup_phase && local_hit) begin
      pready <= 1'b1;
      pslverr <= pwrite && word == CLK_SEL_WORD && !bus_rst_n;
      prdata <= local_read;
    end else if (setup_phase && core_hit && core_refused) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (setup_phase && core_hit) begin
      core_busy <= 1'b1;
      timer <= TIMER_BITS'(1);
    end else if (setup_phase) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
    end else if (core_busy && !bus_rst_n) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
      core_busy <= 1'b0;
    end else if (core_answered) begin
      pready <= 1'b1;
      pslverr <= 1'b0;
      prdata <= response_data;
      core_busy <= 1'b0;
    end else if (core_timed_out) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= '0;
      core_busy <= 1'b0;
    end else if (core_busy) begin
      timer <= timer + TIMER_BITS'(1);
    end
  end

  // Mark the access that owns the outstanding request
  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !bus_rst_n) begin
      issued <= 1'b0;
    end else if (start_request) begin
      issued <= 1'b1;
    end else if (core_answered || core_timed_out) begin
      issued <= 1'b0;
    end
  end

  // Hold the request toward the core. Only rst_n clears it, so that presetn
  // alone neither replays nor loses a request.
  always_ff @(posedge pclk) begin
    if (!bus_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
      request_write <= pwrite;
      request_address <= word;
      request_data <= pwdata[CFG_DATA_BITS-1:0];
    end
  end

  // Keep a timed-out request pending until the core answers it
  always_ff @(posedge pclk) begin
    if (!bus_rst_n) begin
      timeout_pending <= 1'b0;
    end else if (core_timed_out && issued && apb_rst_n) begin
      timeout_pending <= 1'b1;
    end else if (acknowledged) begin
      timeout_pending <= 1'b0;
    end
  end

  // Keep TIMEOUT_DONE through rst_n, so firmware still sees that a timed-out
  // request took effect before the core was reset
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      timeout_done <= 1'b0;
    end else if (timeout_pending && acknowledged) begin
      timeout_done <= 1'b1;
    end else if (setup_phase && pwrite && word == BUS_STATUS_WORD && pwdata[1]) begin
      timeout_done <= 1'b0;
    end
  end

  // Select the core clock. Only rst_n returns it to clk_wb, because the
  // converters keep their clock through presetn.
  always_ff @(posedge pclk) begin
    if (!bus_rst_n) begin
      clk_sel <= 1'b0;
    end else if (apb_rst_n && setup_phase && pwrite && word == CLK_SEL_WORD) begin
      clk_sel <= pwdata[0];
    end
  end

endmodule
