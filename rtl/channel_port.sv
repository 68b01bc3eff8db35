// Channel capture and coefficient port

// Synthesis keeps this module as its own hierarchy, so the flow can place
// each copy over its own channel.
(* keep_hierarchy *)
module channel_port
  import weaver_pkg::*;
#(
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_WORDS)
) (
  input  logic                        clk,
  input  logic                        core_reset_n,
  output logic                        partition_rst_n,

  input  logic [ADC_WORD_BITS-1:0]    cap_data,
  input  logic                        cap_valid,
  input  logic [OUT_WORD_BITS-1:0]    ddc_data,
  input  logic                        ddc_valid,
  input  logic                        fifo_overflow,
  input  logic                        fifo_underflow,
  output logic                        cfg_valid,
  output logic                        cfg_write,
  output logic                        cfg_add,
  output logic [CFG_ADDR_BITS-1:0]    cfg_addr,
  output logic [CFG_DATA_BITS-1:0]    cfg_wdata,
  input  logic [CFG_DATA_BITS-1:0]    cfg_rdata,

  output logic                        input_enable,
  output logic                        input_write,
  output logic [WINDOW_ADDR_BITS-1:0] input_address,
  output logic [63:0]                 input_write_data,
  input  logic [63:0]                 input_read_data,
  output logic                        output_enable,
  output logic                        output_write,
  output logic [WINDOW_ADDR_BITS-1:0] output_address,
  output logic [63:0]                 output_write_data,
  input  logic [63:0]                 output_read_data,

  input  logic                        clock_switch,
  input  logic                        arm,
  input  logic                        auto_rearm,
  input  logic                        accept,
  input  logic                        commit_begin,
  input  logic                        finish,
  input  logic                        input_read,
  input  logic [WINDOW_ADDR_BITS-1:0] input_read_address,
  input  logic                        output_read,
  input  logic [WINDOW_ADDR_BITS-1:0] output_read_address,
  input  logic                        output_replace,
  input  logic [REF_WORD_BITS-1:0]    reference_word,
  input  logic                        any_input_read,
  input  logic                        any_output_read,
  input  logic                        firmware_request,
  input  logic                        firmware_write,
  input  logic                        firmware_add,
  input  logic [CFG_ADDR_BITS-1:0]    firmware_address,
  input  logic [CFG_DATA_BITS-1:0]    firmware_data,
  input  logic                        burst_request,
  input  logic                        burst_valid,
  input  logic                        burst_last,
  input  logic [CFG_ADDR_BITS-1:0]    burst_address,
  input  logic [CFG_DATA_BITS-1:0]    burst_data,

  input  logic [ADC_WORD_BITS-1:0]    bus_input_word,
  input  logic [REF_WORD_BITS-1:0]    bus_output_word,
  output logic [ADC_WORD_BITS-1:0]    bus_input_word_west,
  output logic [REF_WORD_BITS-1:0]    bus_output_word_west,
  output logic [2:0]                  state,
  output logic                        bad,
  output logic [STAMP_BITS-1:0]       stamp,
  output logic                        overflow,
  output logic                        underflow,
  output logic                        firmware_done,
  output logic [CFG_DATA_BITS-1:0]    firmware_read_data,
  output logic                        burst_grant
);

  // Register the core reset for this channel and its partition
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= core_reset_n;
  end

  assign partition_rst_n = rst_n;

  // Register the partition's outputs at the channel
  logic [ADC_WORD_BITS-1:0] capture_data;
  logic capture_valid;
  logic [OUT_WORD_BITS-1:0] output_data;
  logic output_valid;

  always_ff @(posedge clk) begin
    capture_data <= cap_data;
    capture_valid <= cap_valid;
    output_data <= ddc_data;
    output_valid <= ddc_valid;
    overflow <= fifo_overflow;
    underflow <= fifo_underflow;
    firmware_read_data <= cfg_rdata;
  end

  // Register everything that comes from the shared logic
  logic switch_seen;
  logic arm_seen;
  logic auto_rearm_seen;
  logic accept_seen;
  logic commit_begin_seen;
  logic finish_seen;
  logic input_read_seen;
  logic [WINDOW_ADDR_BITS-1:0] input_read_address_seen;
  logic output_read_seen;
  logic [WINDOW_ADDR_BITS-1:0] output_read_address_seen;
  logic output_replace_seen;
  logic [REF_WORD_BITS-1:0] reference_word_seen;
  logic any_input_read_seen;
  logic any_output_read_seen;
  logic firmware_request_seen;
  logic firmware_write_seen;
  logic firmware_add_seen;
  logic [CFG_ADDR_BITS-1:0] firmware_address_seen;
  logic [CFG_DATA_BITS-1:0] firmware_data_seen;
  logic burst_request_seen;
  logic burst_valid_seen;
  logic burst_last_seen;
  logic [CFG_ADDR_BITS-1:0] burst_address_seen;
  logic [CFG_DATA_BITS-1:0] burst_data_seen;

  always_ff @(posedge clk) begin
    switch_seen <= clock_switch;
    arm_seen <= arm;
    auto_rearm_seen <= auto_rearm;
    accept_seen <= accept;
    commit_begin_seen <= commit_begin;
    finish_seen <= finish;
    input_read_seen <= input_read;
    input_read_address_seen <= input_read_address;
    output_read_seen <= output_read;
    output_read_address_seen <= output_read_address;
    output_replace_seen <= output_replace;
    reference_word_seen <= reference_word;
    any_input_read_seen <= any_input_read;
    any_output_read_seen <= any_output_read;
    firmware_request_seen <= firmware_request;
    firmware_write_seen <= firmware_write;
    firmware_add_seen <= firmware_add;
    firmware_address_seen <= firmware_address;
    firmware_data_seen <= firmware_data;
    burst_request_seen <= burst_request;
    burst_valid_seen <= burst_valid;
    burst_last_seen <= burst_last;
    burst_address_seen <= burst_address;
    burst_data_seen <= burst_data;
  end

  // Coefficient port
  logic coefficient_event;
  logic restart_issued;

  cfg_arbiter u_cfg_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .firmware_request (firmware_request_seen),
    .firmware_write   (firmware_write_seen),
    .firmware_add     (firmware_add_seen),
    .firmware_address (firmware_address_seen),
    .firmware_data    (firmware_data_seen),
    .firmware_done    (firmware_done),
    .burst_request    (burst_request_seen),
    .burst_grant      (burst_grant),
    .burst_valid      (burst_valid_seen),
    .burst_last       (burst_last_seen),
    .burst_address    (burst_address_seen),
    .burst_data       (burst_data_seen),
    .restart_request  (switch_seen),
    .restart_issued   (restart_issued),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_add          (cfg_add),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .coefficient_event(coefficient_event)
  );

  // Delay the coefficient event by the cycle that the partition's outputs
  // spend in their registers, so it stays aligned with the capture words
  logic coefficient_event_seen;

  always_ff @(posedge clk) begin
    coefficient_event_seen <= coefficient_event;
  end

  // Window capture
  logic [ADC_WORD_BITS-1:0] input_word;
  logic [REF_WORD_BITS-1:0] output_word;
  logic input_on_bus;
  logic output_on_bus;

  capture_control u_capture (
    .clk                (clk),
    .rst_n              (rst_n),
    .cap_data           (capture_data),
    .cap_valid          (capture_valid),
    .ddc_data           (output_data),
    .ddc_valid          (output_valid),
    .fifo_overflow      (overflow),
    .fifo_underflow     (underflow),
    .clock_switch       (switch_seen),
    .restart_issued     (restart_issued),
    .coefficient_event  (coefficient_event_seen),
    .arm                (arm_seen),
    .auto_rearm         (auto_rearm_seen),
    .accept             (accept_seen),
    .commit_begin       (commit_begin_seen),
    .finish             (finish_seen),
    .input_read         (input_read_seen),
    .input_read_address (input_read_address_seen),
    .output_read        (output_read_seen),
    .output_replace     (output_replace_seen),
    .output_read_address(output_read_address_seen),
    .reference_word     (reference_word_seen),
    .any_input_read     (any_input_read_seen),
    .any_output_read    (any_output_read_seen),
    .input_enable       (input_enable),
    .input_write        (input_write),
    .input_address      (input_address),
    .input_write_data   (input_write_data),
    .input_read_data    (input_read_data),
    .output_enable      (output_enable),
    .output_write       (output_write),
    .output_address     (output_address),
    .output_write_data  (output_write_data),
    .output_read_data   (output_read_data),
    .input_word         (input_word),
    .output_word        (output_word),
    .input_on_bus       (input_on_bus),
    .output_on_bus      (output_on_bus),
    .state              (state),
    .bad                (bad),
    .stamp              (stamp)
  );

  // Merge this channel's read words into the bus from the east. Keep any
  // other logic off the bus, because a word from channel 3 passes three
  // more ports on its way to the landing registers in the same cycle.
  assign bus_input_word_west = bus_input_word | (input_word & {ADC_WORD_BITS{input_on_bus}});
  assign bus_output_word_west = bus_output_word | (output_word & {REF_WORD_BITS{output_on_bus}});

endmodule
