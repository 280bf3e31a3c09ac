// ============================================================================
// pcu_xprop_tb.sv  Four-state reset check of the PCU outputs
// ============================================================================

`timescale 1ns/1ps

module pcu_xprop_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic         scan_enable = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  integer       errors = 0;
  integer       checked = 0;
  integer       accepted = 0;
  integer       delivered = 0;
  integer       replies = 0;
  logic         checking = 1'b0;

  pcu dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // Output checks
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown({phv_ready, out_valid, out_ecc_error, out_key_a, out_key_b, out_addr_a, out_addr_b, out_microcode})) begin
        if (errors < 10) begin
          $display("XPROP unknown core output at %0t: ready %b valid %b ecc %b", $time, phv_ready, out_valid, out_ecc_error);
        end
        errors = errors + 1;
      end
      if (phv_valid && phv_ready === 1'b1) begin
        accepted = accepted + 1;
      end
      if (out_valid === 1'b1) begin
        delivered = delivered + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown({ring_out_valid, ring_out_data, scan_out})) begin
        if (errors < 10) begin
          $display("XPROP unknown ring output at %0t: valid %b", $time, ring_out_valid);
        end
        errors = errors + 1;
      end
      if (ring_out_valid === 1'b1) begin
        replies = replies + 1;
      end
    end
  end

  // Stimulus
  initial begin
    // Joint reset from power-up, twice the minimum length
    #200.3;
    core_rst_n = 1'b1;
    #1.7;
    ring_rst_n = 1'b1;

    // Outputs must be known from the end of the synchronizers on
    #30.0;
    checking = 1'b1;

    // Memory clear, then packets
    repeat (400) begin
      @(posedge core_clk);
      if (phv_ready === 1'b1) begin
        break;
      end
    end
    if (phv_ready !== 1'b1) begin
      $display("XPROP phv_ready did not rise after the memory clear");
      errors = errors + 1;
    end
    repeat (64) begin
      @(posedge core_clk);
      #0.1;
      phv_valid   = 1'b1;
      phv_data    = {24{$urandom}};
      phv_program = $urandom;
    end
    @(posedge core_clk);
    #0.1;
    phv_valid = 1'b0;

    // A STATUS request on the ring
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data  = {6'd0, 3'd0, 2'd0, 3'd0, 6'd0, 1'b0, 64'd1};
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Core reset alone in traffic
    repeat (20) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    if (delivered == 0 || replies == 0) begin
      $display("XPROP no result seen: %0d results, %0d ring replies", delivered, replies);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("XPROP PASS: %0d cycles checked, %0d PHVs accepted, %0d results, %0d ring replies",
               checked, accepted, delivered, replies);
    end else begin
      $display("XPROP FAIL: %0d unknown samples or missing results", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000.0;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
