// Firebug-CQD sizes and field layouts
package cqd_pkg;

  // rings and banks
  localparam int RINGS = 768;
  localparam int BANKS = 4;
  localparam int LANES = 4;
  localparam int RING_W = 10;
  localparam int INDEX_W = 8;
  localparam int ENTRIES = 256;
  localparam int ENTRY_W = 8;

  // completion record
  localparam int FLOW_W = 24;
  localparam int DATA_W = 128;
  localparam int ADDR_W = 48;
  localparam int PTR_W = 16;
  localparam int LEVEL_W = 2;
  localparam int COUNT_W = 8;
  localparam int KEY_W = 31;

  // queues
  localparam int LANE_BUFFER_DEPTH = 32;
  localparam int SLICE_FIFO_DEPTH = 16;
  localparam int OUT_FIFO_DEPTH = 8;
  localparam int FORCED_SLOT_PERIOD = 32;

  // register ring word
  localparam int RR_ADDR_W = 20;
  localparam int RR_DATA_W = 32;
  localparam int RR_OFFSET_W = 16;

  // memory test
  localparam int MBIST_ADDR_W = 8;
  localparam int MACROS = 28;
  localparam int LANE_MACROS = 4;
  localparam int BANK_MACROS = 12;

  // scan chains per level, set from the first synthesis
  localparam int LANE_SCAN_CHAINS = 14;
  localparam int BANK_SCAN_CHAINS = 48;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // ring configuration word
  localparam int CFG_BASE_LSB = 0;
  localparam int CFG_BASE_W = 44;
  localparam int CFG_LOG2_LSB = 44;
  localparam int CFG_ENABLE_BIT = 48;
  localparam int CFG_T1_LSB = 49;
  localparam int CFG_T2_LSB = 54;
  localparam int CFG_T3_LSB = 59;
  localparam int THRESHOLD_W = 5;

  // register map
  localparam logic [31:0] BLOCK_ID = 32'h4351_4401;

endpackage
