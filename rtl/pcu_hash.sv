// ============================================================================
// pcu_hash.sv  CRC-16 key hash and table address
// ============================================================================

module pcu_hash
  import pcu_pkg::*;
(
  input  logic                  core_clk,
  input  logic [40:0]           s4_table,
  input  logic [KEY_BITS-1:0]   s6_key,
  output logic [ADDR_BITS-1:0]  s8_address
);

  localparam int          CRC_BITS = 16;
  localparam int          TAP_BITS = KEY_BITS + CRC_BITS;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  // ==========================================================================
  // Parallel CRC taps
  // ==========================================================================

  // Run the bit-serial CRC symbolically at elaboration. Each state word has
  // one bit per input (key bits, then seed bits), set where that input
  // reaches the CRC bit.
  function automatic logic [TAP_BITS-1:0] crc_taps(int crc_bit);
    logic [CRC_BITS-1:0][TAP_BITS-1:0] state;
    logic [TAP_BITS-1:0]               feedback;

    for (int k = 0; k < CRC_BITS; k++) begin
      state[k] = TAP_BITS'(1) << (KEY_BITS + k);
    end

    for (int b = 0; b < SELECTORS; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = state[CRC_BITS-1] ^ (TAP_BITS'(1) << (8*b + i));
        state    = {state[CRC_BITS-2:0], TAP_BITS'(0)};
        for (int k = 0; k < CRC_BITS; k++) begin
          if (CRC_POLY[k]) begin
            state[k] = state[k] ^ feedback;
          end
        end
      end
    end

    return state[crc_bit];
  endfunction

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  logic [40:0]           s5_table;
  logic [40:0]           s6_table;
  logic [CRC_BITS-1:0]   crc;
  logic [CRC_BITS-1:0]   mask;
  logic [CRC_BITS-1:0]   s7_crc;
  logic [CRC_BITS-1:0]   s7_mask;
  logic [ADDR_BITS-1:0]  s7_base;

  // Table parameters
  always_ff @(posedge core_clk) begin
    s5_table <= s4_table;
    s6_table <= s5_table;
  end

  // S7 CRC with seed
  for (genvar j = 0; j < CRC_BITS; j++) begin : g_crc
    localparam logic [TAP_BITS-1:0] TAPS = crc_taps(j);

    assign crc[j] = ^({s6_table[TABLE_SEED_LSB +: CRC_BITS], s6_key} & TAPS);
  end

  // S7 table mask
  // Decode the mask beside the CRC to keep it off the S8 add. Sizes above 16
  // need no clamp, because they already fill the 16-bit mask.
  for (genvar k = 0; k < CRC_BITS; k++) begin : g_mask
    assign mask[k] = s6_table[TABLE_SIZE_LSB +: 5] > 5'(k);
  end

  always_ff @(posedge core_clk) begin
    s7_crc  <= crc;
    s7_mask <= mask;
    s7_base <= s6_table[TABLE_BASE_LSB +: ADDR_BITS];
  end

  // S8 base plus masked CRC
  always_ff @(posedge core_clk) begin
    s8_address <= s7_base + ADDR_BITS'(s7_crc & s7_mask);
  end

endmodule
