`timescale 1ns/1ps

module test_mode_inverse_engine_tb;

  localparam real CORE_PERIOD_NS = 0.9042;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam real QUIET_NS = 5.0;              // stopped clocks before and after a test_mode change
  localparam integer SHIFT_CYCLES = 700;       // longer than the longest chain (660 flops)
  localparam integer WATCH_CYCLES = 3000;      // core cycles watched after the release
  localparam integer MBIST_LIMIT_NS = 4000;
  localparam integer APB_WAIT_LIMIT = 64;

  localparam [11:0] ID_ADDRESS = 12'h000;
  localparam [11:0] CONTROL_ADDRESS = 12'h004;
  localparam [11:0] STATUS_ADDRESS = 12'h008;
  localparam [11:0] CONFIG_ADDRESS = 12'h00C;
  localparam [11:0] RESULT_ADDRESS = 12'h010;
  localparam [31:0] ID_VALUE = 32'h4950_0100;
  localparam [31:0] CONFIG_DEFAULT = 32'h0000_0C01;
  localparam [31:0] CONFIG_WRITTEN = 32'h0000_0900;
  localparam [31:0] MBIST_START = 32'h0000_0002;
  localparam [31:0] BUSY = 32'h1;
  localparam [31:0] DONE = 32'h2;
  localparam [31:0] KIND_MBIST = 32'h8;

`ifdef TEST_MODE_NETLIST
  localparam string VIEW = "netlist";
`else
  localparam string VIEW = "rtl";
`endif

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
  // Each clock finishes its high phase and stays low once its run flag falls.
  logic core_run;
  logic apb_run;
  logic scan_run;

  initial begin : core_clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_run)
        core_clk = 1'b1;
    end
  end

  initial begin : apb_clock
    apb_clk = 1'b0;
    #3.1;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      if (apb_clk)
        apb_clk = 1'b0;
      else if (apb_run)
        apb_clk = 1'b1;
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    #1.7;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_clk)
        scan_clk = 1'b0;
      else if (scan_run)
        scan_clk = 1'b1;
    end
  end

  // ERRORS
  string  sequence_name;
  integer errors;
  integer reported;

  task automatic fail(input string message);
    errors = errors + 1;
    if (reported < 20) begin
      reported = reported + 1;
      $display("TEST-MODE FAIL %0.3f ns: %s", $realtime, message);
    end
  endtask

  // CLOCK MUX OUTPUTS
  // Every change at the output of a test clock mux must be an edge of the clock that
  // test_mode selects, taken in the same time step. The simulation has no cell delays,
  // so the AO22's pulse with both inputs high cannot show; an edge that a high clock
  // makes when the select changes does.
`ifdef TEST_MODE_NETLIST
  wire core_clock_out = dut.\u_clock_reset.u_core_clock_mux.u_and_or .Y;
  wire apb_clock_out = dut.\u_clock_reset.u_apb_clock_mux.u_and_or .Y;
`else
  wire core_clock_out = dut.u_clock_reset.core_clock;
  wire apb_clock_out = dut.u_clock_reset.apb_clock;
