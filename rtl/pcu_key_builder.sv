// ============================================================================
// pcu_key_builder.sv  Byte-select crossbar of one match key
// ============================================================================

module pcu_key_builder
  import pcu_pkg::*;
(
  input  logic                     core_clk,
  input  logic [PHV_BITS-1:0]      s4_phv,
  input  logic [7*SELECTORS-1:0]   s4_indices,
  input  logic [SELECTORS-1:0]     s4_byte_enable,
  output logic [KEY_BITS-1:0]      s6_key
);

  localparam int GROUPS      = 2;
  localparam int GROUP_BYTES = (SELECTOR_REACH + GROUPS - 1) / GROUPS;

  for (genvar s = 0; s < SELECTORS; s++) begin : g_selector

    localparam int START = s * (PHV_BYTES - SELECTOR_REACH) / (SELECTORS - 1);

    logic [6:0]                index;
    logic [SELECTOR_REACH-1:0] select;
    logic [GROUPS-1:0][7:0]    candidate;
    logic [GROUPS-1:0]         hit;
    logic [GROUPS-1:0][7:0]    s5_candidate;
    logic [GROUPS-1:0]         s5_hit;
    logic [7:0]                key_byte;
    logic [7:0]                s6_byte;

    // Byte select
    // Decode the index straight into one line per window byte. Subtracting
    // the window start first would put an adder ahead of the crossbar, and a
    // binary mux tree would load the low index bits with hundreds of gates.
    assign index = s4_indices[7*s +: 7];

    for (genvar k = 0; k < SELECTOR_REACH; k++) begin : g_select
      assign select[k] = index == 7'(START + k);
    end

    // Window in two groups
    // An index outside the window raises no select line, so every hit bit
    // stays low and the key byte is zero.
    for (genvar g = 0; g < GROUPS; g++) begin : g_group

      localparam int FIRST = GROUP_BYTES * g;
      localparam int COUNT = (SELECTOR_REACH - FIRST < GROUP_BYTES) ? SELECTOR_REACH - FIRST : GROUP_BYTES;

      for (genvar b = 0; b < 8; b++) begin : g_bit
        logic [COUNT-1:0] column;

        for (genvar k = 0; k < COUNT; k++) begin : g_column
          assign column[k] = s4_phv[8*(START + FIRST + k) + b];
        end

        assign candidate[g][b] = |(column & select[FIRST +: COUNT]);
      end

      assign hit[g] = s4_byte_enable[s] && |select[FIRST +: COUNT];
    end

    // S5 group candidates
    always_ff @(posedge core_clk) begin
      s5_candidate <= candidate;
      s5_hit       <= hit;
    end

    // S6 group select
    always_comb begin
      key_byte = 8'd0;
      for (int g = 0; g < GROUPS; g++) begin
        key_byte = key_byte | (s5_candidate[g] & {8{s5_hit[g]}});
      end
    end

    always_ff @(posedge core_clk) begin
      s6_byte <= key_byte;
    end

    assign s6_key[8*s +: 8] = s6_byte;

  end

endmodule
