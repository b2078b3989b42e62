`timescale 1ns/1ps

module reset_inverse_engine_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam integer WATCH_CYCLES = 3000;    // core cycles watched after the release

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  logic        gram_valid;
  wire         gram_ready;
  logic [63:0] gram_data;
  logic        gram_last;
  logic [11:0] gram_tone;
  logic [7:0]  gram_exponent;
  logic        gram_seed;

  wire         inv_valid;
  wire  [63:0] inv_data;
  wire         inv_last;
  wire  [11:0] inv_tone;
  wire  [7:0]  inv_exponent;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  inverse_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .gram_valid    (gram_valid),
    .gram_ready    (gram_ready),
    .gram_data     (gram_data),
    .gram_last     (gram_last),
    .gram_tone     (gram_tone),
    .gram_exponent (gram_exponent),
    .gram_seed     (gram_seed),
    .inv_valid     (inv_valid),
    .inv_data      (inv_data),
    .inv_last      (inv_last),
    .inv_tone      (inv_tone),
    .inv_exponent  (inv_exponent),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // CLOCKS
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

  initial begin : apb_clock
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    #1.7;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // CHECKS
  // The APB outputs are checked only where the APB domain has been reset,
  // because a core reset alone keeps the APB registers as they were.
  string  reset_case;
  logic   check_apb;
  integer errors;
  integer reported;

  task automatic expect_known(input string where);
    string names [$];
    names = {};
    if ($isunknown(gram_ready))
      names.push_back("gram_ready");
    if ($isunknown(inv_valid))
      names.push_back("inv_valid");
    if ($isunknown(inv_last))
      names.push_back("inv_last");
    // scan_out is not a control output: once the chains are stitched it is the last flop
    // of a chain, a data register without reset, and it is read only in scan shift.
    if (check_apb) begin
      if ($isunknown(apb_pready))
        names.push_back("apb_pready");
      if ($isunknown(apb_pslverr))
        names.push_back("apb_pslverr");
      if ($isunknown(apb_prdata))
        names.push_back("apb_prdata");
    end
    foreach (names[i]) begin
      errors = errors + 1;
      if (reported < 20) begin
        reported = reported + 1;
        $display("RESET FAIL %0.3f ns %s: %s is unknown", $realtime, where, names[i]);
      end
    end
  endtask

  // The three handshake outputs are gated by the cleared synchronizers, so
  // they must read 0 while their reset is asserted.
  task automatic expect_gated(input string where);
    if (gram_ready !== 1'b0 || inv_valid !== 1'b0) begin
      errors = errors + 1;
      $display("RESET FAIL %0.3f ns %s: gram_ready %b, inv_valid %b while the core domain is in reset",
               $realtime, where, gram_ready, inv_valid);
    end
    if (check_apb && apb_pready !== 1'b0) begin
      errors = errors + 1;
      $display("RESET FAIL %0.3f ns %s: apb_pready %b while the APB reset is asserted", $realtime, where, apb_pready);
    end
  endtask

  // MAIN
  initial begin : main
    errors = 0;
    reported = 0;
    if (!$value$plusargs("reset=%s", reset_case))
      reset_case = "";

    // Payload inputs stay unknown while their strobes are low.
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    gram_valid = 1'b0;
    gram_data = 'x;
    gram_last = 1'bx;
    gram_tone = 'x;
    gram_exponent = 'x;
    gram_seed = 1'bx;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;

    case (reset_case)
      "core": check_apb = 1'b0;
      "apb", "both": check_apb = 1'b1;
      default: begin
        $display("RESET FAIL unknown case '%s', expected +reset=core, apb or both", reset_case);
        $fatal(1, "bad plusargs");
      end
    endcase
    $display("reset case %s, minimum length %0.1f ns", reset_case, RESET_MIN_NS);

    // The reset starts with the clocks at time 0 and lasts its minimum length.
    // A domain whose reset stays high starts from the unknown state.
    core_rst_n = (reset_case == "apb");
    apb_rst_n = (reset_case == "core");
    #(RESET_MIN_NS - 0.2);
    expect_gated("at the end of the reset");
    expect_known("at the end of the reset");
    #0.2;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      expect_known("after the release");
    end

    if (errors == 0) begin
      $display("RESET PASS %s", reset_case);
      $finish;
    end else begin
      $display("RESET FAIL %0d unknown samples", errors);
      $fatal(1, "reset case %s failed", reset_case);
    end
  end

endmodule
