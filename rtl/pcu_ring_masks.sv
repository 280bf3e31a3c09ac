// ============================================================================
// pcu_ring_masks.sv  Per-program written masks, clock-gated
// ============================================================================

module pcu_ring_masks
  import pcu_pkg::*;
(
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              clear_all,
  input  logic              set,
  input  logic              clear,
  input  logic [5:0]        program_id,
  input  logic [2:0]        macro,
  output logic [MACROS-1:0] program_mask
);

  logic [MACROS-1:0] mask [PROGRAMS];
  logic [MACROS-1:0] update;

  assign program_mask = mask[program_id];

  // Next value of the addressed mask
  always_comb begin
    update        = program_mask;
    update[macro] = 1'b1;
    if (clear_all || clear) begin
      update = '0;
    end
  end

  // One clock gate per program
  for (genvar p = 0; p < PROGRAMS; p++) begin : g_program
    logic              enable;
    logic              gated_clk;
    logic [MACROS-1:0] bits;

    assign enable = clear_all || ((set || clear) && (program_id == 6'(p)));

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= update;
    end

    assign mask[p] = bits;
  end

endmodule
