// Sizes, codes and register addresses used by every unit of the array.
package mac_pkg;

  // SIZING
  localparam int LANE_PAIRS = 2;                    // pairs per partition, 1 to 3
  localparam int LANES = 2 * LANE_PAIRS + 1;        // physical lanes, the last is the spare at reset
  localparam int SLOTS = 2 * LANE_PAIRS;            // logical lane slots of the map
  localparam int LANE_BITS = 3;                     // physical lane index, 7 means none
  localparam int MAP_BITS = SLOTS * LANE_BITS;
  localparam int PARTITIONS = 8;
  localparam int CHANNELS = PARTITIONS * LANE_PAIRS;
  localparam int RESULT_BITS = 32 * CHANNELS;       // 256 x LANE_PAIRS
  localparam int PART_RESULT_BITS = 32 * LANE_PAIRS;

  // MEMORIES
  localparam int WORD_BITS = 64;
  localparam int BANK_DEPTH = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int ACT_DEPTH = 128;
  localparam int ACT_ADDR_BITS = 7;
  localparam int RESULT_CREDITS = 2;                // collector entries per partition

  // SCAN
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 7;
  localparam int TOP_RING_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PART_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_RING_CHAINS;

  // FAULT CLASSES
  localparam logic [1:0] CLASS_TRANSIENT = 2'd0;
  localparam logic [1:0] CLASS_PERMANENT = 2'd1;
  localparam logic [1:0] CLASS_UNCORRECTABLE = 2'd2;
  localparam logic [2:0] LANE_NONE = 3'd7;

  // INJECTION MODES
  localparam logic [1:0] INJECT_OFF = 2'd0;
  localparam logic [1:0] INJECT_ONCE = 2'd1;
  localparam logic [1:0] INJECT_STUCK = 2'd2;
  localparam logic [1:0] INJECT_IDLE = 2'd3;

  // REGISTER RING
  localparam logic [5:0] RING_NODE_ID = 6'd1;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd2;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h002;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h003;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h004;
  localparam logic [11:0] REG_FAULT_STICKY = 12'h005;
  localparam logic [11:0] REG_FAULT_LOST = 12'h006;
  localparam logic [11:0] REG_FAULT_LOG = 12'h007;
  localparam logic [11:0] REG_WEIGHT_LOAD = 12'h008;
  localparam logic [11:0] REG_INJECT0 = 12'h009;
  localparam logic [11:0] REG_INJECT1 = 12'h00A;
  localparam logic [11:0] REG_LANE_MAP = 12'h010;  // 0x010 to 0x017, one per partition

  localparam int FAULT_LOG_DEPTH = 16;
  localparam int EVENT_DEPTH = 6;                   // fault events queued in each partition, two a pair

  // PARTITION
  localparam int PAIR_BITS = 2;                     // pair index, also the replay tag of the spare
  localparam int HISTORY_DEPTH = 4;                 // operand history entries, one per lane stage
  localparam logic [1:0] STAGE_A = 2'd0;            // history entry of the step in the accumulator
  localparam logic [1:0] STAGE_R = 2'd1;
  localparam logic [1:0] STAGE_M = 2'd2;
  localparam logic [1:0] STAGE_I = 2'd3;
  localparam int INJECTORS = 2;

endpackage
