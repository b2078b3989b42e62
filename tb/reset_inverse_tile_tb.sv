`timescale 1ns/1ps

module reset_inverse_tile_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam integer RESET_CYCLES = 44;      // the top's 40 ns in core cycles
  localparam integer WATCH_CYCLES = 3000;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_steps;
  logic        gram_in_valid;
  logic [4:0]  gram_in_index;
  logic [63:0] gram_in_data;
  logic [7:0]  gram_in_exponent;
  logic [11:0] gram_in_tone;
  logic        anchor_in_valid;
  logic [4:0]  anchor_in_index;
  logic [63:0] anchor_in_data;
  logic [9:0]  anchor_in_exponent;
  logic        slot_start;
  logic        slot_anchor;
  wire         inv_out_valid;
  wire         inv_out_last;
  wire  [63:0] inv_out_data;
  wire  [9:0]  inv_out_exponent;
  wire  [11:0] inv_out_tone;
  logic        bist_enable;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic [7:0]  bist_address;
  wire  [5:0]  bist_fail;
  logic        scan_en;
  logic [6:0]  scan_in;
  wire  [6:0]  scan_out;

  inverse_tile dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .cfg_steps          (cfg_steps),
    .gram_in_valid      (gram_in_valid),
    .gram_in_index      (gram_in_index),
    .gram_in_data       (gram_in_data),
    .gram_in_exponent   (gram_in_exponent),
    .gram_in_tone       (gram_in_tone),
    .anchor_in_valid    (anchor_in_valid),
    .anchor_in_index    (anchor_in_index),
    .anchor_in_data     (anchor_in_data),
    .anchor_in_exponent (anchor_in_exponent),
    .slot_start         (slot_start),
    .slot_anchor        (slot_anchor),
    .inv_out_valid      (inv_out_valid),
    .inv_out_last       (inv_out_last),
    .inv_out_data       (inv_out_data),
    .inv_out_exponent   (inv_out_exponent),
    .inv_out_tone       (inv_out_tone),
    .bist_enable        (bist_enable),
    .bist_clear         (bist_clear),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_data          (bist_data),
    .bist_address       (bist_address),
    .bist_fail          (bist_fail),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCK
  initial begin : core_clock
    longint edges;
    core_clk = 1'b0;
    edges = 0;
    forever begin
      edges = edges + 1;
      #(edges * CORE_PERIOD_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // CHECKS
  integer errors;
  integer reported;

  task automatic expect_known(input string where);
    string names [$];
    names = {};
    if ($isunknown(inv_out_valid))
      names.push_back("inv_out_valid");
    if ($isunknown(inv_out_last))
      names.push_back("inv_out_last");
    if ($isunknown(bist_fail))
      names.push_back("bist_fail");
    // scan_out is not a control output: once the chains are stitched it is the last flop
    // of a chain, a data register without reset, and it is read only in scan shift.
    foreach (names[i]) begin
      errors = errors + 1;
      if (reported < 20) begin
        reported = reported + 1;
        $display("RESET FAIL %0.3f ns %s: %s is unknown", $realtime, where, names[i]);
      end
    end
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    reported = 0;

    // Payload inputs stay unknown while their strobes are low.
    core_rst_n = 1'b0;
    cfg_steps = 1'b1;
    gram_in_valid = 1'b0;
    gram_in_index = 'x;
    gram_in_data = 'x;
    gram_in_exponent = 'x;
    gram_in_tone = 'x;
    anchor_in_valid = 1'b0;
    anchor_in_index = 'x;
    anchor_in_data = 'x;
    anchor_in_exponent = 'x;
    slot_start = 1'b0;
    slot_anchor = 1'bx;
    bist_enable = 1'b0;
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_data = 1'bx;
    bist_address = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    $display("tile reset, minimum length %0d core cycles", RESET_CYCLES);

    // The partition reset is synchronous and comes from a register at the top.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    expect_known("at the end of the reset");

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      expect_known("after the release");
    end

    if (errors == 0) begin
      $display("RESET PASS inverse_tile");
      $finish;
    end else begin
      $display("RESET FAIL %0d unknown samples", errors);
      $fatal(1, "tile reset failed");
    end
  end

endmodule
