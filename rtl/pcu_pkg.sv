// ============================================================================
// pcu_pkg.sv  Shared sizes and codes of the PCU
// ============================================================================

package pcu_pkg;

  // Sizes
  localparam int PHV_BYTES      = 96;
  localparam int PHV_BITS       = 8 * PHV_BYTES;
  localparam int SELECTOR_REACH = 96;
  localparam int SELECTORS      = 16;
  localparam int KEY_BITS       = 8 * SELECTORS;
  localparam int ADDR_BITS      = 20;
  localparam int MICROCODE_BITS = 114;
  localparam int MACROS         = 8;
  localparam int WORD_BITS      = 64;
  localparam int DATA_BITS      = 57;
  localparam int MEM_ADDR_BITS  = 7;
  localparam int PROGRAMS       = 64;
  localparam int RING_BITS      = 85;

  // Macro select codes
  localparam int MACRO_KEY_A0   = 0;
  localparam int MACRO_KEY_A1   = 1;
  localparam int MACRO_KEY_B0   = 2;
  localparam int MACRO_KEY_B1   = 3;
  localparam int MACRO_TABLE_A  = 4;
  localparam int MACRO_TABLE_B  = 5;
  localparam int MACRO_CODE0    = 6;
  localparam int MACRO_CODE1    = 7;

  // Table parameter word
  localparam int TABLE_BASE_LSB   = 0;
  localparam int TABLE_SIZE_LSB   = 20;
  localparam int TABLE_SEED_LSB   = 25;
  localparam int TABLE_ENABLE_LSB = 41;

  // Ring message fields
  localparam int RING_DATA_LSB    = 0;
  localparam int RING_VERSION_BIT = 64;
  localparam int RING_PROGRAM_LSB = 65;
  localparam int RING_MACRO_LSB   = 71;
  localparam int RING_STATUS_LSB  = 74;
  localparam int RING_OPCODE_LSB  = 76;
  localparam int RING_HOP_LSB     = 79;

  // Opcodes
  localparam logic [2:0] OP_STATUS    = 3'd0;
  localparam logic [2:0] OP_WRITE     = 3'd1;
  localparam logic [2:0] OP_WRITE_RAW = 3'd2;
  localparam logic [2:0] OP_READ      = 3'd3;
  localparam logic [2:0] OP_READ_REG  = 3'd4;
  localparam logic [2:0] OP_ACTIVATE  = 3'd5;

  // Reply status
  localparam logic [1:0] ST_REQUEST   = 2'd0;
  localparam logic [1:0] ST_ACCEPTED  = 2'd1;
  localparam logic [1:0] ST_BUSY      = 2'd2;
  localparam logic [1:0] ST_NOT_READY = 2'd3;

  // Command outcomes
  localparam logic [1:0] OUTCOME_NONE       = 2'd0;
  localparam logic [1:0] OUTCOME_DONE       = 2'd1;
  localparam logic [1:0] OUTCOME_INCOMPLETE = 2'd2;
  localparam logic [1:0] OUTCOME_ABORTED    = 2'd3;

  // READ_REG selects
  localparam logic [2:0] REG_CORRECTED     = 3'd0;
  localparam logic [2:0] REG_UNCORRECTABLE = 3'd1;
  localparam logic [2:0] REG_ACTIVE_LOW    = 3'd2;
  localparam logic [2:0] REG_ACTIVE_HIGH   = 3'd3;
  localparam logic [2:0] REG_MASK          = 3'd4;

  // Slot guard and memory clear
  localparam int GUARD_CYCLES   = 64;
  localparam int JOINT_CYCLES   = 4;

endpackage
