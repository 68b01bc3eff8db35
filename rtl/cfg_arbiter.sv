// Coefficient port arbiter

module cfg_arbiter
  import weaver_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     firmware_request,
  input  logic                     firmware_write,
  input  logic                     firmware_add,
  input  logic [CFG_ADDR_BITS-1:0] firmware_address,
  input  logic [CFG_DATA_BITS-1:0] firmware_data,
  output logic                     firmware_done,

  input  logic                     burst_request,
  output logic                     burst_grant,
  input  logic                     burst_valid,
  input  logic                     burst_last,
  input  logic [CFG_ADDR_BITS-1:0] burst_address,
  input  logic [CFG_DATA_BITS-1:0] burst_data,

  input  logic                     restart_request,
  output logic                     restart_issued,

  output logic                     cfg_valid,
  output logic                     cfg_write,
  output logic                     cfg_add,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic                     coefficient_event
);

  // Hold a firmware access until the port is free. The request is a
  // single pulse, and its command stays stable until the access is done.
  logic firmware_pending;
  logic firmware_waiting;
  logic firmware_grant;
  logic restart_pending;
  logic restart_waiting;
  logic restart_grant;
  logic burst_start;
  logic locked;

  assign firmware_waiting = firmware_request || firmware_pending;
  assign restart_waiting = restart_request || restart_pending;

  // Send a FIFO restart first, then firmware, ahead of a burst that has not
  // started, and never inside one
  assign restart_grant = restart_waiting && !locked;
  assign firmware_grant = firmware_waiting && !locked && !restart_waiting;
  assign burst_start = burst_request && !locked && !firmware_waiting && !restart_waiting;

  // The burst request is still seen for a few cycles after its grant,
  // while the grant travels back, so the lock is taken at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      firmware_pending <= 1'b0;
      restart_pending <= 1'b0;
      locked <= 1'b0;
    end else begin
      firmware_pending <= firmware_waiting && !firmware_grant;
      restart_pending <= restart_waiting && !restart_grant;
      if (burst_start) begin
        locked <= 1'b1;
      end else if (burst_valid && burst_last) begin
        locked <= 1'b0;
      end
    end
  end

  // Drive the port from registers
  logic next_valid;
  logic next_write;
  logic next_add;
  logic [CFG_ADDR_BITS-1:0] next_address;
  logic [CFG_DATA_BITS-1:0] next_data;

  // A firmware write to the restart address reads the reserved entry instead
  logic firmware_writes;

  assign firmware_writes = firmware_write && firmware_address != CFG_ADDR_BITS'(CFG_RESTART);

  always_comb begin
    next_valid = burst_valid || restart_grant || firmware_grant;
    next_write = burst_valid || restart_grant || firmware_writes;
    next_add = burst_valid || (!restart_grant && firmware_writes && firmware_add);
    next_address = firmware_address;
    if (burst_valid) begin
      next_address = burst_address;
    end else if (restart_grant) begin
      next_address = CFG_ADDR_BITS'(CFG_RESTART);
    end
    next_data = burst_valid ? burst_data : firmware_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_add <= 1'b0;
      coefficient_event <= 1'b0;
      burst_grant <= 1'b0;
      restart_issued <= 1'b0;
    end else begin
      cfg_valid <= next_valid;
      cfg_write <= next_valid && next_write;
      cfg_add <= next_valid && next_add;
      coefficient_event <= next_valid && next_write && next_address < CFG_ADDR_BITS'(CFG_TAP_BASE);
      burst_grant <= burst_start;
      restart_issued <= restart_grant;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= next_address;
    cfg_wdata <= next_data;
  end

  // Report a firmware access done three cycles after its grant, once its
  // read data has passed the port register, the partition and the
  // register that takes cfg_rdata
  logic firmware_issued;
  logic firmware_answered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      firmware_issued <= 1'b0;
      firmware_answered <= 1'b0;
      firmware_done <= 1'b0;
    end else begin
      firmware_issued <= firmware_grant;
      firmware_answered <= firmware_issued;
      firmware_done <= firmware_answered;
    end
  end

endmodule
