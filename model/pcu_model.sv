// ============================================================================
// pcu_model.sv  Reference model of the program-context unit
// ============================================================================

package pcu_model;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int SELECTOR_REACH = 96;
  localparam int PHV_BYTES      = 96;
  localparam int KEY_BYTES      = 16;
  localparam int MACROS         = 8;
  localparam int PROGRAMS       = 64;
  localparam int WORDS          = 128;
  localparam int LATENCY        = 9;
  localparam int ENTRY_EDGE     = 4;
  localparam int DECODE_EDGE    = 3;

  localparam logic [2:0] OP_STATUS    = 3'd0;
  localparam logic [2:0] OP_WRITE     = 3'd1;
  localparam logic [2:0] OP_WRITE_RAW = 3'd2;
  localparam logic [2:0] OP_READ      = 3'd3;
  localparam logic [2:0] OP_READ_REG  = 3'd4;
  localparam logic [2:0] OP_ACTIVATE  = 3'd5;

  localparam logic [1:0] REQUEST   = 2'd0;
  localparam logic [1:0] ACCEPTED  = 2'd1;
  localparam logic [1:0] BUSY      = 2'd2;
  localparam logic [1:0] NOT_READY = 2'd3;

  localparam logic [1:0] OUTCOME_NONE       = 2'd0;
  localparam logic [1:0] OUTCOME_DONE       = 2'd1;
  localparam logic [1:0] OUTCOME_INCOMPLETE = 2'd2;
  localparam logic [1:0] OUTCOME_ABORTED    = 2'd3;

  localparam logic [1:0] DECODE_CLEAN         = 2'd0;
  localparam logic [1:0] DECODE_CORRECTED     = 2'd1;
  localparam logic [1:0] DECODE_UNCORRECTABLE = 2'd2;

  typedef logic [767:0] phv_t;
  typedef logic [56:0]  data_t;
  typedef logic [63:0]  word_t;
  typedef logic [127:0] key_t;

  typedef struct packed {
    logic [5:0]  hop;
    logic [2:0]  opcode;
    logic [1:0]  status;
    logic [2:0]  macro;
    logic [5:0]  program_id;
    logic        version;
    logic [63:0] data;
  } message_t;

  typedef struct packed {
    logic [127:0] key_a;
    logic [127:0] key_b;
    logic [19:0]  addr_a;
    logic [19:0]  addr_b;
    logic [113:0] microcode;
    logic         ecc_error;
  } result_t;

  typedef struct packed {
    result_t result;
    logic    corrected;
    logic    uncorrectable;
  } lookup_t;

  // --------------------------------------------------------------------------
  // Error correction
  // --------------------------------------------------------------------------

  function automatic bit is_check_position(int position);
    return (position & (position - 1)) == 0;
  endfunction

  function automatic word_t secded_encode(data_t data);
    word_t word;
    int    index;
    logic  parity;

    word  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if (!is_check_position(position)) begin
        word[position] = data[index];
        index++;
      end
    end

    for (int j = 0; j < 6; j++) begin
      parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (position[j] && position != (1 << j)) begin
          parity ^= word[position];
        end
      end
      word[1 << j] = parity;
    end

    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic data_t extract_data(word_t word);
    data_t data;
    int    index;

    data  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if (!is_check_position(position)) begin
        data[index] = word[position];
        index++;
      end
    end
    return data;
  endfunction

  function automatic logic [5:0] syndrome_of(word_t word);
    logic [5:0] syndrome;

    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (word[position]) begin
        syndrome ^= position[5:0];
      end
    end
    return syndrome;
  endfunction

  function automatic logic [1:0] decode_status(word_t word);
    if (^word) begin
      return DECODE_CORRECTED;
    end
    if (syndrome_of(word) != 0) begin
      return DECODE_UNCORRECTABLE;
    end
    return DECODE_CLEAN;
  endfunction

  function automatic data_t secded_decode(word_t word);
    word_t fixed;

    fixed = word;
    if (^word) begin
      fixed[syndrome_of(word)] = ~fixed[syndrome_of(word)];
    end
    return extract_data(fixed);
  endfunction

  // --------------------------------------------------------------------------
  // Key building, hash and address
  // --------------------------------------------------------------------------

  function automatic int selector_start(int selector);
    return (selector * (PHV_BYTES - SELECTOR_REACH)) / 15;
  endfunction

  function automatic logic [6:0] selector_index(data_t layout_low, data_t layout_high, int selector);
    if (selector < 8) begin
      return layout_low[7 * selector +: 7];
    end
    return layout_high[7 * (selector - 8) +: 7];
  endfunction

  function automatic key_t build_key(phv_t phv, data_t layout_low, data_t layout_high, logic [15:0] enable);
    key_t key;
    int   index;
    int   start;

    key = '0;
    for (int s = 0; s < KEY_BYTES; s++) begin
      index = int'(selector_index(layout_low, layout_high, s));
      start = selector_start(s);
      if (enable[s] && index >= start && index < start + SELECTOR_REACH) begin
        key[8 * s +: 8] = phv[8 * index +: 8];
      end
    end
    return key;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    logic feedback;

    for (int b = 7; b >= 0; b--) begin
      feedback = crc[15] ^ value[b];
      crc      = crc << 1;
      if (feedback) begin
        crc ^= 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_key(key_t key, logic [15:0] seed);
    logic [15:0] crc;

    crc = seed;
    for (int s = 0; s < KEY_BYTES; s++) begin
      crc = crc16_byte(crc, key[8 * s +: 8]);
    end
    return crc;
  endfunction

  function automatic logic [19:0] table_address(logic [15:0] crc, logic [19:0] base, logic [4:0] size);
    int          width;
    logic [19:0] offset;

    width  = (size > 16) ? 16 : int'(size);
    offset = {4'd0, crc} & ((20'd1 << width) - 20'd1);
    return base + offset;
  endfunction

  // --------------------------------------------------------------------------
  // Table parameter fields
  // --------------------------------------------------------------------------

  function automatic logic [19:0] parameter_base(data_t word);
    return word[19:0];
  endfunction

  function automatic logic [4:0] parameter_size(data_t word);
    return word[24:20];
  endfunction

  function automatic logic [15:0] parameter_seed(data_t word);
    return word[40:25];
  endfunction

  function automatic logic [15:0] parameter_enable(data_t word);
    return word[56:41];
  endfunction

  function automatic data_t table_parameters(logic [19:0] base, logic [4:0] size, logic [15:0] seed, logic [15:0] enable);
    return {enable, seed, size, base};
  endfunction

  // --------------------------------------------------------------------------
  // Packet lookup from eight stored words
  // --------------------------------------------------------------------------

  function automatic lookup_t lookup_decoded(phv_t phv, data_t data [MACROS], logic [1:0] status [MACROS]);
    lookup_t lookup;
    logic    any_corrected;
    logic    any_uncorrectable;

    any_corrected     = 1'b0;
    any_uncorrectable = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      if (status[m] == DECODE_CORRECTED) begin
        any_corrected = 1'b1;
      end
      if (status[m] == DECODE_UNCORRECTABLE) begin
        any_uncorrectable = 1'b1;
      end
    end

    lookup.result.key_a     = build_key(phv, data[0], data[1], parameter_enable(data[4]));
    lookup.result.key_b     = build_key(phv, data[2], data[3], parameter_enable(data[5]));
    lookup.result.addr_a    = table_address(crc16_key(lookup.result.key_a, parameter_seed(data[4])),
                                            parameter_base(data[4]), parameter_size(data[4]));
    lookup.result.addr_b    = table_address(crc16_key(lookup.result.key_b, parameter_seed(data[5])),
                                            parameter_base(data[5]), parameter_size(data[5]));
    lookup.result.microcode = {data[7], data[6]};
    lookup.result.ecc_error = any_uncorrectable;
    lookup.corrected        = any_corrected && !any_uncorrectable;
    lookup.uncorrectable    = any_uncorrectable;
    return lookup;
  endfunction

  function automatic lookup_t lookup_words(phv_t phv, word_t words [MACROS]);
    data_t      data [MACROS];
    logic [1:0] status [MACROS];

    for (int m = 0; m < MACROS; m++) begin
      data[m]   = secded_decode(words[m]);
      status[m] = decode_status(words[m]);
    end
    return lookup_decoded(phv, data, status);
  endfunction

  // --------------------------------------------------------------------------
  // Ring message helpers
  // --------------------------------------------------------------------------

  function automatic bit is_addressed(message_t message);
    return message.hop == 6'd0 && message.status == REQUEST;
  endfunction

  function automatic bit is_command(logic [2:0] opcode);
    return opcode >= OP_WRITE && opcode <= OP_ACTIVATE;
  endfunction

  function automatic bit needs_slot(logic [2:0] opcode);
    return opcode == OP_WRITE || opcode == OP_WRITE_RAW || opcode == OP_READ;
  endfunction

  function automatic message_t forwarded(message_t message);
    message_t copy;

    copy     = message;
    copy.hop = message.hop - 6'd1;
    return copy;
  endfunction

  function automatic logic [1:0] reply_status(logic [2:0] opcode, bit core_ready, bit pending);
    if (!is_command(opcode)) begin
      return ACCEPTED;
    end
    if (!core_ready) begin
      return NOT_READY;
    end
    if (pending) begin
      return BUSY;
    end
    return ACCEPTED;
  endfunction

  // --------------------------------------------------------------------------
  // Counting at a core reset
  // --------------------------------------------------------------------------

  // Edge at which the core domain enters reset, from the last core_clk edge before core_rst_n falls
  function automatic longint entry_edge_after(longint fall_edge);
    return fall_edge + ENTRY_EDGE;
  endfunction

  // A PHV is counted when the core domain is still out of reset after its decode edge
  function automatic bit counted_before_reset(longint accept_edge, longint entry_edge);
    return accept_edge + DECODE_EDGE < entry_edge;
  endfunction

  // --------------------------------------------------------------------------
  // Architectural state
  // --------------------------------------------------------------------------

  class pcu_state;
    word_t       memory [MACROS][WORDS];
    data_t       decoded [MACROS][WORDS];
    logic [1:0]  status_of [MACROS][WORDS];
    logic [63:0] active;
    logic [7:0]  written [PROGRAMS];
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    word_t       result_word;
    logic [1:0]  result_status;
    logic [1:0]  outcome;
    logic        aborted;

    function new();
      joint_reset();
    endfunction

    function void joint_reset();
      for (int m = 0; m < MACROS; m++) begin
        for (int a = 0; a < WORDS; a++) begin
          store(m, 7'(a), '0);
        end
      end
      active              = '0;
      corrected_count     = '0;
      uncorrectable_count = '0;
      result_word         = '0;
      result_status       = DECODE_CLEAN;
      outcome             = OUTCOME_NONE;
      aborted             = 1'b0;
      clear_masks();
    endfunction

    function void clear_masks();
      for (int p = 0; p < PROGRAMS; p++) begin
        written[p] = '0;
      end
    endfunction

    function void store(int macro, logic [6:0] address, word_t word);
      memory[macro][address]    = word;
      decoded[macro][address]   = secded_decode(word);
      status_of[macro][address] = decode_status(word);
    endfunction

    function logic [6:0] address(logic [5:0] program_id, logic version);
      return {program_id, version};
    endfunction

    function logic inactive_version(logic [5:0] program_id);
      return ~active[program_id];
    endfunction

    function lookup_t lookup(phv_t phv, logic [5:0] program_id, logic version);
      data_t      data [MACROS];
      logic [1:0] status [MACROS];

      for (int m = 0; m < MACROS; m++) begin
        data[m]   = decoded[m][address(program_id, version)];
        status[m] = status_of[m][address(program_id, version)];
      end
      return lookup_decoded(phv, data, status);
    endfunction

    function logic [63:0] register_value(logic [2:0] select, logic [5:0] program_id);
      case (select)
        3'd0:    return {48'd0, corrected_count};
        3'd1:    return {48'd0, uncorrectable_count};
        3'd2:    return {32'd0, active[31:0]};
        3'd3:    return {32'd0, active[63:32]};
        3'd4:    return {56'd0, written[program_id]};
        default: return '0;
      endcase
    endfunction

    function logic [63:0] status_page(logic page, logic busy, logic ready);
      if (!page) begin
        return result_word;
      end
      return {57'd0, ready, outcome, aborted, busy,
              result_status == DECODE_UNCORRECTABLE, result_status == DECODE_CORRECTED};
    endfunction

    // Outcome of a command as the core domain would run it now, without effect
    function logic [1:0] predicted_outcome(message_t command);
      if (command.opcode == OP_ACTIVATE && written[command.program_id] != 8'hFF) begin
        return OUTCOME_INCOMPLETE;
      end
      return OUTCOME_DONE;
    endfunction

    function logic [1:0] execute(message_t command);
      logic [6:0] target;

      case (command.opcode)
        OP_WRITE, OP_WRITE_RAW: begin
          target = address(command.program_id, inactive_version(command.program_id));
          store(command.macro, target, (command.opcode == OP_WRITE) ? secded_encode(command.data[56:0])
                                                                    : command.data);
          written[command.program_id][command.macro] = 1'b1;
          outcome = OUTCOME_DONE;
        end
        OP_READ: begin
          result_word   = memory[command.macro][address(command.program_id, command.version)];
          result_status = decode_status(result_word);
          outcome       = OUTCOME_DONE;
        end
        OP_READ_REG: begin
          result_word   = register_value(command.data[2:0], command.program_id);
          result_status = DECODE_CLEAN;
          outcome       = OUTCOME_DONE;
        end
        OP_ACTIVATE: begin
          if (written[command.program_id] == 8'hFF) begin
            active[command.program_id]  = ~active[command.program_id];
            written[command.program_id] = '0;
            outcome = OUTCOME_DONE;
          end else begin
            outcome = OUTCOME_INCOMPLETE;
          end
        end
        default: begin
        end
      endcase
      return outcome;
    endfunction

    function void count(lookup_t lookup);
      if (lookup.uncorrectable && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count++;
      end
      if (lookup.corrected && corrected_count != 16'hFFFF) begin
        corrected_count++;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Self-test against values worked out independently
  // --------------------------------------------------------------------------

  function automatic int self_test();
    int         failures;
    word_t      word;
    phv_t       phv;
    key_t       key;
    data_t      layout_low;
    data_t      layout_high;
    logic [6:0] indices [KEY_BYTES];
    logic [15:0] crc;
    byte        text [9];
    word_t      words [MACROS];
    lookup_t    lookup;

    failures = 0;

    // Code words
    if (secded_encode(57'h1) != 64'h0000_0000_0000_000F) failures++;
    if (secded_encode(57'h1 << 56) != 64'h8000_0001_0001_0117) failures++;
    if (secded_encode(57'h123_4567_89AB_CDEF) != 64'h91A2_B3C4_6AF3_BDF9) failures++;
    if (secded_encode('1) != '1) failures++;
    if (secded_encode('0) != '0) failures++;

    // Decode of one, two and three flipped bits
    word = secded_encode(57'h123_4567_89AB_CDEF);
    if (decode_status(word) != DECODE_CLEAN) failures++;
    if (secded_decode(word ^ (64'd1 << 37)) != 57'h123_4567_89AB_CDEF) failures++;
    if (decode_status(word ^ (64'd1 << 37)) != DECODE_CORRECTED) failures++;
    if (secded_decode(word ^ 64'd1) != 57'h123_4567_89AB_CDEF) failures++;
    if (decode_status(word ^ 64'd1) != DECODE_CORRECTED) failures++;
    if (decode_status(word ^ 64'h0000_0000_0100_0010) != DECODE_UNCORRECTABLE) failures++;
    if (secded_decode(word ^ 64'h0000_0000_0100_0010) != extract_data(word ^ 64'h0000_0000_0100_0010)) failures++;
    if (decode_status(word ^ 64'h0000_0000_0100_0011) != DECODE_CORRECTED) failures++;

    // CRC catalogue values and a fixed key
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc  = 16'hFFFF;
    foreach (text[i]) crc = crc16_byte(crc, text[i]);
    if (crc != 16'h29B1) failures++;
    crc = 16'h0000;
    foreach (text[i]) crc = crc16_byte(crc, text[i]);
    if (crc != 16'h31C3) failures++;
    for (int s = 0; s < KEY_BYTES; s++) key[8 * s +: 8] = 8'(s);
    if (crc16_key(key, 16'h1D0F) != 16'h1496) failures++;

    // Addresses: size 0, a wrapping size 16 table and a size above 16
    if (table_address(16'h1234, 20'hFFF00, 5'd16) != 20'h01134) failures++;
    if (table_address(16'h1234, 20'h12345, 5'd0) != 20'h12345) failures++;
    if (table_address(16'hFFFF, 20'hFFFFF, 5'd31) != 20'h0FFFE) failures++;
    if (table_address(16'h1496, 20'hFFF00, 5'd16) != 20'h01396) failures++;

    // Key and address of a fixed layout, with one index past the last PHV byte and one byte disabled
    if (selector_start(1) != 0 || selector_start(8) != 0 || selector_start(15) != 0) failures++;
    for (int b = 0; b < PHV_BYTES; b++) phv[8 * b +: 8] = 8'((b * 7 + 3) & 8'hFF);
    indices = '{7'd0, 7'd70, 7'd2, 7'd75, 7'd6, 7'd77, 7'd9, 7'd82,
                7'd13, 7'd84, 7'd16, 7'd89, 7'd20, 7'd91, 7'd23, 7'd96};
    layout_low  = '0;
    layout_high = '0;
    for (int s = 0; s < 8; s++) begin
      layout_low[7 * s +: 7]  = indices[s];
      layout_high[7 * s +: 7] = indices[s + 8];
    end
    key = build_key(phv, layout_low, layout_high, 16'hFEFF);
    if (key != 128'h00A4_808F_7273_4F00_4142_1E2D_1011_ED03) failures++;
    crc = crc16_key(key, 16'hBEEF);
    if (crc != 16'hB129) failures++;
    if (table_address(crc, 20'hFFFF0, 5'd5) != 20'hFFFF9) failures++;

    // The same layout through stored words, with one word corrected
    for (int m = 0; m < MACROS; m++) words[m] = '0;
    words[0] = secded_encode(layout_low) ^ (64'd1 << 9);
    words[1] = secded_encode(layout_high);
    words[4] = secded_encode(table_parameters(20'hFFFF0, 5'd5, 16'hBEEF, 16'hFEFF));
    words[6] = secded_encode(57'h1);
    lookup   = lookup_words(phv, words);
    if (lookup.result.key_a != 128'h00A4_808F_7273_4F00_4142_1E2D_1011_ED03) failures++;
    if (lookup.result.addr_a != 20'hFFFF9 || lookup.result.key_b != '0) failures++;
    if (lookup.result.microcode != 114'h1 || lookup.result.ecc_error) failures++;
    if (!lookup.corrected || lookup.uncorrectable) failures++;
    words[7] = 64'h18;
    lookup   = lookup_words(phv, words);
    if (!lookup.result.ecc_error || lookup.corrected || !lookup.uncorrectable) failures++;
    if (lookup.result.microcode != {57'h1, 57'h1}) failures++;

    // Counting by the last edge before core_rst_n falls
    if (!counted_before_reset(100, entry_edge_after(100))) failures++;
    if (counted_before_reset(101, entry_edge_after(100))) failures++;
    if (entry_edge_after(100) != 104) failures++;

    // Replies in priority order
    if (reply_status(OP_STATUS, 1'b0, 1'b1) != ACCEPTED) failures++;
    if (reply_status(3'd6, 1'b0, 1'b0) != ACCEPTED) failures++;
    if (reply_status(OP_WRITE, 1'b0, 1'b1) != NOT_READY) failures++;
    if (reply_status(OP_ACTIVATE, 1'b1, 1'b1) != BUSY) failures++;
    if (reply_status(OP_READ_REG, 1'b1, 1'b0) != ACCEPTED) failures++;

    return failures;
  endfunction

endpackage
