// ============================================================================
// pcu_secded_encoder.sv  Extended Hamming (64,57) encoder
// ============================================================================

module pcu_secded_encoder
  import pcu_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [WORD_BITS-1:0] placed;
  logic [5:0]           check;

  // Data placement
  always_comb begin
    int next;
    placed = '0;
    next   = 0;
    for (int position = 1; position < WORD_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        placed[position] = data[next];
        next             = next + 1;
      end
    end
  end

  // Check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 6; j++) begin
      for (int position = 1; position < WORD_BITS; position++) begin
        if (((position >> j) & 1) == 1) begin
          check[j] = check[j] ^ placed[position];
        end
      end
    end
  end

  // Code word
  always_comb begin
    word = placed;
    for (int j = 0; j < 6; j++) begin
      word[1 << j] = check[j];
    end
    word[0] = (^placed) ^ (^check);
  end

endmodule