`endif

  realtime core_clk_changed;
  realtime apb_clk_changed;
  realtime scan_clk_changed;

  initial begin
    core_clk_changed = -1.0;
    apb_clk_changed = -1.0;
    scan_clk_changed = -1.0;
  end

  always @(core_clk) core_clk_changed = $realtime;
  always @(apb_clk) apb_clk_changed = $realtime;
  always @(scan_clk) scan_clk_changed = $realtime;

  integer core_edges_functional;
  integer core_edges_scan;
  integer apb_edges_functional;
  integer apb_edges_scan;
  integer false_edges;

  task automatic judge_edge(input string mux, input logic functional_edge, input logic scan_edge,
                            input logic out, input logic functional, input logic scan, output logic from_scan);
    logic selected;
    from_scan = 1'b0;
    if (test_mode === 1'b1) begin
      selected = scan;
      from_scan = 1'b1;
    end else begin
      selected = functional;
    end
    if ($isunknown(test_mode) || out !== selected || !(test_mode ? scan_edge : functional_edge)) begin
      false_edges = false_edges + 1;
      fail($sformatf("false edge at the %s clock mux: output %b, test_mode %b, %s %b, scan_clk %b",
                     mux, out, test_mode, mux == "core" ? "core_clk" : "apb_clk", functional, scan));
    end
  endtask

  // The outputs leave X at time 0, before the watch is armed.
  logic watch_muxes;

  initial begin
    watch_muxes = 1'b0;
    #1.0;
    watch_muxes = 1'b1;
  end

  always @(core_clock_out) begin : core_mux_watch
    realtime at;
    logic from_scan;
    at = $realtime;
    if (!watch_muxes)
      disable core_mux_watch;
    #0.001;
    judge_edge("core", core_clk_changed == at, scan_clk_changed == at, core_clock_out, core_clk, scan_clk, from_scan);
    if (from_scan)
      core_edges_scan = core_edges_scan + 1;
    else
      core_edges_functional = core_edges_functional + 1;
  end

  always @(apb_clock_out) begin : apb_mux_watch
    realtime at;
    logic from_scan;
    at = $realtime;
    if (!watch_muxes)
      disable apb_mux_watch;
    #0.001;
    judge_edge("apb", apb_clk_changed == at, scan_clk_changed == at, apb_clock_out, apb_clk, scan_clk, from_scan);
    if (from_scan)
      apb_edges_scan = apb_edges_scan + 1;
    else
      apb_edges_functional = apb_edges_functional + 1;
  end

  // CONTROL OUTPUTS
  logic watch_outputs;

  always @(negedge core_clk) begin
    if (watch_outputs) begin
      if ($isunknown({gram_ready, inv_valid, inv_last}))
        fail($sformatf("gram_ready %b, inv_valid %b, inv_last %b", gram_ready, inv_valid, inv_last));
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata}))
        fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // APB
  // Inputs change 1 ns after an apb_clk edge and outputs are sampled 0.5 ns before one.
  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    integer waits;
    logic ready;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD_NS - 1.5);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      if (ready === 1'b1)
        break;
      if (ready !== 1'b0) begin
        fail($sformatf("apb_pready %b during the access to 0x%03h", ready, address));
        read_data = 'x;
        break;
      end
      waits = waits + 1;
      if (waits == APB_WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h not complete after %0d wait states", address, waits));
        read_data = 'x;
        break;
      end
      #1.0;
    end
    #1.0;
    apb_idle();
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: apb_pslverr %b", address, error));
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 output logic [31:0] data);
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic wait_done(input string what, output logic [31:0] status, output realtime took);
    realtime start;
    start = $realtime;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if (!$isunknown(status) && (status & DONE) != 0)
        break;
      if ($realtime - start > MBIST_LIMIT_NS) begin
        fail($sformatf("%s: DONE not set %0d ns after the start, STATUS 0x%08h", what, MBIST_LIMIT_NS, status));
        break;
      end
    end
    took = $realtime - start;
  endtask

  // TEST MODE
  // While test_mode is 1 every input that a scan pattern drives is unknown, so the
  // netlist's chains fill with X and the RTL's registers take whatever their inputs give.
  task automatic drive_unknown_pattern();
    scan_in = 'x;
    core_rst_n = 1'bx;
    apb_rst_n = 1'bx;
    gram_valid = 1'bx;
    gram_data = 'x;
    gram_last = 1'bx;
    gram_tone = 'x;
    gram_exponent = 'x;
    gram_seed = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic drive_functional_idle();
    scan_in = '0;
    gram_valid = 1'b0;
    gram_data = 'x;
    gram_last = 1'bx;
    gram_tone = 'x;
    gram_exponent = 'x;
    gram_seed = 1'bx;
    apb_idle();
  endtask

  // scan_en changes at a falling scan_clk edge, half a period before the next rising one.
  task automatic scan_cycles(input logic enable, input integer count);
    @(negedge scan_clk);
    scan_en = enable;
    repeat (count) @(posedge scan_clk);
  endtask

  task automatic stop_functional_clocks();
    core_run = 1'b0;
    apb_run = 1'b0;
    wait (core_clk === 1'b0 && apb_clk === 1'b0);
    #(QUIET_NS);
  endtask

  task automatic start_functional_clocks();
    core_run = 1'b1;
    apb_run = 1'b1;
  endtask

  task automatic stop_scan_clock();
    @(negedge scan_clk);
    scan_run = 1'b0;
    #(QUIET_NS);
  endtask

  task automatic change_test_mode(input logic value, input logic clocks_running);
    if (clocks_running) begin
      // Against the rule: the select moves while core_clk and apb_clk are high.
      wait (apb_clk === 1'b1);
      @(posedge core_clk);
      #0.1;
    end else if (core_clk !== 1'b0 || apb_clk !== 1'b0 || scan_clk !== 1'b0) begin
      fail($sformatf("bench error: clocks %b%b%b not stopped low at the test_mode change", core_clk, apb_clk, scan_clk));
    end
    test_mode = value;
    $display("test_mode %b at %0.3f ns, core_clk %b, apb_clk %b, scan_clk %b, core_rst_n %b, apb_rst_n %b",
             value, $realtime, core_clk, apb_clk, scan_clk, core_rst_n, apb_rst_n);
    #(QUIET_NS);
  endtask

  // MAIN
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] result;
  realtime     took;
  logic        with_reset;
  logic        clocks_running;

  initial begin : watchdog
    #200000;
    fail("watchdog: the sequence did not end within 200 us");
    $fatal(1, "watchdog");
  end

  initial begin : main
    errors = 0;
    reported = 0;
    false_edges = 0;
    core_edges_functional = 0;
    core_edges_scan = 0;
    apb_edges_functional = 0;
    apb_edges_scan = 0;
    watch_outputs = 1'b0;
    if (!$value$plusargs("sequence=%s", sequence_name))
      sequence_name = "prescribed";
    case (sequence_name)
      "prescribed": begin
        with_reset = 1'b1;
        clocks_running = 1'b0;
      end
      "no_reset": begin
        with_reset = 1'b0;
        clocks_running = 1'b0;
      end
      "clocks_running": begin
        with_reset = 1'b1;
        clocks_running = 1'b1;
      end
      default: begin
        $display("TEST-MODE FAIL unknown sequence '%s', expected prescribed, no_reset or clocks_running", sequence_name);
        $fatal(1, "bad plusargs");
      end
    endcase
    $display("sequence %s on the %s", sequence_name, VIEW);

    // POWER-ON RESET
    // The tester holds scan_clk low in functional use.
    test_mode = 1'b0;
    scan_en = 1'b0;
    drive_functional_idle();
    core_run = 1'b1;
    apb_run = 1'b1;
    scan_run = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    watch_outputs = 1'b1;

    // FUNCTIONAL OPERATION
    // CONFIG away from its default and one MBIST run to DONE, then a second run that
    // test mode interrupts.
    write_register(CONFIG_ADDRESS, CONFIG_WRITTEN);
    expect_register("CONFIG", CONFIG_ADDRESS, CONFIG_WRITTEN, value);
    write_register(CONTROL_ADDRESS, MBIST_START);
    wait_done("first MBIST run", status, took);
    if (status !== (DONE | KIND_MBIST))
      fail($sformatf("STATUS 0x%08h after the first MBIST run", status));
    write_register(CONTROL_ADDRESS, MBIST_START);
    read_register(STATUS_ADDRESS, status);
    $display("before test mode: CONFIG 0x%08h, STATUS 0x%08h", value, status);
    if (status !== (BUSY | KIND_MBIST))
      fail($sformatf("STATUS 0x%08h with the second MBIST run in progress", status));

    // INTO TEST MODE
    watch_outputs = 1'b0;
    if (!clocks_running)
      stop_functional_clocks();
    change_test_mode(1'b1, clocks_running);
    if (clocks_running)
      stop_functional_clocks();

    // SCAN PATTERN
    drive_unknown_pattern();
    scan_run = 1'b1;
    scan_cycles(1'b1, SHIFT_CYCLES);
    scan_cycles(1'b0, 1);
    scan_cycles(1'b1, SHIFT_CYCLES);
    $display("test mode: %0d shift cycles, one capture, %0d shift cycles with unknown inputs", SHIFT_CYCLES, SHIFT_CYCLES);
    @(negedge scan_clk);
    scan_en = 1'b0;
    stop_scan_clock();

    // OUT OF TEST MODE
    drive_functional_idle();
    core_rst_n = !with_reset;
    apb_rst_n = !with_reset;
    #(QUIET_NS);
    if (clocks_running)
      start_functional_clocks();
    change_test_mode(1'b0, clocks_running);
    start_functional_clocks();
    #(RESET_MIN_NS - 0.2);
    if (with_reset) begin
      if (gram_ready !== 1'b0 || inv_valid !== 1'b0 || apb_pready !== 1'b0)
        fail($sformatf("gram_ready %b, inv_valid %b, apb_pready %b at the end of the reset",
                       gram_ready, inv_valid, apb_pready));
    end
    #0.2;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    watch_outputs = 1'b1;
    $display("reset %s, released at %0.3f ns", with_reset ? "held 40 ns from the clock restart" : "left out", $realtime);

    // STATE LEFT
    expect_register("ID", ID_ADDRESS, ID_VALUE, value);
    expect_register("STATUS", STATUS_ADDRESS, 32'h0, status);
    expect_register("CONFIG", CONFIG_ADDRESS, CONFIG_DEFAULT, result);
    $display("after the sequence: ID 0x%08h, STATUS 0x%08h, CONFIG 0x%08h", value, status, result);
    expect_register("MBIST_RESULT", RESULT_ADDRESS, 32'h0, result);

    // A whole MBIST run shows both domains on their functional clocks and the start and
    // done toggles in step.
    write_register(CONTROL_ADDRESS, MBIST_START);
    wait_done("MBIST run after the sequence", status, took);
    expect_register("MBIST_RESULT", RESULT_ADDRESS, 32'h0, result);
    $display("MBIST after the sequence: STATUS 0x%08h in %0.1f ns, MBIST_RESULT 0x%08h", status, took, result);
    if (status !== (DONE | KIND_MBIST))
      fail($sformatf("STATUS 0x%08h after the MBIST run", status));

    repeat (WATCH_CYCLES) @(negedge core_clk);
    $display("core clock mux: %0d edges from core_clk, %0d from scan_clk; apb clock mux: %0d from apb_clk, %0d from scan_clk; %0d false",
             core_edges_functional, core_edges_scan, apb_edges_functional, apb_edges_scan, false_edges);
    if (core_edges_scan < 2 * SHIFT_CYCLES || apb_edges_scan < 2 * SHIFT_CYCLES)
      fail("the clock muxes did not pass scan_clk in test mode");

    if (errors == 0) begin
      $display("TEST-MODE PASS %s", sequence_name);
      $finish;
    end else begin
      $display("TEST-MODE FAIL %0d errors", errors);
      $fatal(1, "sequence %s failed", sequence_name);
    end
  end

endmodule
