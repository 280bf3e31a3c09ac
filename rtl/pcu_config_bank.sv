// ============================================================================
// pcu_config_bank.sv  Configuration memories, read registers and decoders
// ============================================================================

module pcu_config_bank
  import pcu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          scan_enable,
  input  logic [MACROS-1:0]             macro_enable,
  input  logic [MACROS-1:0]             macro_write,
  input  logic [MEM_ADDR_BITS-1:0]      macro_address,
  input  logic [WORD_BITS-1:0]          macro_write_data,
  output logic [MACROS*WORD_BITS-1:0]   s3_raw,
  output logic [MACROS*DATA_BITS-1:0]   s4_data,
  output logic [MACROS-1:0]             s4_corrected,
  output logic [MACROS-1:0]             s4_uncorrectable
);

  logic [WORD_BITS-1:0] read_data [MACROS];

  // ==========================================================================
  // Memories
  // ==========================================================================

  pcu_sram u_key_a_layout0 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_KEY_A0]),
    .write      (macro_write[MACRO_KEY_A0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_KEY_A0])
  );

  pcu_sram u_key_a_layout1 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_KEY_A1]),
    .write      (macro_write[MACRO_KEY_A1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_KEY_A1])
  );

  pcu_sram u_key_b_layout0 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_KEY_B0]),
    .write      (macro_write[MACRO_KEY_B0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_KEY_B0])
  );

  pcu_sram u_key_b_layout1 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_KEY_B1]),
    .write      (macro_write[MACRO_KEY_B1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_KEY_B1])
  );

  pcu_sram u_table_a (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_TABLE_A]),
    .write      (macro_write[MACRO_TABLE_A]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_TABLE_A])
  );

  pcu_sram u_table_b (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_TABLE_B]),
    .write      (macro_write[MACRO_TABLE_B]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_TABLE_B])
  );

  pcu_sram u_microcode0 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_CODE0]),
    .write      (macro_write[MACRO_CODE0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_CODE0])
  );

  pcu_sram u_microcode1 (
    .clk        (core_clk),
    .enable     (macro_enable[MACRO_CODE1]),
    .write      (macro_write[MACRO_CODE1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data[MACRO_CODE1])
  );

  // ==========================================================================
  // Read registers and decoders
  // ==========================================================================

  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    logic                 read_issued;
    logic                 raw_loaded;
    logic                 raw_clk;
    logic                 data_clk;
    logic [WORD_BITS-1:0] raw;
    logic [DATA_BITS-1:0] decoded;
    logic                 decoded_corrected;
    logic                 decoded_uncorrectable;
    logic [DATA_BITS-1:0] data;
    logic                 corrected;
    logic                 uncorrectable;

    // Read tracking
    // Reload the registers behind a macro only after a read. A write leaves
    // the macro output as it was.
    always_ff @(posedge core_clk) begin
      read_issued <= macro_enable[m] & ~macro_write[m];
      raw_loaded  <= read_issued;
    end

    // S3 raw word
    pcu_clock_gate u_raw_gate (
      .clk         (core_clk),
      .enable      (read_issued),
      .test_enable (scan_enable),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw <= read_data[m];
    end

    // S4 decoded word and status
    pcu_secded_decoder u_decoder (
      .word          (raw),
      .data          (decoded),
      .corrected     (decoded_corrected),
      .uncorrectable (decoded_uncorrectable)
    );

    pcu_clock_gate u_data_gate (
      .clk         (core_clk),
      .enable      (raw_loaded),
      .test_enable (scan_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data          <= decoded;
      corrected     <= decoded_corrected;
      uncorrectable <= decoded_uncorrectable;
    end

    assign s3_raw[WORD_BITS*m +: WORD_BITS]  = raw;
    assign s4_data[DATA_BITS*m +: DATA_BITS] = data;
    assign s4_corrected[m]                   = corrected;
    assign s4_uncorrectable[m]               = uncorrectable;

  end

endmodule
