// ============================================================================
// pcu_tb.sv  Self-checking testbench of the program-context unit
// ============================================================================

`timescale 1ns/1ps

module pcu_tb;

  import pcu_model::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [767:0] phv_data;
  logic [5:0]   phv_program;
  logic         phv_valid;
  logic         phv_ready;
  logic [127:0] out_key_a;
  logic [127:0] out_key_b;
  logic [19:0]  out_addr_a;
  logic [19:0]  out_addr_b;
  logic [113:0] out_microcode;
  logic         out_valid;
  logic         out_ecc_error;
  logic         ring_in_valid;
  logic [84:0]  ring_in_data;
  logic         ring_out_valid;
  logic [84:0]  ring_out_data;
  logic         scan_enable;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  pcu dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .phv_data      (phv_data),
    .phv_program   (phv_program),
    .phv_valid     (phv_valid),
    .phv_ready     (phv_ready),
    .out_key_a     (out_key_a),
    .out_key_b     (out_key_b),
    .out_addr_a    (out_addr_a),
    .out_addr_b    (out_addr_b),
    .out_microcode (out_microcode),
    .out_valid     (out_valid),
    .out_ecc_error (out_ecc_error),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings, random source and reporting
  // ==========================================================================

  localparam realtime RESET_MIN_NS     = 100.0;
  localparam int      CLEAR_CYCLES     = 128;
  localparam int      GUARD_WAIT       = 64;
  localparam int      GUARD_RING_BOUND = 30;
  localparam int      FAILURE_LIMIT    = 12;

  string       test_name;
  string       test_names [$];
  int          seed;
  real         core_period;
  real         ring_half;
  real         ring_period;
  real         ring_phase;
  real         watchdog_us;
  logic [63:0] random_state;
  int          failures;
  pcu_state    model;

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [84:0] random85();
    logic [31:0] upper;

    upper = random32();
    return {upper[20:0], random64()};
  endfunction

  // Tests named by +test, separated by commas
  function automatic void split_test_names();
    int start;

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  bit finished;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) begin
      return;
    end
    failures++;
    $display("BENCH FAIL t=%0.3f ns test=%s: %s", $realtime, test_name, text);
    if (failures >= FAILURE_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE t=%0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime last_core_edge_time;
  realtime last_ring_edge_time;
  longint  core_edge;
  longint  ring_edge;

  // ==========================================================================
  // Reset control
  // ==========================================================================

  realtime core_assert_time;
  realtime core_release_time;
  realtime ring_assert_time;
  longint  core_edge_at_release;
  longint  ring_edge_at_release;
  bit      core_clear_expected;
  int      ready_low_edges;
  bit      release_watch;
  int      first_cycle_accepts;
  bit      first_ready_seen;

  // True while the memory clear that followed the last core release may still run
  function automatic bit core_within_clear();
    return core_clear_expected && ($realtime < core_release_time + (CLEAR_CYCLES + 8) * core_period);
  endfunction

  // Core readiness as the ring domain sees it at time t: 1 ready, 0 not ready, -1 either
  function automatic int core_ready_view(realtime t);
    realtime margin;
    realtime ready_time;

    margin = 5.0 * ring_period;
    if (core_rst_n == 1'b0 && t >= core_assert_time) begin
      return (t >= core_assert_time + margin) ? 0 : -1;
    end
    if (t < core_release_time) begin
      return -1;
    end
    ready_time = core_release_time + (core_clear_expected ? (CLEAR_CYCLES + 6) : 6) * core_period;
    if (t <= core_release_time + (core_clear_expected ? CLEAR_CYCLES : 3) * core_period) begin
      return 0;
    end
    if (t >= ready_time + margin) begin
      return 1;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Packet traffic
  // ==========================================================================

  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_UNBROKEN = 1;
  localparam int TRAFFIC_RANDOM   = 2;
  localparam int TRAFFIC_PATTERN  = 3;

  typedef struct {
    phv_t       phv;
    logic [5:0] program_id;
    int         directed;
  } offer_t;

  int         traffic_mode;
  int         gap_percent;
  bit         traffic_pattern [$];
  int         pattern_index;
  logic [5:0] traffic_programs [$];
  int         focus_program;
  int         focus_percent;
  int         accept_budget;
  offer_t     directed_offers [$];
  int         offered_directed;

  function automatic phv_t random_phv();
    phv_t phv;

    for (int i = 0; i < 24; i++) begin
      phv[32 * i +: 32] = random32();
    end
    return phv;
  endfunction

  function automatic logic [5:0] pick_program();
    if (focus_program >= 0 && chance(focus_percent)) begin
      return 6'(focus_program);
    end
    if (traffic_programs.size() == 0) begin
      return 6'(random_below(PROGRAMS));
    end
    return traffic_programs[random_below(traffic_programs.size())];
  endfunction

  task automatic set_traffic(int mode, int gap);
    traffic_mode  = mode;
    gap_percent   = gap;
    pattern_index = 0;
  endtask

  task automatic set_programs(logic [5:0] programs [$]);
    traffic_programs = programs;
  endtask

  task automatic set_pattern(bit pattern [$]);
    traffic_pattern = pattern;
    pattern_index   = 0;
    traffic_mode    = TRAFFIC_PATTERN;
  endtask

  // ==========================================================================
  // Packet scoreboard
  // ==========================================================================

  typedef struct {
    longint     accept_edge;
    realtime    accept_time;
    logic [5:0] program_id;
    logic       old_version;
    lookup_t    expected [2];
    bit         allowed [2];
    int         window;
    int         directed;
  } packet_t;

  packet_t     packets [$];
  int          switch_window [PROGRAMS];
  int          switched_in [PROGRAMS];
  int          window_count;
  int          corrected_doubt;
  int          uncorrectable_doubt;
  bit          core_armed;
  bit          ring_armed;
  longint      accept_count;
  longint      delivered_count;
  longint      dropped_count;
  logic [GUARD_WAIT:0] accept_history;
  bit          guard_previous;
  int          guard_count;
  int          guard_total;
  bit          slot_access_open;
  longint      latency_probe_edge;
  int          latency_measured;
  logic [19:0] directed_addr_a [int];

  function automatic result_t observed_result();
    result_t result;

    result.key_a     = out_key_a;
    result.key_b     = out_key_b;
    result.addr_a    = out_addr_a;
    result.addr_b    = out_addr_b;
    result.microcode = out_microcode;
    result.ecc_error = out_ecc_error;
    return result;
  endfunction

  function automatic string describe_difference(result_t seen, result_t expected);
    string text;

    text = "";
    if (seen.key_a != expected.key_a) text = {text, $sformatf(" key_a %h/%h", seen.key_a, expected.key_a)};
    if (seen.key_b != expected.key_b) text = {text, $sformatf(" key_b %h/%h", seen.key_b, expected.key_b)};
    if (seen.addr_a != expected.addr_a) text = {text, $sformatf(" addr_a %h/%h", seen.addr_a, expected.addr_a)};
    if (seen.addr_b != expected.addr_b) text = {text, $sformatf(" addr_b %h/%h", seen.addr_b, expected.addr_b)};
    if (seen.microcode != expected.microcode) text = {text, $sformatf(" microcode %h/%h", seen.microcode, expected.microcode)};
    if (seen.ecc_error != expected.ecc_error) text = {text, $sformatf(" ecc_error %b/%b", seen.ecc_error, expected.ecc_error)};
    return {text, " (seen/expected)"};
  endfunction

  // Byte index and enable behind each key byte that differs
  function automatic string describe_selectors(result_t seen, result_t expected, logic [5:0] program_id,
                                               logic version);
    string       text;
    logic [6:0]  slot;
    data_t       layout [4];
    logic [15:0] enable_a;
    logic [15:0] enable_b;

    text = "";
    slot = model.address(program_id, version);
    for (int m = 0; m < 4; m++) layout[m] = model.decoded[m][slot];
    enable_a = parameter_enable(model.decoded[4][slot]);
    enable_b = parameter_enable(model.decoded[5][slot]);
    for (int s = 0; s < KEY_BYTES; s++) begin
      if (seen.key_a[8 * s +: 8] != expected.key_a[8 * s +: 8]) begin
        text = {text, $sformatf(" a%0d:index %0d enable %b", s, selector_index(layout[0], layout[1], s),
                                enable_a[s])};
      end
      if (seen.key_b[8 * s +: 8] != expected.key_b[8 * s +: 8]) begin
        text = {text, $sformatf(" b%0d:index %0d enable %b", s, selector_index(layout[2], layout[3], s),
                                enable_b[s])};
      end
    end
    return text;
  endfunction

  task automatic open_window(logic [5:0] program_id);
    window_count++;
    switch_window[program_id] = window_count;
  endtask

  task automatic close_window(logic [5:0] program_id);
    switch_window[program_id] = 0;
  endtask

  // A core reset that overlaps a packet's life may remove its result
  function automatic bit drop_allowed(packet_t packet);
    return core_rst_n == 1'b0 || core_release_time >= packet.accept_time;
  endfunction

  task automatic record_accept();
    packet_t packet;
    logic    version;
    lookup_t merged;

    version            = model.active[phv_program];
    packet.accept_edge = core_edge;
    packet.accept_time = $realtime;
    packet.program_id  = phv_program;
    packet.old_version = version;
    packet.allowed     = '{1'b0, 1'b0};
    packet.window      = switch_window[phv_program];
    packet.directed    = offered_directed;
    packet.allowed[version]  = 1'b1;
    packet.expected[version] = model.lookup(phv_data, phv_program, version);
    if (packet.window != 0) begin
      packet.allowed[!version]  = 1'b1;
      packet.expected[!version] = model.lookup(phv_data, phv_program, !version);
    end

    // Counters by decode result, with doubt where the copy is open
    if (packet.window != 0 && packet.expected[0].corrected != packet.expected[1].corrected) begin
      corrected_doubt++;
    end
    if (packet.window != 0 && packet.expected[0].uncorrectable != packet.expected[1].uncorrectable) begin
      uncorrectable_doubt++;
    end
    merged = packet.expected[version];
    if (packet.window != 0) begin
      merged.corrected     = packet.expected[0].corrected | packet.expected[1].corrected;
      merged.uncorrectable = packet.expected[0].uncorrectable | packet.expected[1].uncorrectable;
    end
    model.count(merged);

    packets.push_back(packet);
    accept_count++;
    if (latency_probe_edge == 0) begin
      latency_probe_edge = core_edge;
    end
  endtask

  task automatic check_delivery();
    packet_t packet;
    result_t seen;
    bit      match_old;
    bit      match_new;

    seen = observed_result();
    if (packets.size() > 0 && packets[0].accept_edge + LATENCY < core_edge) begin
      fail($sformatf("packet of program %0d accepted at edge %0d was skipped", packets[0].program_id, packets[0].accept_edge));
      void'(packets.pop_front());
    end

    if (packets.size() > 0 && packets[0].accept_edge + LATENCY == core_edge) begin
      packet = packets.pop_front();
      if (!out_valid) begin
        if (drop_allowed(packet)) begin
          dropped_count++;
          if (packet.expected[packet.old_version].corrected) corrected_doubt++;
          if (packet.expected[packet.old_version].uncorrectable) uncorrectable_doubt++;
        end else begin
          fail($sformatf("no result for program %0d accepted at edge %0d", packet.program_id, packet.accept_edge));
        end
      end else begin
        match_old = seen == packet.expected[packet.old_version].result;
        match_new = packet.allowed[!packet.old_version] && seen == packet.expected[!packet.old_version].result;
        delivered_count++;
        if (latency_probe_edge == packet.accept_edge) begin
          latency_measured = int'(core_edge - packet.accept_edge);
        end
        if (!match_old && !match_new) begin
          fail($sformatf("result of program %0d accepted at edge %0d matches no allowed copy: version %0d%s%s",
                         packet.program_id, packet.accept_edge, packet.old_version,
                         describe_difference(seen, packet.expected[packet.old_version].result),
                         describe_selectors(seen, packet.expected[packet.old_version].result,
                                            packet.program_id, packet.old_version)));
          if (packet.allowed[!packet.old_version]) begin
            note($sformatf("the swap was open, version %0d:%s%s", !packet.old_version,
                           describe_difference(seen, packet.expected[!packet.old_version].result),
                           describe_selectors(seen, packet.expected[!packet.old_version].result,
                                              packet.program_id, !packet.old_version)));
          end
        end else if (match_new && !match_old) begin
          switched_in[packet.program_id] = packet.window;
        end else if (match_old && !match_new && packet.window != 0 && switched_in[packet.program_id] == packet.window) begin
          fail($sformatf("program %0d returned to its old copy after the swap (edge %0d)",
                         packet.program_id, packet.accept_edge));
        end
        if (packet.directed != 0 && directed_addr_a.exists(packet.directed) &&
            seen.addr_a != directed_addr_a[packet.directed]) begin
          fail($sformatf("directed packet %0d: addr_a %h, expected %h", packet.directed, seen.addr_a,
                         directed_addr_a[packet.directed]));
        end
      end
    end else if (out_valid) begin
      fail("out_valid high with no packet due");
    end

    if (!out_valid && (out_key_a != '0 || out_key_b != '0 || out_addr_a != '0 || out_addr_b != '0 ||
                       out_microcode != '0 || out_ecc_error != 1'b0)) begin
      fail("result outputs not zero while out_valid is low");
    end
  endtask

  // phv_ready low only in reset, in the clear after a joint reset, or for one slot-guard cycle
  task automatic check_ready(bit accepted);
    longint since_release;

    since_release = core_edge - core_edge_at_release;
    if (core_rst_n == 1'b0) begin
      if ($realtime >= core_assert_time + 6.0 * core_period) begin
        if (phv_ready) fail("phv_ready high while the core domain is in reset");
        if (out_valid) fail("out_valid high while the core domain is in reset");
      end
      guard_previous = 1'b0;
    end else if (release_watch && since_release <= ready_low_edges) begin
      if (phv_ready) begin
        fail($sformatf("phv_ready high at edge %0d after core_rst_n rose (low through edge %0d expected)",
                       since_release, ready_low_edges));
      end
      guard_previous = 1'b0;
    end else if (release_watch && since_release == ready_low_edges + 1) begin
      if (phv_ready && !first_ready_seen) begin
        first_ready_seen = 1'b1;
        if (accepted) first_cycle_accepts++;
      end
      guard_previous = 1'b0;
    end else begin
      if (release_watch && !first_ready_seen && phv_ready) begin
        first_ready_seen = 1'b1;
        if (accepted) first_cycle_accepts++;
      end
      if (!phv_ready) begin
        if (!slot_access_open) begin
          fail("phv_ready low with no ring access pending");
        end else if (guard_previous) begin
          fail("slot guard held phv_ready low for more than one cycle");
        end else if (!(&accept_history[GUARD_WAIT:1])) begin
          fail($sformatf("slot guard with an idle slot in the %0d cycles before it", GUARD_WAIT));
        end
        guard_count++;
        guard_total++;
        if (guard_count > 1) begin
          fail("a ring access took more than one slot-guard cycle");
        end
        guard_previous = 1'b1;
      end else begin
        guard_previous = 1'b0;
      end
    end
  endtask

  task automatic drive_traffic();
    offer_t offer;
    bit     valid;

    offered_directed <= 0;
    phv_data         <= random_phv();
    phv_program      <= pick_program();
    if (!core_armed) begin
      phv_valid <= 1'b0;
      return;
    end
    if (directed_offers.size() > 0) begin
      offer = directed_offers.pop_front();
      phv_data         <= offer.phv;
      phv_program      <= offer.program_id;
      offered_directed <= offer.directed;
      phv_valid        <= 1'b1;
      return;
    end
    case (traffic_mode)
      TRAFFIC_UNBROKEN: valid = 1'b1;
      TRAFFIC_RANDOM:   valid = !chance(gap_percent);
      TRAFFIC_PATTERN: begin
        valid         = traffic_pattern[pattern_index % traffic_pattern.size()];
        pattern_index = pattern_index + 1;
      end
      default:          valid = 1'b0;
    endcase
    if (accept_budget > 0) begin
      valid = 1'b1;
    end
    phv_valid <= valid;
  endtask

  always @(posedge core_clk) begin : core_monitor
    bit accepted;

    core_edge++;
    last_core_edge_time = $realtime;
    accepted = phv_valid && phv_ready;

    if (core_armed) begin
      check_delivery();
      check_ready(accepted);
      if (accepted) begin
        record_accept();
        if (accept_budget > 0) accept_budget--;
      end
    end
    accept_history = {accept_history[GUARD_WAIT - 1:0], accepted};

    drive_traffic();
  end

  // ==========================================================================
  // Outputs at core reset entry
  // ==========================================================================

  bit entry_check;
  bit entry_active;
  bit entry_power_up;
  int entry_latest;
  int entry_edges;
  int entry_low_edge;
  int entry_count;

  function automatic string entry_name();
    return entry_power_up ? "power-up reset" : $sformatf("core reset %0d", entry_count);
  endfunction

  function automatic string nonzero_results();
    string text;

    text = "";
    if (out_key_a != '0) text = {text, " key_a"};
    if (out_key_b != '0) text = {text, " key_b"};
    if (out_addr_a != '0) text = {text, " addr_a"};
    if (out_addr_b != '0) text = {text, " addr_b"};
    if (out_microcode != '0) text = {text, " microcode"};
    return text;
  endfunction

  // Edge 1 is the first core_clk edge after the fall. A fall within 0.1 ns of
  // the next edge may resolve one edge late in the first synchronizer stage,
  // and entry is then allowed one edge later.
  always @(negedge core_rst_n) begin : entry_start
    if (entry_check && !entry_active) begin
      entry_active   = 1'b1;
      entry_power_up = 1'b0;
      entry_edges    = 0;
      entry_low_edge = 0;
      entry_latest   = ENTRY_EDGE + 1;
      if (last_core_edge_time + core_period - $realtime < 0.1) begin
        entry_latest++;
      end
    end
  end

  always @(posedge core_rst_n) begin : entry_end
    if (entry_active) begin
      if (!entry_power_up && entry_low_edge == 0) begin
        fail($sformatf("%s: phv_ready never sampled low", entry_name()));
      end
      entry_active   = 1'b0;
      entry_power_up = 1'b0;
      entry_count++;
    end
  end

  // phv_ready falls at the entry edge and is first sampled low at the edge
  // after it. From that sample on, out_valid and every result output must be 0.
  // At power-up the start state is unknown, and the outputs are judged from
  // the edge after the entry edge.
  always @(posedge core_clk) begin : entry_monitor
    bit    in_reset;
    string results;

    if (entry_active && core_rst_n == 1'b0) begin
      entry_edges++;
      if (!entry_power_up && entry_low_edge == 0 && !phv_ready) begin
        entry_low_edge = entry_edges;
        if (entry_edges <= ENTRY_EDGE || entry_edges > entry_latest) begin
          fail($sformatf("%s: phv_ready first sampled low at edge %0d after core_rst_n fell, edge %0d expected",
                         entry_name(), entry_edges, ENTRY_EDGE + 1));
        end
      end

      if (entry_power_up) begin
        in_reset = entry_edges > ENTRY_EDGE;
      end else begin
        in_reset = entry_low_edge != 0 || entry_edges >= entry_latest;
      end

      if (in_reset) begin
        results = nonzero_results();
        if (phv_ready) begin
          fail($sformatf("%s: phv_ready high at edge %0d after core_rst_n fell", entry_name(), entry_edges));
        end
        if (out_valid || out_ecc_error || results != "") begin
          fail($sformatf("%s: out_valid %b out_ecc_error %b at edge %0d after core_rst_n fell %s, non-zero results:%s",
                         entry_name(), out_valid, out_ecc_error, entry_edges,
                         $sformatf("(phv_ready low from edge %0d)", entry_power_up ? ENTRY_EDGE + 1 : entry_low_edge),
                         results == "" ? " none" : results));
        end
      end
    end
  end

  // ==========================================================================
  // Ring master and ring monitor
  // ==========================================================================

  typedef struct {
    bit       valid;
    message_t message;
    int       tag;
  } transmit_t;

  typedef struct {
    bit       valid;
    message_t message;
    int       tag;
    longint   sample_edge;
    realtime  sample_time;
  } sample_t;

  transmit_t transmit_queue [$];
  sample_t   in_flight [$];
  int        next_tag;
  int        ring_in_tag;
  message_t  reply_of [int];
  bit        reply_dropped [int];
  longint    sample_edge_of [int];
  realtime   sample_time_of [int];
  int        ready_view_of [int];
  bit        chatter;

  function automatic message_t request(logic [2:0] opcode, logic [2:0] macro, logic [5:0] program_id,
                                       logic version, logic [63:0] data);
    message_t message;

    message.hop        = 6'd0;
    message.opcode     = opcode;
    message.status     = REQUEST;
    message.macro      = macro;
    message.program_id = program_id;
    message.version    = version;
    message.data       = data;
    return message;
  endfunction

  function automatic bit ring_drop_allowed(sample_t sample);
    return ring_assert_time <= $realtime && ring_assert_time >= sample.sample_time - ring_period;
  endfunction

  task automatic check_ring_output(sample_t sample, message_t seen);
    message_t expected;

    expected = forwarded(sample.message);
    if (is_addressed(sample.message)) begin
      expected.status = seen.status;
      if (sample.message.opcode == OP_STATUS) begin
        expected.data = seen.data;
      end
      if (seen.status == REQUEST) begin
        fail($sformatf("addressed message (opcode %0d) left without a reply", sample.message.opcode));
      end
    end
    if (seen != expected) begin
      fail($sformatf("ring message sampled at edge %0d forwarded as %h, expected %h",
                     sample.sample_edge, seen, expected));
    end
  endtask

  always @(posedge ring_clk) begin : ring_monitor
    sample_t   sample;
    sample_t   due;
    transmit_t entry;
    message_t  seen;

    ring_edge++;
    last_ring_edge_time = $realtime;

    // What the node samples at this edge
    sample.valid       = ring_in_valid;
    sample.message     = ring_in_data;
    sample.tag         = ring_in_tag;
    sample.sample_edge = ring_edge;
    sample.sample_time = $realtime;
    if (ring_in_valid && ring_in_tag >= 0) begin
      sample_edge_of[ring_in_tag] = ring_edge;
      sample_time_of[ring_in_tag] = $realtime;
      ready_view_of[ring_in_tag]  = core_ready_view($realtime);
      if (ring_rst_n == 1'b0) begin
        reply_dropped[ring_in_tag] = 1'b1;
      end
    end
    in_flight.push_back(sample);
    while (in_flight.size() > 0 && in_flight[0].sample_edge < ring_edge - 3) begin
      void'(in_flight.pop_front());
    end

    // What leaves the node: the message sampled three edges earlier
    seen = ring_out_data;
    if (ring_armed) begin
      if (!ring_out_valid && ring_out_data != '0) begin
        fail("ring_out_data not zero while ring_out_valid is low");
      end
      if (ring_rst_n == 1'b0 && $realtime > ring_assert_time + 3.2 * ring_period && ring_out_valid) begin
        fail("ring_out_valid high while the ring domain is in reset");
      end
      if (in_flight.size() > 0 && in_flight[0].sample_edge == ring_edge - 3 && in_flight[0].valid) begin
        due = in_flight[0];
        if (ring_out_valid) begin
          check_ring_output(due, seen);
          if (due.tag >= 0) reply_of[due.tag] = seen;
        end else if (ring_drop_allowed(due)) begin
          if (due.tag >= 0) reply_dropped[due.tag] = 1'b1;
        end else begin
          fail($sformatf("ring message sampled at edge %0d did not come out three edges later", due.sample_edge));
          if (due.tag >= 0) reply_dropped[due.tag] = 1'b1;
        end
      end else if (ring_out_valid) begin
        fail("ring_out_valid high with no message due");
      end
    end

    // Next message: the master sends nothing in reset or before the fourth edge after release
    if (transmit_queue.size() > 0 && ring_rst_n && ring_edge - ring_edge_at_release >= 3) begin
      entry = transmit_queue.pop_front();
      ring_in_valid <= entry.valid;
      ring_in_data  <= entry.valid ? entry.message : 85'd0;
      ring_in_tag   <= entry.valid ? entry.tag : -1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= random85();
      ring_in_tag   <= -1;
    end
  end

  task automatic ring_post(message_t message, output int tag);
    tag = next_tag;
    next_tag++;
    transmit_queue.push_back('{valid: 1'b1, message: message, tag: tag});
  endtask

  task automatic ring_post_gap();
    transmit_queue.push_back('{valid: 1'b0, message: '0, tag: -1});
  endtask

  // ==========================================================================
  // Host sequences
  // ==========================================================================
  // The sequences live in a class so that each task is compiled once rather
  // than copied into every caller.

  class host;

    // ==========================================================================
    // Reset control
    // ==========================================================================

    // Reset pins move only away from clock edges, so edge counts after a release are exact
    task automatic away_from_edges();
      realtime now;

      for (int attempt = 0; attempt < 8; attempt++) begin
        now = $realtime;
        if (now - last_core_edge_time < 0.03 || last_core_edge_time + core_period - now < 0.03 ||
            now - last_ring_edge_time < 0.03 || last_ring_edge_time + ring_period - now < 0.03) begin
          #0.061;
        end else begin
          return;
        end
      end
    endtask

    task automatic assert_core_reset();
      away_from_edges();
      core_rst_n       = 1'b0;
      core_assert_time = $realtime;
      release_watch    = 1'b0;
      model.clear_masks();
    endtask

    task automatic release_core_reset(bit clear);
      away_from_edges();
      core_rst_n           = 1'b1;
      core_release_time    = $realtime;
      core_edge_at_release = core_edge;
      core_clear_expected  = clear;
      ready_low_edges      = clear ? 4 + CLEAR_CYCLES : 4;
      release_watch        = 1'b1;
      first_ready_seen     = 1'b0;
    endtask

    task automatic assert_ring_reset();
      away_from_edges();
      ring_rst_n       = 1'b0;
      ring_assert_time = $realtime;
      model.clear_masks();
    endtask

    task automatic release_ring_reset();
      away_from_edges();
      ring_rst_n           = 1'b1;
      ring_edge_at_release = ring_edge;
    endtask

    // One reset pin rises in the same instant as the other falls
    task automatic hand_over_reset(bit core_to_ring);
      away_from_edges();
      if (core_to_ring) begin
        core_rst_n           = 1'b1;
        ring_rst_n           = 1'b0;
        core_release_time    = $realtime;
        core_edge_at_release = core_edge;
        core_clear_expected  = 1'b0;
        ready_low_edges      = 4;
        release_watch        = 1'b1;
        first_ready_seen     = 1'b0;
        ring_assert_time     = $realtime;
      end else begin
        ring_rst_n           = 1'b1;
        core_rst_n           = 1'b0;
        ring_edge_at_release = ring_edge;
        core_assert_time     = $realtime;
        release_watch        = 1'b0;
      end
      model.clear_masks();
    endtask

    task automatic core_reset_pulse(realtime length);
      bit restart;

      restart = core_within_clear();
      assert_core_reset();
      #(length);
      release_core_reset(restart);
    endtask

    task automatic ring_reset_pulse(realtime length);
      assert_ring_reset();
      #(length);
      release_ring_reset();
    endtask

    // Both pins low together for the overlap, the ring pin leading or trailing by the stagger
    task automatic joint_reset(realtime overlap, realtime stagger, bit ring_first);
      if (ring_first) begin
        assert_ring_reset();
        #(stagger);
        assert_core_reset();
      end else begin
        assert_core_reset();
        #(stagger);
        assert_ring_reset();
      end
      model.joint_reset();
      corrected_doubt     = 0;
      uncorrectable_doubt = 0;
      #(overlap);
      if (ring_first) begin
        release_ring_reset();
        #(stagger);
        release_core_reset(1'b1);
      end else begin
        release_core_reset(1'b1);
        #(stagger);
        release_ring_reset();
      end
    endtask

    task automatic wait_core_ready();
      while (core_ready_view($realtime) != 1) begin
        @(posedge ring_clk);
      end
    endtask

    // Let every packet in flight come out
    task automatic drain_packets();
      set_traffic(TRAFFIC_OFF, 0);
      repeat (LATENCY + 4) @(posedge core_clk);
    endtask

    // ==========================================================================
    // Ring master
    // ==========================================================================

    task automatic ring_collect(int tag, output message_t reply, output bit delivered);
      int waited;

      waited = 0;
      while (!reply_of.exists(tag) && !reply_dropped.exists(tag)) begin
        @(posedge ring_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("no reply to ring message %0d", tag));
          delivered = 1'b0;
          reply     = '0;
          return;
        end
      end
      delivered = reply_of.exists(tag);
      reply     = delivered ? reply_of[tag] : '0;
    endtask

    task automatic ring_exchange(message_t message, output message_t reply, output bit delivered);
      int tag;

      ring_post(message, tag);
      ring_collect(tag, reply, delivered);
    endtask

    // Move to the middle of a ring cycle with nothing queued
    task automatic ring_align();
      do begin
        while (transmit_queue.size() > 0) begin
          @(posedge ring_clk);
        end
        @(posedge ring_clk);
        #(ring_period / 2.0);
      end while (transmit_queue.size() > 0);
    endtask

    // Random messages for other nodes, to load the ring
    task automatic chatter_loop();
      message_t message;
      int       tag;

      forever begin
        @(posedge ring_clk);
        if (chatter && ring_rst_n && transmit_queue.size() == 0 && chance(40)) begin
          message = random85();
          if (message.hop == 6'd0 && message.status == REQUEST) begin
            message.hop = 6'(1 + random_below(63));
          end
          ring_post(message, tag);
        end
      end
    endtask

    // ==========================================================================
    // Host commands
    // ==========================================================================

    localparam int MODEL_REPLY = -1;

    logic [1:0]  command_outcome;
    logic [63:0] command_result;
    logic [63:0] command_page;
    longint      command_sample_edge;
    longint      command_idle_edge;
    bit          command_delivered;

    function automatic string page_text(logic [63:0] page);
      return $sformatf("ready %b outcome %0d aborted %b busy %b uncorrectable %b corrected %b upper %h",
                       page[6], page[5:4], page[3], page[2], page[1], page[0], page[63:7]);
    endfunction

    // Fields of STATUS page 1 against the model, with busy as given
    task automatic check_page1(logic [63:0] page, int ready_view, logic busy, string context_text);
      logic [63:0] expected;

      expected = model.status_page(1'b1, busy, ready_view == 1);
      if (ready_view < 0) begin
        expected[6] = page[6];
      end
      if (page != expected) begin
        fail($sformatf("%s: STATUS page 1 is %s, expected %s", context_text, page_text(page), page_text(expected)));
      end
    endtask

    // Poll STATUS page 1 every ring cycle until busy is clear
    task automatic wait_idle(bit strict, output logic [63:0] page, output longint idle_edge);
      int          tags [$];
      int          tag;
      bit          idle_seen;
      int          waited;
      message_t    reply;
      bit          delivered;
      logic [63:0] value;

      idle_seen = 1'b0;
      idle_edge = 0;
      page      = '0;
      waited    = 0;
      while (!idle_seen || tags.size() > 0) begin
        if (!idle_seen && tags.size() < 4) begin
          ring_post(request(OP_STATUS, 3'(random32()), 6'(random32()), 1'(random32()),
                            {random32(), 30'(random32()), 2'b01}), tag);
          tags.push_back(tag);
        end
        @(posedge ring_clk);
        waited++;
        if (waited > 600) begin
          fail("command still busy after 600 ring cycles");
          return;
        end
        while (tags.size() > 0 && (reply_of.exists(tags[0]) || reply_dropped.exists(tags[0]))) begin
          tag = tags.pop_front();
          ring_collect(tag, reply, delivered);
          if (!delivered) begin
            if (strict) fail("STATUS reply lost");
            continue;
          end
          value = reply.data;
          if (reply.status != ACCEPTED) begin
            fail($sformatf("STATUS answered with status %0d", reply.status));
          end
          if (idle_seen) begin
            if (value != page) fail($sformatf("STATUS changed after the command ended: %s", page_text(value)));
          end else if (value[2]) begin
            if (strict) check_page1(value, ready_view_of[tag], 1'b1, "while busy");
          end else begin
            idle_seen = 1'b1;
            page      = value;
            idle_edge = sample_edge_of[tag];
            if (value[63:7] != '0) fail($sformatf("STATUS page 1 upper bits set: %s", page_text(value)));
          end
        end
      end
    endtask

    task automatic read_page(logic page_select, logic clear_aborted, output logic [63:0] value);
      message_t reply;
      bit       delivered;

      ring_exchange(request(OP_STATUS, 3'(random32()), 6'(random32()), 1'(random32()),
                            {random32(), 30'(random32()), clear_aborted, page_select}), reply, delivered);
      if (!delivered || reply.status != ACCEPTED) begin
        fail("STATUS not answered ACCEPTED");
      end
      value = reply.data;
    endtask

    task automatic prepare_command(message_t command);
      if (command.opcode == OP_ACTIVATE && model.predicted_outcome(command) == OUTCOME_DONE) begin
        open_window(command.program_id);
      end
      if (needs_slot(command.opcode)) begin
        slot_access_open = 1'b1;
        guard_count      = 0;
      end
    endtask

    task automatic finish_command(message_t command);
      if (command.opcode == OP_ACTIVATE) begin
        close_window(command.program_id);
      end
      if (needs_slot(command.opcode)) begin
        slot_access_open = 1'b0;
      end
    endtask

    // Follow an accepted command to its outcome and check what it left
    task automatic follow_command(message_t command, bit check_result);
      logic [1:0]  predicted;
      logic [63:0] value;
      logic [63:0] expected;
      int          lower;

      predicted = model.predicted_outcome(command);
      wait_idle(1'b1, command_page, command_idle_edge);
      command_outcome = command_page[5:4];
      if (command_outcome != predicted) begin
        fail($sformatf("command (opcode %0d program %0d) ended with outcome %0d, expected %0d",
                       command.opcode, command.program_id, command_outcome, predicted));
      end
      void'(model.execute(command));
      check_page1(command_page, core_ready_view($realtime), 1'b0, "after the command");

      if (command.opcode == OP_READ || command.opcode == OP_READ_REG) begin
        read_page(1'b0, 1'b0, value);
        command_result = value;
        expected       = model.result_word;
        if (check_result && command.opcode == OP_READ_REG && command.data[2:0] <= 3'd1) begin
          lower = (command.data[2:0] == 3'd0) ? corrected_doubt : uncorrectable_doubt;
          if (value > expected || value + 64'(lower) < expected) begin
            fail($sformatf("counter %0d reads %0d, expected %0d to %0d", command.data[2:0], value,
                           expected - 64'(lower), expected));
          end
          if (command.data[2:0] == 3'd0) begin
            model.corrected_count = value[15:0];
            corrected_doubt       = 0;
          end else begin
            model.uncorrectable_count = value[15:0];
            uncorrectable_doubt       = 0;
          end
        end else if (check_result && value != expected) begin
          fail($sformatf("result word of opcode %0d (program %0d macro %0d select %0d) is %h, expected %h",
                         command.opcode, command.program_id, command.macro, command.data[2:0], value, expected));
        end
        model.result_word = value;
      end
    endtask

    // Send a command, expect a reply and follow an accepted one to its outcome
    task automatic run_command(message_t command, int expected_reply, bit check_result);
      message_t reply;
      int       tag;
      int       view;

      prepare_command(command);
      ring_post(command, tag);
      ring_collect(tag, reply, command_delivered);
      command_sample_edge = sample_edge_of.exists(tag) ? sample_edge_of[tag] : 0;
      view                = ready_view_of.exists(tag) ? ready_view_of[tag] : -1;

      // Reply from the model, nothing pending, where the caller leaves it open
      if (expected_reply == MODEL_REPLY && view >= 0) begin
        expected_reply = reply_status(command.opcode, view == 1, 1'b0);
      end else if (expected_reply == MODEL_REPLY && reply.status == reply_status(command.opcode, 1'b0, 1'b0)) begin
        expected_reply = reply.status;
      end else if (expected_reply == MODEL_REPLY) begin
        expected_reply = reply_status(command.opcode, 1'b1, 1'b0);
      end

      if (!command_delivered) begin
        fail($sformatf("command (opcode %0d) got no reply", command.opcode));
      end else if (reply.status != 2'(expected_reply)) begin
        fail($sformatf("command (opcode %0d program %0d macro %0d) answered %0d, expected %0d",
                       command.opcode, command.program_id, command.macro, reply.status, expected_reply));
      end
      if (command_delivered && reply.status == ACCEPTED && is_command(command.opcode)) begin
        follow_command(command, check_result);
      end
      finish_command(command);
    endtask

    task automatic write_word(logic [2:0] macro, logic [5:0] program_id, data_t data);
      run_command(request(OP_WRITE, macro, program_id, 1'(random32()), {7'(random32()), data}), MODEL_REPLY, 1'b1);
    endtask

    task automatic write_raw(logic [2:0] macro, logic [5:0] program_id, word_t word);
      run_command(request(OP_WRITE_RAW, macro, program_id, 1'(random32()), word), MODEL_REPLY, 1'b1);
    endtask

    task automatic read_word(logic [2:0] macro, logic [5:0] program_id, logic version);
      run_command(request(OP_READ, macro, program_id, version, random64()), MODEL_REPLY, 1'b1);
    endtask

    task automatic read_register(logic [2:0] select, logic [5:0] program_id);
      run_command(request(OP_READ_REG, 3'(random32()), program_id, 1'(random32()),
                          {random32(), 29'(random32()), select}), MODEL_REPLY, 1'b1);
    endtask

    task automatic activate(logic [5:0] program_id);
      run_command(request(OP_ACTIVATE, 3'(random32()), program_id, 1'(random32()), random64()), MODEL_REPLY, 1'b1);
    endtask

    // Raw register value for the caller to judge
    task automatic query_register(logic [2:0] select, logic [5:0] program_id, output logic [63:0] value);
      run_command(request(OP_READ_REG, 3'(random32()), program_id, 1'(random32()), {61'd0, select}),
                  ACCEPTED, 1'b0);
      value = command_result;
    endtask

    task automatic query_word(logic [2:0] macro, logic [5:0] program_id, logic version, output word_t value);
      run_command(request(OP_READ, macro, program_id, version, '0), ACCEPTED, 1'b0);
      value = command_result;
    endtask

    task automatic check_counters();
      int mode;
      int gap;

      mode = traffic_mode;
      gap  = gap_percent;
      set_traffic(TRAFFIC_OFF, 0);
      repeat (LATENCY + 8) @(posedge core_clk);
      read_register(3'd0, 6'(random32()));
      read_register(3'd1, 6'(random32()));
      set_traffic(mode, gap);
    endtask

    task automatic check_versions();
      read_register(3'd2, 6'(random32()));
      read_register(3'd3, 6'(random32()));
    endtask

    // STATUS pages unchanged since the last READ or READ_REG
    task automatic check_result_kept(string context_text);
      logic [63:0] value;

      read_page(1'b0, 1'b0, value);
      if (value != model.result_word) begin
        fail($sformatf("%s: STATUS page 0 is %h, expected %h", context_text, value, model.result_word));
      end
      read_page(1'b1, 1'b0, value);
      check_page1(value, core_ready_view($realtime), 1'b0, context_text);
    endtask

    task automatic clear_aborted();
      logic [63:0] value;

      read_page(1'b1, 1'b1, value);
      if (value[3] != model.aborted) begin
        fail($sformatf("STATUS clearing ABORTED reported %b, expected %b", value[3], model.aborted));
      end
      model.aborted = 1'b0;
    endtask

    // ==========================================================================
    // Configuration
    // ==========================================================================

    logic [5:0] configured [$];

    function automatic bit is_configured(logic [5:0] program_id);
      foreach (configured[i]) begin
        if (configured[i] == program_id) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Byte indices for eight selectors, many of them on or just beyond a window edge
    function automatic data_t random_layout(int first_selector);
      data_t word;
      int    start;
      int    index;

      word = '0;
      for (int j = 0; j < 8; j++) begin
        start = selector_start(first_selector + j);
        case (random_below(8))
          0:       index = start;
          1:       index = start + SELECTOR_REACH - 1;
          2:       index = (start > 0) ? start - 1 : 127;
          3:       index = start + SELECTOR_REACH;
          4:       index = PHV_BYTES + random_below(128 - PHV_BYTES);
          default: index = start + random_below(SELECTOR_REACH);
        endcase
        word[7 * j +: 7] = 7'(index);
      end
      word[56] = 1'(random32());
      return word;
    endfunction

    function automatic data_t random_parameters();
      logic [19:0] base;
      logic [4:0]  size;
      logic [15:0] enable;

      base   = chance(20) ? 20'hFFFFF - 20'(random_below(4096)) : 20'(random32());
      size   = 5'(random32());
      enable = chance(30) ? 16'hFFFF : 16'(random32());
      return table_parameters(base, size, 16'(random32()), enable);
    endfunction

    function automatic data_t random_data();
      return 57'(random64());
    endfunction

    typedef data_t program_words_t [MACROS];

    function automatic program_words_t random_program();
      program_words_t words;

      words[0] = random_layout(0);
      words[1] = random_layout(8);
      words[2] = random_layout(0);
      words[3] = random_layout(8);
      words[4] = random_parameters();
      words[5] = random_parameters();
      words[6] = random_data();
      words[7] = random_data();
      return words;
    endfunction

    // Eight WRITEs to the inactive copy in a random macro order
    task automatic write_program(logic [5:0] program_id, program_words_t words);
      int order [MACROS];
      int other;
      int swap;

      for (int m = 0; m < MACROS; m++) order[m] = m;
      for (int m = MACROS - 1; m > 0; m--) begin
        other        = random_below(m + 1);
        swap         = order[m];
        order[m]     = order[other];
        order[other] = swap;
      end
      for (int m = 0; m < MACROS; m++) begin
        write_word(3'(order[m]), program_id, words[order[m]]);
      end
    endtask

    task automatic swap_program(logic [5:0] program_id);
      write_program(program_id, random_program());
      activate(program_id);
    endtask

    // Programs with random contents, some left on version 1 and some on version 0
    task automatic configure_programs(int count);
      logic [5:0] program_id;

      for (int i = 0; i < count; i++) begin
        do begin
          program_id = 6'(random_below(PROGRAMS));
        end while (is_configured(program_id));
        configured.push_back(program_id);
        swap_program(program_id);
        if (chance(40)) begin
          swap_program(program_id);
        end
      end
    endtask

    function automatic logic [5:0] unconfigured_program();
      logic [5:0] program_id;

      do begin
        program_id = 6'(random_below(PROGRAMS));
      end while (is_configured(program_id) || model.written[program_id] != 8'h00);
      return program_id;
    endfunction

    // Code word of the given data with the listed bits inverted
    function automatic word_t with_errors(data_t data, int first, int second, int third);
      word_t word;

      word = secded_encode(data);
      if (first >= 0) word[first] = ~word[first];
      if (second >= 0) word[second] = ~word[second];
      if (third >= 0) word[third] = ~word[third];
      return word;
    endfunction

    // WRITE_RAW of a whole program, then ACTIVATE
    task automatic plant_program(logic [5:0] program_id, word_t words [MACROS]);
      for (int m = 0; m < MACROS; m++) begin
        write_raw(3'(m), program_id, words[m]);
      end
      activate(program_id);
    endtask

    // Send a number of packets of one program back to back, then stop
    task automatic send_packets(logic [5:0] program_id, int count);
      logic [5:0] programs [$];

      programs.push_back(program_id);
      set_programs(programs);
      focus_program = -1;
      set_traffic(TRAFFIC_OFF, 0);
      accept_budget = count;
      while (accept_budget > 0) @(posedge core_clk);
      repeat (LATENCY + 4) @(posedge core_clk);
    endtask

    // ==========================================================================
    // Power-up
    // ==========================================================================

    task automatic power_up();
      #(RESET_MIN_NS + 20.0 + random_below(40));
      model.joint_reset();
      release_ring_reset();
      #(random_below(8) * 0.25);
      release_core_reset(1'b1);
      wait_core_ready();
      repeat (2) @(posedge ring_clk);
    endtask

    // ==========================================================================
    // Checks shared by the reset tests
    // ==========================================================================

    // State after a joint reset: zero words everywhere, registers clear
    task automatic check_cleared(int words_to_read);
      logic [63:0] value;
      word_t       word;
      logic [5:0]  programs [$];
      logic [5:0]  saved_programs [$];
      int          mode;
      int          gap;

      read_page(1'b0, 1'b0, value);
      if (value != '0) fail($sformatf("STATUS page 0 after a joint reset is %h", value));
      read_page(1'b1, 1'b0, value);
      if (value != 64'h40) fail($sformatf("STATUS page 1 after a joint reset is %s", page_text(value)));
      for (int select = 0; select < 8; select++) begin
        read_register(3'(select), 6'(random32()));
      end
      for (int i = 0; i < words_to_read; i++) begin
        query_word(3'(random32()), 6'(random32()), 1'(random32()), word);
        if (word != '0) fail($sformatf("memory word %h after a joint reset", word));
      end

      // Every program on version 0 gives zero keys, addresses and microcode
      saved_programs = traffic_programs;
      mode           = traffic_mode;
      gap            = gap_percent;
      programs.delete();
      for (int p = 0; p < PROGRAMS; p++) programs.push_back(6'(p));
      set_programs(programs);
      focus_program = -1;
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (2 * PROGRAMS) @(posedge core_clk);
      set_programs(saved_programs);
      set_traffic(mode, gap);
    endtask

    // State after a single reset: versions, words and counters kept, masks clear
    task automatic check_kept();
      check_versions();
      for (int i = 0; i < 3; i++) begin
        read_register(3'd4, configured[random_below(configured.size())]);
      end
      read_word(3'(random32()), configured[random_below(configured.size())], 1'(random32()));
    endtask

    function automatic int within_burst(int count, int burst);
      return (count < 0) ? 0 : ((count > burst) ? burst : count);
    endfunction

    // Error counters over a core reset whose core_rst_n falls at one packet of a burst
    task automatic count_over_reset(logic [5:0] program_id, int burst, int position);
      longint      first_edge;
      longint      fall_edge;
      longint      entry_edge;
      longint      accepts_before;
      int          accepted_early;
      int          accepted;
      int          expected_early;
      int          expected_accepted;
      int          counted;
      realtime     offer_time;
      realtime     fall_time;
      logic [15:0] corrected_before;
      logic [15:0] uncorrectable_before;
      logic [63:0] value;

      set_traffic(TRAFFIC_OFF, 0);
      check_counters();
      corrected_before     = model.corrected_count;
      uncorrectable_before = model.uncorrectable_count;

      // Burst accepted from first_edge on, core_rst_n falling in the cycle before edge first_edge + position.
      // The burst starts four edges ahead so that a fall two cycles before it is still to come.
      @(posedge core_clk);
      #(core_period / 4.0);
      first_edge     = core_edge + 4;
      offer_time     = last_core_edge_time + (real'(first_edge - core_edge) - 1.5) * core_period;
      fall_time      = last_core_edge_time + (real'(first_edge - core_edge) + real'(position) - 0.5) * core_period;
      accepts_before = accept_count;
      fork
        begin
          #(offer_time - $realtime);
          for (int i = 0; i < burst; i++) begin
            directed_offers.push_back('{phv: random_phv(), program_id: program_id, directed: 0});
          end
        end
        begin
          #(fall_time - $realtime);
          assert_core_reset();
          fall_edge      = core_edge;
          accepted_early = int'(accept_count - accepts_before);
        end
      join
      if (fall_edge != first_edge + position - 1) begin
        fail("bench timing: core_rst_n did not fall in the planned cycle");
      end
      entry_edge = entry_edge_after(fall_edge);
      #(core_assert_time + RESET_MIN_NS - $realtime);
      release_core_reset(1'b0);
      wait_core_ready();
      accepted = int'(accept_count - accepts_before);

      // phv_ready is high through the cycle that ends at the entry edge and low after it
      expected_early    = within_burst(position, burst);
      expected_accepted = within_burst(int'(entry_edge - first_edge) + 1, burst);
      if (accepted_early != expected_early || accepted != expected_accepted) begin
        fail($sformatf("core_rst_n falling %0d cycles into a burst: %0d packets accepted before it and %0d in all, %s",
                       position, accepted_early, accepted,
                       $sformatf("expected %0d and %0d", expected_early, expected_accepted)));
      end

      // Packets decoded after the entry edge are not counted
      counted = 0;
      for (int i = 0; i < accepted; i++) begin
        if (counted_before_reset(first_edge + i, entry_edge)) counted++;
      end
      query_register(3'd0, program_id, value);
      if (value != 64'(corrected_before) + 64'(counted)) begin
        fail($sformatf("corrected counter %0d after a core reset in a burst, expected %0d (%0d of %0d packets counted)",
                       value, 64'(corrected_before) + 64'(counted), counted, accepted));
      end
      model.corrected_count = value[15:0];
      corrected_doubt       = 0;
      query_register(3'd1, program_id, value);
      if (value != 64'(uncorrectable_before)) begin
        fail($sformatf("uncorrectable counter %0d after a core reset in a burst, expected %0d", value,
                       uncorrectable_before));
      end
      model.uncorrectable_count = value[15:0];
      uncorrectable_doubt       = 0;
    endtask

    // ==========================================================================
    // Reset during a command transfer
    // ==========================================================================

    localparam int RESET_CORE  = 0;
    localparam int RESET_RING  = 1;
    localparam int RESET_JOINT = 2;

    // Transfer time from the command's sample edge to the first idle STATUS, in ns
    task automatic measure_transfer(logic [2:0] opcode, output realtime span);
      logic [5:0] program_id;

      program_id = configured[random_below(configured.size())];
      if (opcode == OP_ACTIVATE) begin
        write_program(program_id, random_program());
        activate(program_id);
      end else begin
        write_word(3'(random32()), program_id, random_data());
      end
      span = (command_idle_edge - command_sample_edge) * ring_period;
    endtask

    bit last_reset_aborted;

    task automatic reset_during_command(int kind, logic [2:0] opcode, realtime offset, bit keep_aborted);
      logic [5:0]  program_id;
      logic [5:0]  marker_program;
      logic [2:0]  macro;
      logic [6:0]  target;
      word_t       word_before;
      word_t       word_after;
      data_t       data;
      logic        active_before;
      logic        active_after;
      logic [63:0] value;
      logic [63:0] mask;
      logic [63:0] page;
      longint      idle_edge;
      message_t    command;
      message_t    reply;
      int          tag;
      realtime     start;
      bit          delivered;
      bit          effect;
      bit          accepted;
      logic [1:0]  outcome;
      logic        aborted;

      // Preparation: a full mask for ACTIVATE, a known word for WRITE, a distinct last outcome
      program_id = configured[random_below(configured.size())];
      macro      = 3'(random32());
      if (opcode == OP_ACTIVATE) begin
        write_program(program_id, random_program());
      end
      marker_program = unconfigured_program();
      activate(marker_program);
      if (model.aborted) begin
        clear_aborted();
      end
      target        = model.address(program_id, model.inactive_version(program_id));
      word_before   = model.memory[macro][target];
      active_before = model.active[program_id];
      do begin
        data = random_data();
      end while (secded_encode(data) == word_before);
      command = request(opcode, macro, program_id, 1'(random32()), {7'(random32()), data});

      // Command, then the reset at the offset from its sample edge
      prepare_command(command);
      ring_align();
      start = last_ring_edge_time + 2.0 * ring_period + offset;
      ring_post(command, tag);
      #(start - $realtime);
      case (kind)
        RESET_CORE:  core_reset_pulse(RESET_MIN_NS);
        RESET_RING:  ring_reset_pulse(RESET_MIN_NS);
        default:     joint_reset(RESET_MIN_NS, 0.0, 1'b0);
      endcase
      if (!sample_time_of.exists(tag) || sample_time_of[tag] > start - offset + 0.002 ||
          sample_time_of[tag] < start - offset - 0.002) begin
        fail("bench timing: command not sampled at the planned edge");
      end
      wait_core_ready();
      ring_collect(tag, reply, delivered);
      accepted = delivered && reply.status == ACCEPTED;
      if (delivered && reply.status != ACCEPTED && !(kind != RESET_RING && reply.status == NOT_READY)) begin
        fail($sformatf("command before a reset answered %0d", reply.status));
      end
      if (kind == RESET_CORE && !delivered) begin
        fail("core reset removed a ring reply");
      end

      // State after the reset, as the host reads it back
      wait_idle(1'b0, page, idle_edge);
      outcome = page[5:4];
      aborted = page[3];
      model.outcome = outcome;
      model.aborted = aborted;
      if (kind == RESET_JOINT) begin
        if (outcome != OUTCOME_NONE || aborted) begin
          fail($sformatf("joint reset left %s", page_text(page)));
        end
        finish_command(command);
        last_reset_aborted = aborted;
        check_cleared(2);
        query_word(macro, program_id, 1'b0, word_after);
        if (word_after != '0) fail("command ran again after a joint reset");
        query_word(macro, program_id, 1'b1, word_after);
        if (word_after != '0) fail("command ran again after a joint reset");
        return;
      end

      query_register(program_id < 32 ? 3'd2 : 3'd3, program_id, value);
      active_after = value[program_id % 32];
      if (opcode == OP_WRITE) begin
        query_word(macro, program_id, model.inactive_version(program_id), word_after);
        effect = word_after == secded_encode(data);
        if (!effect && word_after != word_before) begin
          fail($sformatf("WRITE cut by a reset left %h, neither %h nor %h", word_after, word_before, secded_encode(data)));
        end
        if (active_after != active_before) fail("a single reset changed the active version");
      end else begin
        effect = active_after != active_before;
      end
      query_register(3'd4, program_id, mask);

      if (kind == RESET_CORE) begin
        if (accepted) begin
          if (outcome == OUTCOME_DONE) begin
            if (aborted) fail("core reset: DONE with ABORTED set");
            if (!effect) fail($sformatf("core reset: opcode %0d reported DONE without its effect", opcode));
          end else if (outcome == OUTCOME_ABORTED) begin
            if (!aborted) fail("core reset: outcome ABORTED without the ABORTED bit");
            if (effect) fail($sformatf("core reset: opcode %0d ended ABORTED but took effect", opcode));
          end else begin
            fail($sformatf("core reset during a command left outcome %0d", outcome));
          end
        end else if (effect || aborted) begin
          fail("core reset: a command answered NOT_READY took effect or set ABORTED");
        end
        if (mask != '0) fail($sformatf("core reset left written mask %h", mask));
      end else begin
        if (accepted && opcode == OP_WRITE && !effect) begin
          fail("ring reset: an accepted WRITE did not complete in the core domain");
        end
        if (effect && !aborted && outcome != OUTCOME_DONE) begin
          fail($sformatf("ring reset: opcode %0d took effect, outcome %0d, ABORTED clear", opcode, outcome));
        end
        if (accepted && !aborted && outcome != OUTCOME_DONE) begin
          fail($sformatf("ring reset: accepted opcode %0d lost without ABORTED (outcome %0d)", opcode, outcome));
        end
        if (!aborted && opcode == OP_ACTIVATE && accepted && !effect) begin
          fail("ring reset: ACTIVATE reported without ABORTED but did not swap");
        end
        if (outcome == OUTCOME_ABORTED) begin
          fail("ring reset ended a command with outcome ABORTED");
        end
        if (mask != '0 && !(opcode == OP_WRITE && effect && mask == (64'd1 << macro))) begin
          fail($sformatf("ring reset left written mask %h", mask));
        end
      end

      // Bring the model to the state read back
      if (effect && opcode == OP_WRITE) model.store(macro, target, secded_encode(data));
      if (effect && opcode == OP_ACTIVATE) model.active[program_id] = ~model.active[program_id];
      model.written[program_id] = mask[7:0];
      finish_command(command);
      last_reset_aborted = aborted;
      if (aborted && !keep_aborted) begin
        clear_aborted();
      end
    endtask

    task automatic sweep_reset(int kind, logic [2:0] opcode, int step_cycles);
      realtime span;
      int      steps;

      measure_transfer(opcode, span);
      span  = span + 2.0 * ring_period;
      steps = int'(span / (step_cycles * core_period)) + 1;
      note($sformatf("reset kind %0d over opcode %0d: transfer %0.1f ns, %0d steps", kind, opcode, span, steps));
      for (int step = 0; step < steps; step++) begin
        reset_during_command(kind, opcode, step * step_cycles * core_period + 0.1, 1'b0);
      end
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================

    // Sustained workload with throughput and latency figures
    task automatic test_workload();
      longint  window_start;
      longint  accepted_before;
      int      window_cycles;
      real     mpps;

      set_traffic(TRAFFIC_RANDOM, 10);
      configure_programs(16);
      chatter = 1'b1;
      for (int i = 0; i < 8; i++) begin
        focus_program = configured[random_below(configured.size())];
        focus_percent = 30;
        swap_program(6'(focus_program));
      end
      focus_program = -1;
      chatter       = 1'b0;

      // Latency of a lone packet
      drain_packets();
      latency_probe_edge = 0;
      latency_measured   = -1;
      send_packets(configured[0], 1);
      if (latency_measured != LATENCY) begin
        fail($sformatf("latency %0d cycles, %0d expected", latency_measured, LATENCY));
      end
      $display("FIGURE latency_cycles %0d", latency_measured);

      // Throughput over back-to-back traffic with no ring access pending
      set_programs(configured);
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (50) @(posedge core_clk);
      window_cycles   = 2000;
      accepted_before = accept_count;
      window_start    = core_edge;
      repeat (window_cycles) @(posedge core_clk);
      mpps = real'(accept_count - accepted_before) * 1000.0 / (real'(core_edge - window_start) * core_period);
      $display("FIGURE throughput_mpps %0.1f", mpps);
      if (accept_count - accepted_before != core_edge - window_start) begin
        fail($sformatf("%0d packets accepted in %0d cycles of back-to-back traffic",
                       accept_count - accepted_before, core_edge - window_start));
      end

      // Ring traffic under back-to-back packets
      chatter = 1'b1;
      for (int i = 0; i < 4; i++) begin
        swap_program(configured[random_below(configured.size())]);
        read_word(3'(random32()), configured[random_below(configured.size())], 1'(random32()));
      end
      chatter = 1'b0;
      check_counters();
      check_versions();
    endtask

    // Random traffic over all programs while versions swap
    task automatic test_swap();
      logic [5:0] order [PROGRAMS];
      logic [5:0] swap;
      int         other;

      for (int p = 0; p < PROGRAMS; p++) order[p] = 6'(p);
      for (int p = PROGRAMS - 1; p > 0; p--) begin
        other        = random_below(p + 1);
        swap         = order[p];
        order[p]     = order[other];
        order[other] = swap;
      end

      set_traffic(TRAFFIC_RANDOM, 15);
      focus_percent = 50;
      for (int round = 0; round < PROGRAMS + 16; round++) begin
        focus_program = (round < PROGRAMS) ? order[round] : random_below(PROGRAMS);
        if (round % 3 == 2) begin
          set_traffic(TRAFFIC_UNBROKEN, 0);
        end else begin
          set_traffic(TRAFFIC_RANDOM, 5 + random_below(30));
        end
        swap_program(6'(focus_program));
        if (round % 8 == 0) begin
          read_word(3'(random32()), 6'(focus_program), 1'(random32()));
          check_versions();
        end
      end
      focus_program = -1;
      check_counters();
    endtask

    // Core reset alone
    task automatic test_reset_core();
      logic [5:0]  program_id;
      logic [5:0]  programs [$];
      word_t       words [MACROS];
      int          accepts_before;
      message_t    reply;
      bit          delivered;

      configure_programs(6);
      set_programs(configured);

      // Counters away from zero
      program_id = unconfigured_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(random_data(), m == 3 ? 17 : -1, -1, -1);
      plant_program(program_id, words);
      send_packets(program_id, 25);
      check_counters();

      // Counting at a core reset, core_rst_n falling before, within and after a burst
      for (int position = -2; position <= 7; position++) begin
        count_over_reset(program_id, 5, position);
      end
      programs = configured;
      programs.push_back(program_id);
      set_programs(programs);

      // Mid-traffic resets, a packet in the first cycle with phv_ready high, counters kept
      for (int i = 0; i < 4; i++) begin
        set_traffic((i % 2 == 1) ? TRAFFIC_RANDOM : TRAFFIC_UNBROKEN, 20);
        repeat (30 + random_below(60)) @(posedge core_clk);
        set_traffic(TRAFFIC_UNBROKEN, 0);
        accepts_before = first_cycle_accepts;
        core_reset_pulse(RESET_MIN_NS + (i == 0 ? 0.0 : random_below(40)));
        repeat (20) @(posedge core_clk);
        if (first_cycle_accepts != accepts_before + 1) begin
          fail("no packet accepted in the first cycle with phv_ready high after a core reset");
        end
        set_traffic(TRAFFIC_RANDOM, 20);
        wait_core_ready();
        check_counters();
        check_kept();
      end
      set_programs(configured);

      // Commands in core reset are refused and do nothing
      assert_core_reset();
      #(6.0 * ring_period);
      program_id = configured[0];
      run_command(request(OP_WRITE, 3'd2, program_id, 1'b0, random64()), NOT_READY, 1'b1);
      run_command(request(OP_WRITE_RAW, 3'd5, program_id, 1'b0, random64()), NOT_READY, 1'b1);
      run_command(request(OP_READ, 3'd1, program_id, 1'b0, random64()), NOT_READY, 1'b1);
      run_command(request(OP_READ_REG, 3'd1, program_id, 1'b0, 64'd2), NOT_READY, 1'b1);
      run_command(request(OP_ACTIVATE, 3'd1, program_id, 1'b0, random64()), NOT_READY, 1'b1);
      run_command(request(3'd6, 3'd1, program_id, 1'b0, random64()), ACCEPTED, 1'b1);
      ring_exchange(request(OP_STATUS, 3'd0, 6'd0, 1'b0, 64'd1), reply, delivered);
      check_page1(reply.data, 0, 1'b0, "in core reset");
      #(RESET_MIN_NS);
      release_core_reset(1'b0);
      wait_core_ready();
      check_kept();
      read_word(3'd2, program_id, model.inactive_version(program_id));
      read_word(3'd5, program_id, model.inactive_version(program_id));

      // A written mask cleared by a core reset alone refuses the next ACTIVATE
      program_id = configured[1];
      write_program(program_id, random_program());
      read_register(3'd4, program_id);
      core_reset_pulse(RESET_MIN_NS);
      wait_core_ready();
      read_register(3'd4, program_id);
      activate(program_id);
      if (command_outcome != OUTCOME_INCOMPLETE) fail("ACTIVATE after a core reset was not refused");
      check_versions();

      // Reset start over the whole transfer of a command
      set_traffic(TRAFFIC_RANDOM, 30);
      sweep_reset(RESET_CORE, OP_WRITE, 1);
      sweep_reset(RESET_CORE, OP_ACTIVATE, 1);

      // A slot access still waiting under back-to-back traffic is aborted without effect
      for (int i = 0; i < 3; i++) begin
        set_traffic(TRAFFIC_UNBROKEN, 0);
        repeat (100) @(posedge core_clk);
        reset_during_command(RESET_CORE, OP_WRITE, 10.0 + 4.0 * i, 1'b0);
        if (!last_reset_aborted) fail("core reset on a waiting WRITE did not set ABORTED");
      end

      check_counters();
      check_kept();
    endtask

    // Ring reset alone
    task automatic test_reset_ring();
      logic [5:0] program_id;
      word_t      words [MACROS];
      int         tag;
      message_t   command;
      message_t   reply;
      bit         delivered;
      longint     sample_edge;

      configure_programs(6);
      set_programs(configured);

      program_id = unconfigured_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(random_data(), m == 6 ? 40 : -1, m == 6 ? 9 : -1, -1);
      plant_program(program_id, words);
      send_packets(program_id, 30);
      check_counters();
      set_programs(configured);

      // Ring reset in mid ring traffic, core traffic unaffected
      set_traffic(TRAFFIC_UNBROKEN, 0);
      chatter = 1'b1;
      for (int i = 0; i < 6; i++) begin
        set_traffic((i % 2 == 1) ? TRAFFIC_RANDOM : TRAFFIC_UNBROKEN, 25);
        reset_during_command(RESET_RING, i % 3 == 0 ? OP_WRITE : (i % 3 == 1 ? OP_ACTIVATE : OP_READ),
                             random_below(40) * 1.0 + 0.3, 1'b0);
      end
      chatter = 1'b0;

      // A message at the fourth ring edge after release is taken
      for (int i = 0; i < 4; i++) begin
        if (i % 2 == 0) begin
          command = request(OP_READ_REG, 3'(random32()), configured[i], 1'b0, 64'd4);
        end else begin
          command = request(OP_STATUS, 3'd0, 6'd0, 1'b0, 64'd1);
        end
        ring_align();
        assert_ring_reset();
        #(RESET_MIN_NS + random_below(20));
        prepare_command(command);
        ring_post(command, tag);
        release_ring_reset();
        ring_collect(tag, reply, delivered);
        sample_edge = sample_edge_of.exists(tag) ? sample_edge_of[tag] : 0;
        if (sample_edge - ring_edge_at_release != 4) begin
          fail("bench timing: first message not at the fourth edge");
        end
        if (!delivered || reply.status != ACCEPTED) begin
          fail($sformatf("message at the fourth ring edge after release answered %0d (delivered %b)",
                         reply.status, delivered));
        end else if (command.opcode == OP_STATUS) begin
          check_page1(reply.data, ready_view_of[tag], 1'b0, "at the fourth ring edge");
        end else begin
          follow_command(command, 1'b1);
        end
        finish_command(command);
        check_kept();
      end

      // Masks cleared by a ring reset alone
      program_id = configured[2];
      write_program(program_id, random_program());
      ring_reset_pulse(RESET_MIN_NS);
      read_register(3'd4, program_id);
      activate(program_id);
      if (command_outcome != OUTCOME_INCOMPLETE) fail("ACTIVATE after a ring reset was not refused");

      // Reset start over the whole transfer of a command
      set_traffic(TRAFFIC_RANDOM, 30);
      sweep_reset(RESET_RING, OP_WRITE, 1);
      sweep_reset(RESET_RING, OP_ACTIVATE, 1);

      check_counters();
      check_kept();
    endtask

    // Random start state for a joint reset
    task automatic scramble_state();
      logic [5:0] program_id;
      word_t      words [MACROS];

      configured.delete();
      configure_programs(2);
      program_id = unconfigured_program();
      for (int m = 0; m < MACROS; m++) begin
        words[m] = with_errors(random_data(), m == 1 ? random_below(64) : -1, m == 4 ? 3 : -1, m == 4 ? 50 : -1);
      end
      plant_program(program_id, words);
      send_packets(program_id, 10 + random_below(20));
      set_programs(configured);
      write_word(3'(random32()), configured[0], random_data());
      read_word(3'(random32()), program_id, 1'(random32()));
      set_traffic(TRAFFIC_RANDOM, 20);
    endtask

    // Joint resets, the memory clear and resets that do not overlap
    task automatic test_reset_joint();
      logic [5:0] programs [$];
      logic [63:0] value;
      logic [63:0] saved_result;
      int          accepts_before;
      message_t    reply;
      bit          delivered;

      // Minimum-length joint resets from random states, aligned and staggered
      for (int i = 0; i < 4; i++) begin
        scramble_state();
        repeat (random_below(50)) @(posedge core_clk);
        set_traffic(TRAFFIC_UNBROKEN, 0);
        accepts_before = first_cycle_accepts;
        joint_reset(RESET_MIN_NS, (i == 0) ? 0.0 : random_below(30) + 0.5, i % 2 == 1);

        // Refused while clearing
        #(30.0);
        run_command(request(OP_WRITE, 3'd0, 6'd1, 1'b0, random64()), NOT_READY, 1'b1);
        run_command(request(OP_READ_REG, 3'd0, 6'd1, 1'b0, 64'd0), NOT_READY, 1'b1);
        ring_exchange(request(OP_STATUS, 3'd0, 6'd0, 1'b0, 64'd1), reply, delivered);
        if (delivered && core_ready_view(sample_time_of[next_tag - 1]) == 0) begin
          check_page1(reply.data, 0, 1'b0, "in the memory clear");
        end
        wait_core_ready();
        if (first_cycle_accepts != accepts_before + 1) begin
          fail("no packet accepted in the first cycle with phv_ready high after the memory clear");
        end
        check_cleared(8);
      end

      // A core reset in the clear starts it again
      scramble_state();
      joint_reset(RESET_MIN_NS, 0.0, 1'b0);
      #(40.0 + random_below(40));
      core_reset_pulse(RESET_MIN_NS);
      wait_core_ready();
      check_cleared(4);

      // Joint reset start over the whole transfer of a command
      configured.delete();
      configure_programs(3);
      set_programs(configured);
      set_traffic(TRAFFIC_RANDOM, 30);
      sweep_reset(RESET_JOINT, OP_WRITE, 1);

      // Resets that meet end to end are not joint
      for (int i = 0; i < 4; i++) begin
        scramble_state();
        check_counters();
        read_register(3'd2, 6'd0);
        read_word(3'd3, configured[0], model.active[configured[0]]);
        saved_result = model.result_word;
        set_traffic(TRAFFIC_UNBROKEN, 0);
        if (i % 2 == 0) begin
          assert_core_reset();
          #(RESET_MIN_NS + random_below(20));
          hand_over_reset(1'b1);
          #(RESET_MIN_NS + random_below(20));
          release_ring_reset();
        end else begin
          assert_ring_reset();
          #(RESET_MIN_NS + random_below(20));
          hand_over_reset(1'b0);
          #(RESET_MIN_NS + random_below(20));
          release_core_reset(1'b0);
        end
        wait_core_ready();
        read_page(1'b0, 1'b0, value);
        if (value != saved_result) fail("resets that did not overlap cleared the result word");
        check_counters();
        check_kept();
        set_traffic(TRAFFIC_RANDOM, 20);
        repeat (200) @(posedge core_clk);
      end
    endtask

    // Planted errors, counters and decode status
    task automatic test_ecc();
      logic [5:0]  sweep_program;
      logic [5:0]  single_program;
      logic [5:0]  double_program;
      logic [5:0]  mixed_program;
      logic [5:0]  parity_program;
      logic [5:0]  triple_program;
      logic [5:0]  clean_program;
      logic [5:0]  programs [$];
      word_t       words [MACROS];
      program_words_t data;

      // One program for each kind of word
      single_program = unconfigured_program();
      configured.push_back(single_program);
      data = random_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(data[m], m == 2 ? 33 : -1, -1, -1);
      plant_program(single_program, words);

      double_program = unconfigured_program();
      configured.push_back(double_program);
      data = random_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(data[m], m == 4 ? 5 : -1, m == 4 ? 61 : -1, -1);
      plant_program(double_program, words);

      mixed_program = unconfigured_program();
      configured.push_back(mixed_program);
      data = random_program();
      for (int m = 0; m < MACROS; m++) begin
        words[m] = with_errors(data[m], m == 0 ? 12 : (m == 7 ? 1 : -1), m == 7 ? 2 : -1, -1);
      end
      plant_program(mixed_program, words);

      parity_program = unconfigured_program();
      configured.push_back(parity_program);
      data = random_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(data[m], m == 6 ? 0 : -1, -1, -1);
      plant_program(parity_program, words);

      triple_program = unconfigured_program();
      configured.push_back(triple_program);
      data = random_program();
      for (int m = 0; m < MACROS; m++) words[m] = with_errors(data[m], m == 5 ? 20 : -1, m == 5 ? 21 : -1, m == 5 ? 44 : -1);
      plant_program(triple_program, words);

      clean_program = unconfigured_program();
      configured.push_back(clean_program);
      swap_program(clean_program);

      // 1,000 corrected packets in a row, counted exactly
      check_counters();
      send_packets(single_program, 1000);
      check_counters();
      if (model.corrected_count != 16'd1000) begin
        fail($sformatf("corrected counter %0d after 1,000 packets", model.corrected_count));
      end

      // Uncorrectable words flag the result and count once per packet
      send_packets(double_program, 300);
      send_packets(mixed_program, 200);
      check_counters();
      if (model.uncorrectable_count != 16'd500) begin
        fail($sformatf("uncorrectable counter %0d after 500 packets", model.uncorrectable_count));
      end
      send_packets(parity_program, 50);
      send_packets(triple_program, 50);
      check_counters();

      // Mixed traffic
      set_programs(configured);
      set_traffic(TRAFFIC_RANDOM, 10);
      repeat (600) @(posedge core_clk);
      check_counters();

      // READ returns the raw word with its decode status and counts nothing, READ_REG a clean status
      for (int i = 0; i < configured.size(); i++) begin
        for (int m = 0; m < MACROS; m++) begin
          read_word(3'(m), configured[i], model.active[configured[i]]);
          if (model.result_status != DECODE_CLEAN) begin
            read_register(3'(random32()), configured[i]);
          end
        end
        read_word(3'(random32()), configured[i], !model.active[configured[i]]);
      end
      check_counters();

      // Every bit position of every macro corrected once
      sweep_program = unconfigured_program();
      for (int position = 0; position < 64; position++) begin
        data = random_program();
        for (int m = 0; m < MACROS; m++) words[m] = with_errors(data[m], (position + 8 * m) % 64, -1, -1);
        plant_program(sweep_program, words);
        send_packets(sweep_program, 4);
        if (position % 8 == 0) begin
          read_word(3'(position / 8), sweep_program, model.active[sweep_program]);
        end
      end

      // Two flipped bits at spread positions in every macro
      for (int round = 0; round < 16; round++) begin
        data = random_program();
        for (int m = 0; m < MACROS; m++) begin
          words[m] = (m == round % MACROS) ? with_errors(data[m], random_below(32), 32 + random_below(32), -1)
                                           : secded_encode(data[m]);
        end
        plant_program(sweep_program, words);
        send_packets(sweep_program, 3);
      end
      check_counters();

      // Both counters stop at 0xFFFF
      send_packets(double_program, 16'hFFFF - model.uncorrectable_count + 20);
      send_packets(single_program, 16'hFFFF - model.corrected_count + 20);
      check_counters();
      if (model.uncorrectable_count != 16'hFFFF) fail("uncorrectable counter did not stop at 0xFFFF");
      if (model.corrected_count != 16'hFFFF) fail("corrected counter did not stop at 0xFFFF");
      send_packets(mixed_program, 5);
      check_counters();
    endtask

    // STATUS, READ_REG, BUSY, reserved opcodes, forwarding, ABORTED and the R1 cases
    task automatic test_ring();
      logic [5:0]     program_id;
      logic [63:0]    value;
      message_t       message;
      message_t       first;
      message_t       reply;
      bit             delivered;
      int             first_tag;
      int             second_tag;
      int             third_tag;
      int             fourth_tag;
      int             tag;
      int             tags [$];
      message_t       sent [$];
      program_words_t words;
      logic [2:0]     skipped;
      logic [2:0]     retried;
      logic [5:0]     corrected_program;
      logic [5:0]     uncorrectable_program;
      word_t          planted [MACROS];

      // Pages after power-up
      read_page(1'b0, 1'b0, value);
      if (value != '0) fail("STATUS page 0 not zero after power-up");
      read_page(1'b1, 1'b0, value);
      if (value != 64'h40) fail($sformatf("STATUS page 1 after power-up: %s", page_text(value)));

      configure_programs(4);
      set_programs(configured);
      set_traffic(TRAFFIC_RANDOM, 20);

      // Versions in both halves of the register
      for (int i = 0; i < 6; i++) begin
        program_id = (i % 2 == 1) ? 6'(32 + random_below(32)) : 6'(random_below(32));
        if (!is_configured(program_id)) configured.push_back(program_id);
        swap_program(program_id);
      end
      set_programs(configured);

      // Every READ_REG select, with partial masks in place
      program_id = unconfigured_program();
      write_word(3'd3, program_id, random_data());
      write_word(3'd6, program_id, random_data());
      for (int select = 0; select < 8; select++) begin
        read_register(3'(select), program_id);
        read_register(3'(select), configured[random_below(configured.size())]);
      end
      check_counters();

      // Written masks of every program, one of them partial
      for (int p = 0; p < PROGRAMS; p++) begin
        read_register(3'd4, 6'(p));
      end

      // Programs whose packets move one counter each
      corrected_program = unconfigured_program();
      for (int m = 0; m < MACROS; m++) planted[m] = with_errors(random_data(), m == 5 ? 29 : -1, -1, -1);
      plant_program(corrected_program, planted);
      do begin
        uncorrectable_program = unconfigured_program();
      end while (uncorrectable_program == corrected_program);
      for (int m = 0; m < MACROS; m++) planted[m] = with_errors(random_data(), m == 2 ? 6 : -1, m == 2 ? 47 : -1, -1);
      plant_program(uncorrectable_program, planted);

      // Result word of READ_REG held while the counter moves and through WRITE, WRITE_RAW and ACTIVATE
      set_traffic(TRAFFIC_OFF, 0);
      check_counters();
      read_register(3'd0, corrected_program);
      send_packets(corrected_program, 12);
      check_result_kept("packets after READ_REG of the corrected counter");
      write_word(3'(random32()), configured[0], random_data());
      check_result_kept("WRITE after READ_REG of the corrected counter");
      send_packets(corrected_program, 12);
      check_result_kept("packets after the WRITE");
      read_register(3'd1, uncorrectable_program);
      send_packets(uncorrectable_program, 12);
      write_raw(3'(random32()), configured[0], secded_encode(random_data()));
      check_result_kept("WRITE_RAW after READ_REG of the uncorrectable counter");
      write_program(configured[1], random_program());
      read_register(3'd0, corrected_program);
      send_packets(corrected_program, 12);
      activate(configured[1]);
      if (command_outcome != OUTCOME_DONE) fail("ACTIVATE with a full mask not done");
      check_result_kept("ACTIVATE after READ_REG of the corrected counter");
      read_register(3'd1, uncorrectable_program);
      send_packets(uncorrectable_program, 12);
      activate(configured[1]);
      if (command_outcome != OUTCOME_INCOMPLETE) fail("ACTIVATE with an empty mask not refused");
      check_result_kept("refused ACTIVATE after READ_REG of the uncorrectable counter");

      // Decode status of READ held in the same way
      read_word(3'd5, corrected_program, model.active[corrected_program]);
      send_packets(uncorrectable_program, 12);
      write_word(3'(random32()), configured[0], random_data());
      check_result_kept("WRITE after a corrected READ");
      read_word(3'd2, uncorrectable_program, model.active[uncorrectable_program]);
      send_packets(corrected_program, 12);
      activate(configured[1]);
      check_result_kept("ACTIVATE after an uncorrectable READ");

      // READ after READ_REG gives the stored word
      read_register(3'd0, corrected_program);
      send_packets(corrected_program, 12);
      read_word(3'd5, corrected_program, model.active[corrected_program]);
      send_packets(corrected_program, 12);
      check_result_kept("packets after READ that followed READ_REG");
      check_counters();
      set_programs(configured);
      set_traffic(TRAFFIC_RANDOM, 20);

      // A second command while one pends is refused and does nothing
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (100) @(posedge core_clk);
      program_id = configured[0];
      first      = request(OP_WRITE, 3'd1, program_id, 1'b0, random64());
      prepare_command(first);
      ring_align();
      ring_post(first, first_tag);
      ring_post(request(OP_WRITE, 3'd2, program_id, 1'b0, random64()), second_tag);
      ring_post(request(OP_ACTIVATE, 3'd0, program_id, 1'b0, random64()), third_tag);
      ring_post(request(3'd7, 3'd4, program_id, 1'b1, 64'hDEAD_BEEF_0123_4567), fourth_tag);
      ring_collect(first_tag, reply, delivered);
      if (!delivered || reply.status != ACCEPTED) fail("first WRITE not accepted");
      ring_collect(second_tag, reply, delivered);
      if (!delivered || reply.status != reply_status(OP_WRITE, 1'b1, 1'b1)) begin
        fail($sformatf("second WRITE answered %0d, BUSY expected", reply.status));
      end
      ring_collect(third_tag, reply, delivered);
      if (!delivered || reply.status != reply_status(OP_ACTIVATE, 1'b1, 1'b1)) begin
        fail($sformatf("ACTIVATE while busy answered %0d, BUSY expected", reply.status));
      end
      ring_collect(fourth_tag, reply, delivered);
      if (!delivered || reply.status != reply_status(3'd7, 1'b1, 1'b1)) fail("reserved opcode while busy not accepted");
      follow_command(first, 1'b1);
      finish_command(first);
      read_word(3'd2, program_id, model.inactive_version(program_id));
      read_register(3'd4, program_id);
      check_versions();

      // R1: ACTIVATE after a refused WRITE is refused as INCOMPLETE
      program_id    = configured[1];
      focus_program = program_id;
      focus_percent = 40;
      words         = random_program();
      skipped       = 3'(random32());
      retried       = skipped + 3'd1;
      set_traffic(TRAFFIC_RANDOM, 20);
      for (int m = 0; m < MACROS; m++) begin
        if (3'(m) != skipped && 3'(m) != retried) write_word(3'(m), program_id, words[m]);
      end
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (100) @(posedge core_clk);
      first = request(OP_WRITE, retried, program_id, 1'b0, {7'd0, words[retried]});
      prepare_command(first);
      ring_align();
      ring_post(first, first_tag);
      ring_post(request(OP_WRITE, skipped, program_id, 1'b0, {7'd0, words[skipped]}), second_tag);
      ring_post_gap();
      ring_post(request(OP_ACTIVATE, 3'd0, program_id, 1'b0, 64'd0), third_tag);
      ring_collect(first_tag, reply, delivered);
      if (!delivered || reply.status != ACCEPTED) fail("R1: first WRITE not accepted");
      ring_collect(second_tag, reply, delivered);
      if (!delivered || reply.status != BUSY) fail("R1: second WRITE not refused BUSY");
      ring_collect(third_tag, reply, delivered);
      if (!delivered || reply.status != BUSY) fail("R1: ACTIVATE two slots later not refused BUSY");
      follow_command(first, 1'b1);
      finish_command(first);
      set_traffic(TRAFFIC_RANDOM, 20);
      activate(program_id);
      if (command_outcome != OUTCOME_INCOMPLETE) fail("R1: ACTIVATE with a refused WRITE missing was not refused");
      repeat (100) @(posedge core_clk);
      write_word(skipped, program_id, words[skipped]);
      activate(program_id);
      if (command_outcome != OUTCOME_DONE) fail("R1: ACTIVATE after the retried WRITE not done");

      // R1: a partial update is refused and the old copy stays whole
      program_id    = configured[2];
      focus_program = program_id;
      swap_program(program_id);
      words = random_program();
      for (int m = 0; m < 4; m++) write_word(3'(m), program_id, words[m]);
      activate(program_id);
      if (command_outcome != OUTCOME_INCOMPLETE) fail("R1: partial update was activated");
      repeat (200) @(posedge core_clk);
      for (int m = 4; m < MACROS; m++) write_word(3'(m), program_id, words[m]);
      activate(program_id);
      if (command_outcome != OUTCOME_DONE) fail("R1: completed update not activated");
      focus_program = -1;

      // Reserved opcodes and messages for other nodes, back to back
      tags.delete();
      for (int i = 0; i < 60; i++) begin
        message = random85();
        case (i % 4)
          0: begin
            message.hop    = 6'd0;
            message.status = REQUEST;
            message.opcode = 3'd6 + 3'(1'(random32()));
          end
          1: message.hop = 6'(1 + random_below(63));
          2: begin
            message.hop    = 6'd0;
            message.status = 2'(1 + random_below(3));
          end
          default: begin
            message.hop    = 6'(1 + random_below(63));
            message.opcode = 3'(1 + random_below(5));
            message.status = REQUEST;
          end
        endcase
        ring_post(message, tag);
        tags.push_back(tag);
        sent.push_back(message);
      end
      foreach (tags[i]) begin
        ring_collect(tags[i], reply, delivered);
        if (!delivered) fail("forwarded message lost");
        if (is_addressed(sent[i]) && reply.status != ACCEPTED) fail("reserved opcode not answered ACCEPTED");
      end
      read_page(1'b0, 1'b0, value);
      if (value != model.result_word) fail("a message for another node changed the result word");
      read_page(1'b1, 1'b0, value);
      check_page1(value, 1, 1'b0, "after messages for other nodes");
      check_versions();
      read_register(3'd4, configured[0]);
      read_word(3'd2, configured[0], model.inactive_version(configured[0]));

      // ABORTED from a ring reset on a pending command, cleared by STATUS page 0
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (100) @(posedge core_clk);
      reset_during_command(RESET_RING, OP_WRITE, 2.0 * ring_period, 1'b1);
      if (!last_reset_aborted) fail("ring reset on a pending WRITE did not set ABORTED");
      read_page(1'b0, 1'b1, value);
      model.aborted = 1'b0;
      read_page(1'b1, 1'b0, value);
      check_page1(value, 1, 1'b0, "after STATUS page 0 cleared ABORTED");

      // Again, cleared by STATUS page 1
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (100) @(posedge core_clk);
      reset_during_command(RESET_RING, OP_WRITE, 3.0 * ring_period, 1'b1);
      if (!last_reset_aborted) fail("ring reset on a pending WRITE did not set ABORTED");
      clear_aborted();
      read_page(1'b1, 1'b0, value);
      check_page1(value, 1, 1'b0, "after STATUS page 1 cleared ABORTED");
      check_versions();
    endtask

    // Every byte index on every selector of both keys
    task automatic test_selectors();
      program_words_t words;
      logic [5:0]     program_id;

      configure_programs(2);
      for (int round = 0; round < 128; round++) begin
        program_id = configured[round % 2];
        words      = random_program();
        for (int s = 0; s < KEY_BYTES; s++) begin
          if (s < 8) begin
            words[0][7 * s +: 7]       = 7'(round + 8 * s);
            words[2][7 * s +: 7]       = 7'(3 * round + 8 * s + 5);
          end else begin
            words[1][7 * (s - 8) +: 7] = 7'(round + 8 * s);
            words[3][7 * (s - 8) +: 7] = 7'(3 * round + 8 * s + 5);
          end
        end
        if (round % 4 != 3) begin
          words[4][56:41] = 16'hFFFF;
          words[5][56:41] = 16'hFFFF;
        end
        write_program(program_id, words);
        activate(program_id);
        send_packets(program_id, 3);
      end
    endtask

    // Slot guard, idle-slot timing and table address rules
    task automatic test_slots();
      logic [5:0]     program_id;
      logic [2:0]     macro;
      bit             pattern [$];
      program_words_t words;
      phv_t           phv;
      int             longest;

      configure_programs(8);
      set_programs(configured);

      // R2: a ring access under unbroken traffic takes one slot within the bound
      longest = 0;
      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (200) @(posedge core_clk);
      for (int i = 0; i < 24; i++) begin
        repeat (random_below(40)) @(posedge ring_clk);
        program_id = configured[random_below(configured.size())];
        macro      = 3'(random32());
        case (i % 3)
          0: write_word(macro, program_id, random_data());
          1: write_raw(macro, program_id, secded_encode(random_data()));
          default: read_word(macro, program_id, 1'(random32()));
        endcase
        if (command_idle_edge - command_sample_edge > longest) begin
          longest = int'(command_idle_edge - command_sample_edge);
        end
        if (command_idle_edge - command_sample_edge > GUARD_RING_BOUND) begin
          fail($sformatf("ring access under unbroken traffic took %0d ring cycles",
                         command_idle_edge - command_sample_edge));
        end
        if (guard_count != 1) begin
          fail($sformatf("ring access under unbroken traffic cost %0d slots", guard_count));
        end
      end
      note($sformatf("longest ring access under unbroken traffic: %0d ring cycles", longest));
      for (int i = 0; i < 3; i++) begin
        activate(configured[random_below(configured.size())]);
        read_register(3'd4, configured[random_below(configured.size())]);
      end

      // R3: packet, one-cycle gap, packet, with an access pending
      for (int shape = 0; shape < 3; shape++) begin
        pattern.delete();
        case (shape)
          0: pattern = '{1'b1, 1'b0, 1'b1};
          1: pattern = '{1'b1, 1'b0};
          default: pattern = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
        endcase
        for (int i = 0; i < 14; i++) begin
          set_pattern(pattern);
          program_id = configured[random_below(configured.size())];
          macro      = 3'(random32());
          if (i % 2 == 0) begin
            write_word(macro, program_id, random_data());
          end else begin
            read_word(macro, program_id, model.active[program_id]);
          end
        end
        for (int i = 0; i < 4; i++) begin
          swap_program(configured[random_below(configured.size())]);
        end
      end

      // R10: table size 0, size 16, sizes above 16 and bases at the top of the space
      set_traffic(TRAFFIC_RANDOM, 10);
      for (int i = 0; i < 4; i++) begin
        program_id = configured[i];
        words      = random_program();
        case (i)
          0: begin
            words[4] = table_parameters(20'(random32()), 5'd0, 16'(random32()), 16'hFFFF);
            words[5] = table_parameters(20'hFFF00, 5'd16, 16'(random32()), 16'hFFFF);
          end
          1: begin
            words[4] = table_parameters(20'hFFFFF, 5'd17, 16'(random32()), 16'(random32()));
            words[5] = table_parameters(20'h00000, 5'd31, 16'(random32()), 16'hFFFF);
          end
          2: begin
            words[4] = table_parameters(20'hFFF00, 5'd8, 16'(random32()), 16'hFFFF);
            words[5] = table_parameters(20'h12345, 5'd20, 16'(random32()), 16'h0000);
          end
          default: begin
            for (int s = 0; s < 8; s++) begin
              words[0][7 * s +: 7] = 7'(s + 26);
              words[1][7 * s +: 7] = 7'(s + 34);
            end
            words[4] = table_parameters(20'hFFF00, 5'd16, 16'h1D0F, 16'hFFFF);
          end
        endcase
        write_program(program_id, words);
        activate(program_id);
      end
      repeat (500) @(posedge core_clk);

      // Directed packet: bytes 26 to 41 give key 00 to 0F, and seed 0x1D0F, base 0xFFF00 and size 16 wrap to 0x01396
      for (int b = 0; b < PHV_BYTES; b++) phv[8 * b +: 8] = 8'(b - 26);
      directed_addr_a[1] = 20'h01396;
      directed_offers.push_back('{phv: phv, program_id: configured[3], directed: 1});
      repeat (40) @(posedge core_clk);
      check_counters();
    endtask

    // Core resets under unbroken traffic, core_rst_n falling at spread points of the cycle
    task automatic test_reset_entry();
      int resets_before;

      configure_programs(4);
      set_programs(configured);
      set_traffic(TRAFFIC_UNBROKEN, 0);

      resets_before = entry_count;
      for (int i = 0; i < 6; i++) begin
        repeat (40 + random_below(40)) @(posedge core_clk);
        #(core_period * (0.1 + 0.16 * i));
        core_reset_pulse(RESET_MIN_NS + random_below(20));
        wait_core_ready();
      end
      if (entry_count != resets_before + 6) begin
        fail($sformatf("%0d core resets watched at entry, 6 expected", entry_count - resets_before));
      end

      set_traffic(TRAFFIC_RANDOM, 20);
      check_counters();
    endtask

    // ==========================================================================
    // Dropped and aborted READ outcomes
    // ==========================================================================

    logic [5:0] flawed_program;
    logic [5:0] scratch_program;

    // READ_REG of active[31:0], then a READ of a corrected word whose outcome a ring reset drops
    task automatic drop_read_outcome(realtime offset);
      message_t command;
      message_t reply;
      int       tag;
      realtime  sample_time;
      bit       delivered;

      read_register(3'd2, 6'(random32()));

      // READ sampled at edge k, ring_rst_n falling at the offset after it
      command = request(OP_READ, 3'd4, flawed_program, model.active[flawed_program], random64());
      prepare_command(command);
      ring_align();
      sample_time = last_ring_edge_time + 2.0 * ring_period;
      ring_post(command, tag);
      #(sample_time + offset - $realtime);
      ring_reset_pulse(RESET_MIN_NS);
      if (!sample_time_of.exists(tag) || sample_time_of[tag] > sample_time + 0.002 ||
          sample_time_of[tag] < sample_time - 0.002) begin
        fail("bench timing: READ not sampled at the planned edge");
      end
      ring_collect(tag, reply, delivered);
      if (!delivered || reply.status != ACCEPTED) begin
        fail($sformatf("READ before a ring reset answered %0d (delivered %b), ACCEPTED expected", reply.status, delivered));
      end
      finish_command(command);

      // The reset found the READ pending, and its outcome was dropped
      model.aborted = 1'b1;
      check_result_kept($sformatf("READ outcome dropped in a ring reset %0.1f ns after its sample edge", offset));
      clear_aborted();
    endtask

    // WRITE, WRITE_RAW or ACTIVATE after the drop
    task automatic command_after_drop(int kind);
      case (kind)
        0: begin
          write_word(3'(random32()), scratch_program, random_data());
          check_result_kept("WRITE after a dropped READ outcome");
        end
        1: begin
          write_raw(3'(random32()), scratch_program, random64());
          check_result_kept("WRITE_RAW after a dropped READ outcome");
        end
        default: begin
          activate(scratch_program);
          if (command_outcome != OUTCOME_INCOMPLETE) fail("ACTIVATE after a ring reset not refused as INCOMPLETE");
          check_result_kept("ACTIVATE after a dropped READ outcome");
        end
      endcase
    endtask

    // READ waiting for a slot under unbroken traffic, core_rst_n falling at the delay after its reply
    task automatic abort_waiting_read(realtime delay);
      message_t    command;
      message_t    reply;
      int          tag;
      realtime     reply_time;
      bit          delivered;
      logic [63:0] page;
      longint      idle_edge;

      set_traffic(TRAFFIC_UNBROKEN, 0);
      repeat (20) @(posedge core_clk);
      command = request(OP_READ, 3'(random32()), scratch_program, 1'(random32()), random64());
      prepare_command(command);
      ring_align();
      reply_time = last_ring_edge_time + 5.0 * ring_period;
      ring_post(command, tag);
      #(reply_time + delay - $realtime);
      core_reset_pulse(RESET_MIN_NS);
      ring_collect(tag, reply, delivered);
      if (!delivered || reply.status != ACCEPTED) begin
        fail($sformatf("READ before a core reset answered %0d (delivered %b), ACCEPTED expected", reply.status, delivered));
      end
      if (!sample_time_of.exists(tag) || sample_time_of[tag] > reply_time - 3.0 * ring_period + 0.002 ||
          sample_time_of[tag] < reply_time - 3.0 * ring_period - 0.002) begin
        fail("bench timing: READ not sampled at the planned edge");
      end

      // Ended ABORTED, with the result word and decode status as before
      wait_core_ready();
      wait_idle(1'b0, page, idle_edge);
      if (page[5:4] != OUTCOME_ABORTED || !page[3]) begin
        fail($sformatf("READ waiting for a slot at a core reset %0.1f ns after its reply: STATUS page 1 is %s, %s",
                       delay, page_text(page), "outcome ABORTED expected"));
      end
      finish_command(command);
      model.outcome = OUTCOME_ABORTED;
      model.aborted = 1'b1;
      check_result_kept($sformatf("READ ended ABORTED by a core reset %0.1f ns after its reply", delay));
      clear_aborted();

      set_traffic(TRAFFIC_RANDOM, 20);
      write_word(3'(random32()), scratch_program, random_data());
      check_result_kept("WRITE after a READ ended ABORTED");
      drain_packets();
    endtask

    task automatic test_dropped_read();
      word_t words [MACROS];

      // Program below 32 with one flipped bit in macro 4, to make active[31:0] non-zero
      set_traffic(TRAFFIC_OFF, 0);
      do begin
        flawed_program = unconfigured_program();
      end while (flawed_program >= 32);
      configured.push_back(flawed_program);
      for (int m = 0; m < MACROS; m++) begin
        words[m] = with_errors(random_data(), m == 4 ? random_below(64) : -1, -1, -1);
      end
      plant_program(flawed_program, words);
      scratch_program = unconfigured_program();
      configured.push_back(scratch_program);
      swap_program(scratch_program);

      // Ring reset offsets spread over the three ring cycles up to the outcome
      for (int round = 0; round < 6; round++) begin
        drop_read_outcome(0.2 + 2.7 * round);
        command_after_drop(round % 3);
        drop_read_outcome(0.2 + 2.7 * ((round + 3) % 6));
        abort_waiting_read(2.0 + 0.8 * round);
      end
    endtask

    // Outputs are judged only once the power-up reset has acted
    task automatic run();
      #(30.0);
      core_armed = 1'b1;
      ring_armed = 1'b1;
      power_up();

      foreach (test_names[i]) begin
        case (test_names[i])
          "workload":     test_workload();
          "swap":         test_swap();
          "reset_core":   test_reset_core();
          "reset_ring":   test_reset_ring();
          "reset_joint":  test_reset_joint();
          "ecc":          test_ecc();
          "ring":         test_ring();
          "selectors":    test_selectors();
          "reset_entry":  test_reset_entry();
          "dropped_read": test_dropped_read();
          default:        test_slots();
        endcase
      end

      drain_packets();
      repeat (8) @(posedge ring_clk);
    endtask

  endclass

  host sequencer;

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    int          self_test_failures;
    logic [63:0] seed_bits;

    // Settings from the command line
    test_name   = "workload";
    seed        = 1;
    core_period = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    split_test_names();
    seed_bits    = 64'(seed);
    random_state = (seed_bits + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    void'(random32());

    // Ring clock about 5 ns, slightly off so that its phase moves against core_clk
    ring_half   = 2.5 + (chance(50) ? 1.0 : -1.0) * (0.002 + 0.001 * random_below(9));
    ring_period = 2.0 * ring_half;
    ring_phase  = 0.001 * random_below(5000);

    // Bench state
    failures            = 0;
    finished            = 1'b0;
    model               = new();
    core_edge           = 0;
    ring_edge           = 0;
    last_core_edge_time = 0.0;
    last_ring_edge_time = 0.0;
    core_armed          = 1'b0;
    ring_armed          = 1'b0;
    release_watch       = 1'b0;
    first_ready_seen    = 1'b0;
    first_cycle_accepts = 0;
    core_clear_expected = 1'b1;
    ready_low_edges     = 4 + CLEAR_CYCLES;
    core_edge_at_release = 0;
    ring_edge_at_release = 0;
    core_assert_time    = 0.0;
    ring_assert_time    = 0.0;
    core_release_time   = 1.0e9;
    traffic_mode        = TRAFFIC_OFF;
    gap_percent         = 0;
    pattern_index       = 0;
    focus_program       = -1;
    focus_percent       = 0;
    accept_budget       = 0;
    offered_directed    = 0;
    window_count        = 0;
    corrected_doubt     = 0;
    uncorrectable_doubt = 0;
    accept_count        = 0;
    delivered_count     = 0;
    dropped_count       = 0;
    accept_history      = '0;
    guard_previous      = 1'b0;
    guard_count         = 0;
    guard_total         = 0;
    slot_access_open    = 1'b0;
    latency_probe_edge  = -1;
    latency_measured    = -1;
    next_tag            = 0;
    chatter             = 1'b0;
    entry_check         = 1'b0;
    foreach (test_names[i]) begin
      if (test_names[i] == "reset_entry") entry_check = 1'b1;
    end

    // The power-up reset is watched from time 0, with core_rst_n low from the start
    entry_active        = entry_check;
    entry_power_up      = entry_check;
    entry_latest        = ENTRY_EDGE + 1;
    entry_edges         = 0;
    entry_low_edge      = 0;
    entry_count         = 0;
    for (int p = 0; p < PROGRAMS; p++) begin
      switch_window[p] = 0;
      switched_in[p]   = 0;
    end

    // Pins at power-up, both resets asserted
    core_clk      = 1'b0;
    ring_clk      = 1'b0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    phv_data      = '0;
    phv_program   = '0;
    phv_valid     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_in_tag   = -1;
    scan_enable   = 1'b0;
    scan_in       = '0;

    $display("NOTE test %s seed %0d core period %0.3f ns ring period %0.3f ns ring phase %0.3f ns",
             test_name, seed, core_period, ring_period, ring_phase);

    self_test_failures = self_test();
    if (self_test_failures != 0) begin
      fail($sformatf("reference model self-test: %0d known values wrong", self_test_failures));
    end

    // Sign-off allows twelve runs, so one run may hold several tests
    watchdog_us = 0.0;
    foreach (test_names[i]) begin
      case (test_names[i])
        "workload":     watchdog_us += 120.0;
        "swap":         watchdog_us += 200.0;
        "reset_core":   watchdog_us += 400.0;
        "reset_ring":   watchdog_us += 400.0;
        "reset_joint":  watchdog_us += 400.0;
        "ecc":          watchdog_us += 200.0;
        "ring":         watchdog_us += 200.0;
        "slots":        watchdog_us += 200.0;
        "selectors":    watchdog_us += 200.0;
        "reset_entry":  watchdog_us += 100.0;
        "dropped_read": watchdog_us += 100.0;
        default: begin
          fail($sformatf("unknown test %s", test_names[i]));
          finish_run();
        end
      endcase
    end

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_half) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    sequencer = new();
    fork
      sequencer.chatter_loop();
    join_none
    sequencer.run();
    if (packets.size() != 0) fail($sformatf("%0d packets never came out", packets.size()));
    $display("NOTE accepted %0d delivered %0d dropped in reset %0d slot-guard cycles %0d",
             accept_count, delivered_count, dropped_count, guard_total);
    finish_run();
  end

endmodule
