`timescale 1ns/1ps

module reset_seed_engine_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam integer RESET_CYCLES = 44;      // the top's 40 ns in core cycles
  localparam integer WATCH_CYCLES = 3000;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  cfg_iterations;
  logic        cfg_run;
  logic        gram_in_valid;
  logic [6:0]  gram_in_index;
  logic [63:0] gram_in_data;
  logic [7:0]  gram_in_exponent;
  wire         gram_in_release;
  wire  [3:0]  anchor_out_available;
  logic        anchor_out_request;
  logic [1:0]  anchor_out_select;
  wire         anchor_out_valid;
  wire  [4:0]  anchor_out_index;
  wire  [1:0]  anchor_out_tile;
  wire  [63:0] anchor_out_data;
  wire  [9:0]  anchor_out_exponent;
  logic        bist_enable;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic [7:0]  bist_address;
  wire  [5:0]  bist_fail;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  seed_engine dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .cfg_iterations       (cfg_iterations),
    .cfg_run              (cfg_run),
    .gram_in_valid        (gram_in_valid),
    .gram_in_index        (gram_in_index),
    .gram_in_data         (gram_in_data),
    .gram_in_exponent     (gram_in_exponent),
    .gram_in_release      (gram_in_release),
    .anchor_out_available (anchor_out_available),
    .anchor_out_request   (anchor_out_request),
    .anchor_out_select    (anchor_out_select),
    .anchor_out_valid     (anchor_out_valid),
    .anchor_out_index     (anchor_out_index),
    .anchor_out_tile      (anchor_out_tile),
    .anchor_out_data      (anchor_out_data),
    .anchor_out_exponent  (anchor_out_exponent),
    .bist_enable          (bist_enable),
    .bist_clear           (bist_clear),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_data            (bist_data),
    .bist_address         (bist_address),
    .bist_fail            (bist_fail),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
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
  // The anchor word index and tile frame the anchor bus like inv_last does
  // the east port, so they are checked with the strobes.
  integer errors;
  integer reported;

  task automatic expect_known(input string where);
    string names [$];
    names = {};
    if ($isunknown(gram_in_release))
      names.push_back("gram_in_release");
    if ($isunknown(anchor_out_available))
      names.push_back("anchor_out_available");
    if ($isunknown(anchor_out_valid))
      names.push_back("anchor_out_valid");
    if ($isunknown(anchor_out_index))
      names.push_back("anchor_out_index");
    if ($isunknown(anchor_out_tile))
      names.push_back("anchor_out_tile");
    if ($isunknown(bist_fail))
      names.push_back("bist_fail");
    if ($isunknown(scan_out))
      names.push_back("scan_out");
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
    cfg_iterations = 4'd12;
    cfg_run = 1'b0;
    gram_in_valid = 1'b0;
    gram_in_index = 'x;
    gram_in_data = 'x;
    gram_in_exponent = 'x;
    anchor_out_request = 1'b0;
    anchor_out_select = 'x;
    bist_enable = 1'b0;
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_data = 1'bx;
    bist_address = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    $display("seed reset, minimum length %0d core cycles", RESET_CYCLES);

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
      $display("RESET PASS seed_engine");
      $finish;
    end else begin
      $display("RESET FAIL %0d unknown samples", errors);
      $fatal(1, "seed reset failed");
    end
  end

endmodule
