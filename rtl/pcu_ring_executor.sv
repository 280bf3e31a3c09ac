// ============================================================================
// pcu_ring_executor.sv  Core-side command execution and memory clear
// ============================================================================

module pcu_ring_executor
  import pcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_enable,
  input  logic                         core_reset,
  input  logic                         core_ring_reset,
  input  logic                         core_joint,

  // Command channel
  input  logic                         command_toggle,
  input  logic [2:0]                   command_opcode,
  input  logic [2:0]                   command_macro,
  input  logic [5:0]                   command_program,
  input  logic                         command_version,
  input  logic [WORD_BITS-1:0]         command_data,

  // Result channel
  output logic                         result_toggle,
  output logic [WORD_BITS-1:0]         result_word,
  output logic [1:0]                   result_status,
  output logic [1:0]                   result_outcome,
  output logic                         core_ready,

  // Datapath
  input  logic                         s1_valid,
  input  logic [PROGRAMS-1:0]          active_version,
  input  logic [MACROS*WORD_BITS-1:0]  read_raw,
  input  logic [MACROS-1:0]            read_corrected,
  input  logic [MACROS-1:0]            read_uncorrectable,
  input  logic                         s4_valid,
  output logic                         accept_enable,
  output logic                         access_valid,
  output logic                         access_write,
  output logic [MACROS-1:0]            access_macros,
  output logic [MEM_ADDR_BITS-1:0]     access_address,
  output logic [WORD_BITS-1:0]         access_data,
  output logic                         activate_valid,
  output logic [5:0]                   activate_program
);

  logic                     live;
  logic                     command_toggle_sync;
  logic                     command_seen;
  logic                     command_arrived;
  logic                     pending;

  logic [2:0]               opcode;
  logic [2:0]               macro;
  logic [5:0]               program_id;
  logic                     version;
  logic [WORD_BITS-1:0]     data;

  logic                     is_write;
  logic                     is_read;
  logic                     is_read_reg;
  logic                     is_activate;
  logic                     needs_slot;

  logic                     clear_active;
  logic [MEM_ADDR_BITS-1:0] clear_address;
  logic                     clear_write;

  logic                     waiting;
  logic                     access_command;
  logic [2:0]               reading;
  logic                     read_done;
  logic                     immediate;
  logic                     complete;
  logic [6:0]               guard_count;
  logic                     guard_request;

  logic [WORD_BITS-1:0]     encoded;
  logic                     version_select;
  logic [WORD_BITS-1:0]     read_word;
  logic [WORD_BITS-1:0]     register_word;
  logic [MACROS-1:0]        program_mask;
  logic                     mask_full;

  logic [15:0]              corrected_count;
  logic [15:0]              uncorrectable_count;
  logic                     any_corrected;
  logic                     any_uncorrectable;

  assign live = !core_reset;

  // ==========================================================================
  // Command capture
  // ==========================================================================

  pcu_sync #(.STAGES(3)) u_command_sync (
    .clk (clk),
    .d   (command_toggle),
    .q   (command_toggle_sync)
  );

  always_ff @(posedge clk) begin
    command_seen <= command_toggle_sync;
  end

  assign command_arrived = command_toggle_sync != command_seen;
  assign pending         = command_seen != result_toggle;

  always_ff @(posedge clk) begin
    if (live && command_arrived) begin
      opcode     <= command_opcode;
      macro      <= command_macro;
      program_id <= command_program;
      version    <= command_version;
      data       <= command_data;
    end
  end

  // Opcode decode
  assign is_write    = (opcode == OP_WRITE) || (opcode == OP_WRITE_RAW);
  assign is_read     = opcode == OP_READ;
  assign is_read_reg = opcode == OP_READ_REG;
  assign is_activate = opcode == OP_ACTIVATE;
  assign needs_slot  = is_write || is_read;

  // ==========================================================================
  // Memory clear
  // ==========================================================================

  assign clear_write = live && clear_active && !s1_valid;

  always_ff @(posedge clk) begin
    if (core_joint) begin
      clear_active <= 1'b1;
    end else if (clear_write && (&clear_address)) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_address <= '0;
    end else if (clear_write) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_ready <= live && !clear_active;
  end

  // ==========================================================================
  // Slot access and guard
  // ==========================================================================

  assign waiting        = live && pending && needs_slot && !clear_active && (reading == '0);
  assign access_command = waiting && !s1_valid;

  always_ff @(posedge clk) begin
    if (waiting) begin
      guard_count <= guard_count + 1'b1;
    end else begin
      guard_count <= '0;
    end
  end

  // Request the guard only in a cycle in which S1 is busy. The access is then
  // still pending while phv_ready is low, as the slot guard requires.
  assign guard_request = waiting && s1_valid && (guard_count == 7'(GUARD_CYCLES - 1));
  assign accept_enable = live && !clear_active && !guard_request;

  pcu_secded_encoder u_encoder (
    .data (data[DATA_BITS-1:0]),
    .word (encoded)
  );

  // Access port
  assign version_select = is_read ? version : !active_version[program_id];

  assign access_valid = clear_write || access_command;
  assign access_write = clear_active || (access_command && is_write);

  always_comb begin
    if (clear_active) begin
      access_macros  = '1;
      access_address = clear_address;
      access_data    = '0;
    end else begin
      access_macros  = MACROS'(1) << macro;
      access_address = {program_id, version_select};
      access_data    = (opcode == OP_WRITE) ? encoded : data;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // Read pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= '0;
    end else begin
      reading <= {reading[1:0], access_command && is_read};
    end
  end

  // Stage the raw word until its decode flags arrive a cycle later. A READ
  // ended by a core reset must leave the result word untouched.
  always_ff @(posedge clk) begin
    if (reading[1]) begin
      read_word <= read_raw[WORD_BITS*macro +: WORD_BITS];
    end
  end

  assign read_done = live && reading[2];
  assign immediate = live && pending && !needs_slot;
  assign complete  = immediate || (access_command && is_write) || read_done;

  assign mask_full        = &program_mask;
  assign activate_valid   = immediate && is_activate && mask_full;
  assign activate_program = program_id;

  // READ_REG select
  always_comb begin
    case (data[2:0])
      REG_CORRECTED:     register_word = WORD_BITS'(corrected_count);
      REG_UNCORRECTABLE: register_word = WORD_BITS'(uncorrectable_count);
      REG_ACTIVE_LOW:    register_word = WORD_BITS'(active_version[31:0]);
      REG_ACTIVE_HIGH:   register_word = WORD_BITS'(active_version[63:32]);
      REG_MASK:          register_word = WORD_BITS'(program_mask);
      default:           register_word = '0;
    endcase
  end

  // The result toggle follows the command toggle during a core reset instead
  // of being reset. Every command that reaches a core in reset is thereby
  // answered ABORTED, and no toggle edge appears at release.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_toggle <= command_toggle_sync;
      if (result_toggle != command_toggle_sync) begin
        result_outcome <= OUTCOME_ABORTED;
      end
    end else if (complete) begin
      result_toggle <= command_seen;
      if (is_activate && !mask_full) begin
        result_outcome <= OUTCOME_INCOMPLETE;
      end else begin
        result_outcome <= OUTCOME_DONE;
      end
    end
  end

  // Result word and decode status
  always_ff @(posedge clk) begin
    if (core_joint) begin
      result_word   <= '0;
      result_status <= '0;
    end else if (read_done) begin
      result_word   <= read_word;
      result_status <= {read_uncorrectable[macro], read_corrected[macro]};
    end else if (immediate && is_read_reg) begin
      result_word   <= register_word;
      result_status <= '0;
    end
  end

  // ==========================================================================
  // Written masks
  // ==========================================================================

  pcu_ring_masks u_masks (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .clear_all    (core_reset || core_ring_reset),
    .set          (access_command && is_write),
    .clear        (activate_valid),
    .program_id   (program_id),
    .macro        (macro),
    .program_mask (program_mask)
  );

  // ==========================================================================
  // Error counters
  // ==========================================================================

  assign any_corrected     = |read_corrected;
  assign any_uncorrectable = |read_uncorrectable;

  always_ff @(posedge clk) begin
    if (core_joint) begin
      corrected_count <= '0;
    end else if (live && s4_valid && any_corrected && !any_uncorrectable && !(&corrected_count)) begin
      corrected_count <= corrected_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_joint) begin
      uncorrectable_count <= '0;
    end else if (live && s4_valid && any_uncorrectable && !(&uncorrectable_count)) begin
      uncorrectable_count <= uncorrectable_count + 1'b1;
    end
  end

endmodule
