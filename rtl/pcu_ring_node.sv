// ============================================================================
// pcu_ring_node.sv  Ring-side node, command issue and STATUS
// ============================================================================

module pcu_ring_node
  import pcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_reset,
  input  logic                 ring_core_reset,
  input  logic                 ring_joint,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Command channel
  output logic                 command_toggle,
  output logic [2:0]           command_opcode,
  output logic [2:0]           command_macro,
  output logic [5:0]           command_program,
  output logic                 command_version,
  output logic [WORD_BITS-1:0] command_data,

  // Result channel
  input  logic                 result_toggle,
  input  logic [WORD_BITS-1:0] result_word,
  input  logic [1:0]           result_status,
  input  logic [1:0]           result_outcome,
  input  logic                 core_ready
);

  logic                 live;
  logic                 arrival_valid;
  logic [RING_BITS-1:0] arrival;
  logic                 forward_valid;
  logic [RING_BITS-1:0] forward;
  logic [RING_BITS-1:0] passing;

  logic [5:0]           hop;
  logic [2:0]           opcode;
  logic [1:0]           status;
  logic [WORD_BITS-1:0] data;

  logic                 taken;
  logic                 addressed;
  logic                 is_status;
  logic                 is_command;
  logic                 not_ready;
  logic                 busy;
  logic                 accept;
  logic                 status_clear;
  logic [1:0]           reply;
  logic [WORD_BITS-1:0] page;

  logic                 result_toggle_sync;
  logic                 result_seen;
  logic                 result_arrived;
  logic                 result_is_read;
  logic                 core_ready_sync;
  logic [WORD_BITS-1:0] held_word;
  logic [1:0]           held_status;
  logic [1:0]           held_outcome;
  logic                 aborted;

  assign live = !ring_reset;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    arrival_valid <= live && ring_in_valid;
  end

  always_ff @(posedge clk) begin
    arrival <= ring_in_data;
  end

  assign hop    = arrival[RING_HOP_LSB +: 6];
  assign opcode = arrival[RING_OPCODE_LSB +: 3];
  assign status = arrival[RING_STATUS_LSB +: 2];
  assign data   = arrival[RING_DATA_LSB +: WORD_BITS];

  // ==========================================================================
  // Reply
  // ==========================================================================

  assign taken        = live && arrival_valid;
  assign addressed    = taken && (hop == '0) && (status == ST_REQUEST);
  assign is_status    = opcode == OP_STATUS;
  assign is_command   = (opcode >= OP_WRITE) && (opcode <= OP_ACTIVATE);
  assign not_ready    = ring_core_reset || !core_ready_sync;
  assign busy         = command_toggle != result_seen;
  assign accept       = addressed && is_command && !not_ready && !busy;
  assign status_clear = addressed && is_status && data[1];

  // Reply status
  always_comb begin
    if (is_command && not_ready) begin
      reply = ST_NOT_READY;
    end else if (is_command && busy) begin
      reply = ST_BUSY;
    end else begin
      reply = ST_ACCEPTED;
    end
  end

  // STATUS pages
  always_comb begin
    if (data[0]) begin
      page = {57'd0, !not_ready, held_outcome, aborted, busy, held_status};
    end else begin
      page = held_word;
    end
  end

  // Forwarded message
  always_comb begin
    passing                    = arrival;
    passing[RING_HOP_LSB +: 6] = hop - 1'b1;
    if (addressed) begin
      passing[RING_STATUS_LSB +: 2] = reply;
    end
    if (addressed && is_status) begin
      passing[RING_DATA_LSB +: WORD_BITS] = page;
    end
  end

  always_ff @(posedge clk) begin
    forward_valid <= taken;
  end

  always_ff @(posedge clk) begin
    forward <= passing;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    ring_out_valid <= live && forward_valid;
  end

  always_ff @(posedge clk) begin
    if (live && forward_valid) begin
      ring_out_data <= forward;
    end else begin
      ring_out_data <= '0;
    end
  end

  // ==========================================================================
  // Command issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (ring_joint) begin
      command_toggle <= 1'b0;
    end else if (accept) begin
      command_toggle <= !command_toggle;
    end
  end

  // Load these only on accept. The core domain samples them without a
  // synchronizer once it sees the toggle, and they must not move before that.
  always_ff @(posedge clk) begin
    if (accept) begin
      command_opcode  <= opcode;
      command_macro   <= arrival[RING_MACRO_LSB +: 3];
      command_program <= arrival[RING_PROGRAM_LSB +: 6];
      command_version <= arrival[RING_VERSION_BIT];
      command_data    <= data;
    end
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  pcu_sync #(.STAGES(2)) u_result_sync (
    .clk (clk),
    .d   (result_toggle),
    .q   (result_toggle_sync)
  );

  pcu_sync #(.STAGES(2)) u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // The copy follows the synchronizer in every cycle, also in reset. A result
  // that returns during a ring reset is then dropped, not taken at release.
  always_ff @(posedge clk) begin
    result_seen <= result_toggle_sync;
  end

  assign result_arrived = live && (result_toggle_sync != result_seen);

  always_ff @(posedge clk) begin
    if (ring_joint) begin
      held_outcome <= OUTCOME_NONE;
    end else if (result_arrived) begin
      held_outcome <= result_outcome;
    end
  end

  // The result word and decode status change only with the DONE outcome of
  // a READ or READ_REG. The core domain keeps the result of a READ whose
  // outcome was dropped in a ring reset or that ended ABORTED, and the next
  // outcome must not carry it into STATUS (PCU Interface Specification,
  // sections 5.1 and 7.2). command_opcode still holds the pending command.
  assign result_is_read = (command_opcode == OP_READ) || (command_opcode == OP_READ_REG);

  always_ff @(posedge clk) begin
    if (ring_joint) begin
      held_word   <= '0;
      held_status <= '0;
    end else if (result_arrived && result_is_read && (result_outcome == OUTCOME_DONE)) begin
      held_word   <= result_word;
      held_status <= result_status;
    end
  end

  // Setting wins over a STATUS clear in the same cycle, to avoid losing an
  // ABORTED that the host has not yet seen.
  always_ff @(posedge clk) begin
    if (ring_joint) begin
      aborted <= 1'b0;
    end else if (ring_reset && busy) begin
      aborted <= 1'b1;
    end else if (result_arrived && (result_outcome == OUTCOME_ABORTED)) begin
      aborted <= 1'b1;
    end else if (status_clear) begin
      aborted <= 1'b0;
    end
  end

endmodule
