// Weaver-CAL shared constants

package weaver_pkg;

  // Filter size
  localparam int TAPS = 3;
  localparam int CENTER = TAPS / 2;

  // Sample formats
  localparam int ADC_BITS = 12;
  localparam int OFFSET_BITS = 14;
  localparam int GAIN_BITS = 16;
  localparam int TAP_BITS = 16;
  localparam int OUT_BITS = 14;
  localparam int REF_BITS = 16;
  localparam int LANES = 4;
  localparam int ADC_WORD_BITS = LANES * ADC_BITS;
  localparam int OUT_WORD_BITS = LANES * OUT_BITS;
  localparam int REF_WORD_BITS = LANES * REF_BITS;

  // Reset values of the coefficients
  localparam logic [GAIN_BITS-1:0] GAIN_ONE = 16'h8000;
  localparam logic [TAP_BITS-1:0] TAP_ONE = 16'h4000;

  // Coefficient address space
  localparam int CFG_ADDR_BITS = 5;
  localparam int CFG_DATA_BITS = 16;
  localparam int CFG_OFFSET_BASE = 0;
  localparam int CFG_GAIN_BASE = 4;
  localparam int CFG_TAP_BASE = 8;

  // A write to this address restarts the partition's FIFO, and the top
  // keeps it from firmware
  localparam int CFG_RESTART = 31;

  // Converter FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_PTR_BITS = 5;
  localparam int FIFO_START_FILL = 8;

  // Core cycles from a FIFO event seen at the capture control, or a restart
  // sent to the partition, until the last word read before the gap has
  // been captured
  localparam int GAP_CYCLES = 12;

  // FIFO read to partition output, in core cycles
  localparam int LATENCY = 10;

  // Capture windows
  localparam int CHANNELS = 4;
  localparam int WINDOW_WORDS = 256;
  localparam int STAMP_BITS = 48;
  localparam int TOTAL_BITS = 48;
  localparam int TOTALS_PER_LANE = 5;
  localparam int TOTALS = LANES * TOTALS_PER_LANE;

  // Reference stream
  localparam int REF_USER_BITS = 17;
  localparam int REF_STAMP_BITS = 16;

  // APB
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_TIMEOUT_CYCLES = 64;

  // Scan chains
  localparam int CHANNEL_SCAN_CHAINS = 3;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + CHANNELS * CHANNEL_SCAN_CHAINS;

endpackage
