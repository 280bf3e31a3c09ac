// ============================================================================
// pcu_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module pcu_scan_tb;

  localparam int CHAINS = 12;
  localparam int CYCLES = 2000;
  localparam int LONGEST = 1200;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [767:0] phv_data = '0;
  logic [5:0]   phv_program = '0;
  logic         phv_valid = 1'b0;
  logic         phv_ready;
  logic [127:0] out_key_a;
  logic [127:0] out_key_b;
  logic [19:0]  out_addr_a;
  logic [19:0]  out_addr_b;
  logic [113:0] out_microcode;
  logic         out_valid;
  logic         out_ecc_error;
  logic         ring_in_valid = 1'b0;
  logic [84:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [84:0]  ring_out_data;
  logic         scan_enable = 1'b1;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic [CHAINS-1:0] shifted_in  [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  pcu dut (.*);

  // Both clocks at 100 MHz and in phase, as from the tester
  always #5.0 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // Shift
  initial begin
    int lengths [CHAINS];
    int found;
    int errors;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      shifted_out[cycle] = scan_out;
      scan_in = CHAINS'($urandom);
      shifted_in[cycle] = scan_in;
    end

    // Each chain must give back its input after some length, inverted once
    // for every scan flip-flop on it, since those drive only QN.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int length = 1; length <= LONGEST && found == 0; length++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length; cycle < CYCLES && match; cycle++) begin
          if (shifted_out[cycle][chain] !== (shifted_in[cycle - length][chain] ^ length[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          found = length;
        end
      end
      lengths[chain] = found;
      if (found == 0) begin
        $display("SCAN chain %0d: scan_out does not follow scan_in", chain);
        errors++;
      end else begin
        $display("SCAN chain %0d: %0d flip-flops", chain, found);
      end
    end

    for (int chain = 1; chain < CHAINS; chain++) begin
      if (lengths[chain] > lengths[0] + 1 || lengths[chain] + 1 < lengths[0]) begin
        $display("SCAN chains 0 and %0d differ by more than one flip-flop", chain);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
