// Shared sizes of the interference cancellation unit
package icu_pkg;

  // Sample buffer
  localparam int BANKS_PER_ANTENNA = 6;
  localparam int BANKS = 2 * BANKS_PER_ANTENNA;
  localparam int ROW_BITS = 10;
  localparam int WORD_BITS = 32;

  // Chip timing
  localparam int CYCLES_PER_CHIP = 28;
  localparam int CHIP_BITS = 16;
  localparam int SLOT_BITS = 12;
  localparam int SLOT_LENGTH_MIN = 256;
  localparam int SLOT_LENGTH_MAX = 3064;
  localparam int SLOT_LENGTH_RESET = 2560;

  // Cycles from a west word at the port to its east word, beyond 2 x S x 28
  localparam int LATENCY_OFFSET = 7;

  // Job stream and job memories
  localparam int JOB_WORDS = 19;
  localparam int JOB_ADDR_BITS = 8;
  localparam int JOB_DATA_BITS = 64;
  localparam int USERS = 16;
  localparam logic [1:0] MEM_TAPS = 2'd0;
  localparam logic [1:0] MEM_DECISIONS_EVEN = 2'd1;
  localparam logic [1:0] MEM_DECISIONS_ODD = 2'd2;

  // Scan
  localparam int SCAN_CHAINS = 16;

endpackage
