// ============================================================================
// pcu_secded_decoder.sv  Extended Hamming (64,57) decoder
// ============================================================================

module pcu_secded_decoder
  import pcu_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [DATA_BITS-1:0]  data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  // Code positions that carry a 1 in each syndrome bit
  localparam logic [WORD_BITS-1:0] COVER0 = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [WORD_BITS-1:0] COVER1 = 64'hCCCC_CCCC_CCCC_CCCC;
  localparam logic [WORD_BITS-1:0] COVER2 = 64'hF0F0_F0F0_F0F0_F0F0;
  localparam logic [WORD_BITS-1:0] COVER3 = 64'hFF00_FF00_FF00_FF00;
  localparam logic [WORD_BITS-1:0] COVER4 = 64'hFFFF_0000_FFFF_0000;
  localparam logic [WORD_BITS-1:0] COVER5 = 64'hFFFF_FFFF_0000_0000;

  logic [5:0] syndrome;
  logic       parity;

  // Syndrome and parity
  assign syndrome[0] = ^(word & COVER0);
  assign syndrome[1] = ^(word & COVER1);
  assign syndrome[2] = ^(word & COVER2);
  assign syndrome[3] = ^(word & COVER3);
  assign syndrome[4] = ^(word & COVER4);
  assign syndrome[5] = ^(word & COVER5);
  assign parity      = ^word;

  // Corrected data
  // Data bit d sits at position d plus the count of parity and check
  // positions below it. Even parity inverts nothing, so an uncorrectable
  // word passes through as read.
  for (genvar d = 0; d < DATA_BITS; d++) begin : g_data
    localparam int CHECKS   = (d >= 26) ? 7 : (d >= 11) ? 6 : (d >= 4) ? 5 : (d >= 1) ? 4 : 3;
    localparam int POSITION = d + CHECKS;

    assign data[d] = word[POSITION] ^ (parity && syndrome == 6'(POSITION));
  end

  // Status
  assign corrected     = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

endmodule
