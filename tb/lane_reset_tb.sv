`timescale 1ns/1ps

module lane_reset_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam integer RESET_CYCLES = 44;      // the top's 40 ns in core cycles
  localparam integer SLOT_CYCLES = 600;      // longer than the 556-cycle busy window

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

  // LANE CONTROL REGISTERS
  // Each lane's first and last pipelines and its sum_valid, packed as {sum_valid, last, first}.
  wire [6:0] lane_control [0:3];

  for (genvar lane = 0; lane < 4; lane = lane + 1) begin : g_watch
    assign lane_control[lane] = {dut.g_four_lanes.g_lane[lane].u_mac.sum_valid,
                                 dut.g_four_lanes.g_lane[lane].u_mac.last_stage,
                                 dut.g_four_lanes.g_lane[lane].u_mac.first_stage};
  end

  integer errors;

  task automatic expect_lanes_clear(input string where);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_control[lane] !== 7'd0) begin
        errors = errors + 1;
        $display("LANE FAIL %s: lane %0d holds first %b, last %b, sum_valid %b", where, lane,
                 lane_control[lane][2:0], lane_control[lane][5:3], lane_control[lane][6]);
      end
    end
  endtask

  task automatic hold_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    // The partition's reset register passes the release one edge later.
    repeat (2) @(posedge core_clk);
    #0.1;
  endtask

  // An anchor slot, which reads the anchor bank where a chain slot would read the tile's last
  // inverse, so that no slot has to run before it.
  task automatic start_slot();
    @(negedge core_clk);
    slot_start = 1'b1;
    slot_anchor = 1'b1;
    @(negedge core_clk);
    slot_start = 1'b0;
    slot_anchor = 1'b0;
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    core_rst_n = 1'b0;
    cfg_steps = 1'b1;
    gram_in_valid = 1'b0;
    gram_in_index = '0;
    gram_in_data = '0;
    gram_in_exponent = '0;
    gram_in_tone = '0;
    anchor_in_valid = 1'b0;
    anchor_in_index = '0;
    anchor_in_data = '0;
    anchor_in_exponent = '0;
    slot_start = 1'b0;
    slot_anchor = 1'b0;
    bist_enable = 1'b0;
    bist_clear = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_data = 1'b0;
    bist_address = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // POWER-UP RESET
    // No slot runs, so the lanes see the reset only through the reset term of their
    // gate's enable.
    $display("power-up reset outside a slot, %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1;
    expect_lanes_clear("after the power-up reset");

    // RESET INSIDE A SLOT
    $display("reset 300 cycles into a two-step slot");
    start_slot();
    repeat (300) @(posedge core_clk);
    hold_reset();
    expect_lanes_clear("after a reset inside a slot");

    // RESET AFTER A SLOT
    $display("reset after a whole two-step slot");
    start_slot();
    repeat (SLOT_CYCLES) @(posedge core_clk);
    #0.1;
    expect_lanes_clear("after a whole slot");
    hold_reset();
    expect_lanes_clear("after a reset that follows a slot");

    if (errors == 0) begin
      $display("LANE PASS");
      $finish;
    end else begin
      $display("LANE FAIL %0d lane samples not clear", errors);
      $fatal(1, "lane reset failed");
    end
  end

endmodule
