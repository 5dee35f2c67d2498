// Sizes shared by the slice and the top.
package scb_pkg;

  // DATAPATH
  localparam int LANES = 8;
  localparam int LLR_BITS = 8;
  localparam int WORD_BITS = LANES * LLR_BITS;
  localparam int TAG_BITS = 40;
  localparam int SLICE_TAG_BITS = 37;   // tag without the slice select
  localparam int BEAT_BITS = 72;

  // SLICES AND MEMORIES
  localparam int SLICES = 8;
  localparam int ROWS = 128;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int MACROS_PER_SLICE = BANKS + 1;
  localparam int METRIC_BITS = 24;

  // FLOW CONTROL
  localparam int SLICE_FIFO_DEPTH = 12;
  localparam int DRAIN_CREDITS = 12;
  localparam int EVENT_FIFO_DEPTH = 12;

  // SLOTS
  localparam int SLOT_BITS = 10;

  // SCAN
  localparam int SLICE_CHAINS = 10;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + 1;

endpackage
