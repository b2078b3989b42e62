`timescale 1ns/1ps

module start_reset_tb;

  // CONSTANTS
  localparam real    APB_PERIOD_NS = 10.0;
  localparam real    APB_PHASE_NS = 3.1;          // apb_clk starts low and first rises 8.1 ns in
  localparam real    APB_HOLD_NS = 1.0;
  localparam real    APB_SAMPLE_NS = 0.5;
  localparam integer APB_WAIT_LIMIT = 200;
  localparam real    RESET_MIN_NS = 40.0;
  localparam integer MBIST_MIN_CYCLES = 2560;
  localparam integer MBIST_MAX_CYCLES = 4000;
  localparam integer WATCHDOG_CYCLES = 150000;

  localparam [11:0] CONTROL_ADDRESS = 12'h004;
  localparam [11:0] STATUS_ADDRESS = 12'h008;
  localparam [11:0] RESULT_ADDRESS = 12'h010;

  localparam [31:0] CARRIER_START = 32'h1;
  localparam [31:0] MBIST_START = 32'h2;

  localparam [31:0] BUSY = 32'h1;
  localparam [31:0] DONE = 32'h2;
  localparam [31:0] ABORTED = 32'h4;
  localparam [31:0] KIND = 32'h8;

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

  // ERRORS
  integer errors;
  integer check_errors;
  string  check_name;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("BENCH FAIL further failures not printed");
  endtask

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = errors;
  endtask

  task automatic end_check();
    $display("CHECK %s: %s", check_name, errors == check_errors ? "pass" : "FAIL");
  endtask

  // CLOCKS
  real core_period_ns;

  initial begin : core_clock
    longint edges;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8138;
    edges = 0;
    // Edges are placed from an absolute count so that the period holds on
    // average at the bench's 1 ps resolution.
    forever begin
      edges = edges + 1;
      #(edges * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial scan_clk = 1'b0;

  longint core_cycle;

  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  // WEST AND EAST PORTS
  // No Gram beat is ever offered. gram_ready may be high only once a carrier start
  // has completed outside a reset, and inv_valid never.
  logic armed;
  logic carrier_running;

  always @(posedge core_clk) begin : port_watch
    if (armed) begin
      if (!core_rst_n || !apb_rst_n) begin
        if (gram_ready !== 1'b0)
          fail($sformatf("gram_ready %b while a reset is asserted", gram_ready));
        carrier_running = 1'b0;
      end else if (gram_ready !== 1'b0 && !carrier_running) begin
        fail($sformatf("gram_ready %b while no carrier runs", gram_ready));
      end
      if (inv_valid !== 1'b0)
        fail($sformatf("inv_valid %b with no Gram taken", inv_valid));
    end
  end

  // APB MASTER
  // Inputs change 1 ns after an apb_clk edge, and the response is taken the given
  // time before each edge of the access phase. A call at the time the previous
  // transfer ended starts its setup phase at once.
  realtime apb_done_time;
  longint  apb_done_cycle;
  longint  apb_setup_cycle;
  integer  apb_waits;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input real sample_ns, output logic [31:0] read_data, output logic error);
    logic ready;
    if ($realtime != apb_done_time) begin
      @(posedge apb_clk);
      #(APB_HOLD_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_setup_cycle = core_cycle;
    @(posedge apb_clk);
    #(APB_HOLD_NS);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      #(APB_PERIOD_NS - APB_HOLD_NS - sample_ns);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_clk);
      if (ready === 1'b1)
        break;
      if (ready !== 1'b0)
        fail($sformatf("apb_pready %b in the access phase at 0x%03h", ready, address));
      apb_waits = apb_waits + 1;
      if (apb_waits == APB_WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h not complete after %0d wait states", address, apb_waits));
        break;
      end
      #(APB_HOLD_NS);
    end
    apb_done_cycle = core_cycle;
    #(APB_HOLD_NS);
    apb_idle();
    apb_done_time = $realtime;
  endtask

  // Lets the next transfer drive its setup phase at once.
  task automatic apb_now();
    apb_done_time = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, APB_SAMPLE_NS, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, APB_SAMPLE_NS, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: apb_pslverr %b", address, error));
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (status !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, STATUS_ADDRESS, status, expected));
  endtask

  // Polls STATUS back to back until DONE or the limit in core cycles.
  task automatic wait_done(input longint limit, output logic [31:0] status);
    longint start;
    start = core_cycle;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if ((status & DONE) != 0)
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("DONE not set %0d cycles after the run, STATUS 0x%08h", limit, status));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // RESETS
  // A reset edge that falls on a clock edge would race the design's flops, so
  // an edge is moved until it is at least 60 ps away from both clocks.
  function automatic logic near_clock_edge(input real at);
    real half;
    real core_offset;
    real apb_offset;
    half = core_period_ns / 2.0;
    core_offset = at - half * $floor(at / half + 0.5);
    apb_offset = at - APB_PHASE_NS - 5.0 * $floor((at - APB_PHASE_NS) / 5.0 + 0.5);
    return (core_offset < 0.06 && core_offset > -0.06) || (apb_offset < 0.06 && apb_offset > -0.06);
  endfunction

  task automatic settle_off_edges();
    while (near_clock_edge($realtime))
      #0.05;
  endtask

  task automatic reset_pulse(input logic core, input logic apb, input real length_ns);
    settle_off_edges();
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(length_ns);
    settle_off_edges();
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  // MBIST
  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] result;
    longint start;
    longint cycles;
    write_register(CONTROL_ADDRESS, MBIST_START);
    start = apb_setup_cycle;
    expect_status(BUSY | KIND, "STATUS in the transfer after an MBIST start");
    wait_done(2 * MBIST_MAX_CYCLES, status);
    read_register(RESULT_ADDRESS, result);
    cycles = apb_done_cycle - start;
    if (status !== (DONE | KIND))
      fail($sformatf("MBIST: STATUS 0x%08h at the end, expected 0x%08h", status, DONE | KIND));
    if (result !== 32'h0)
      fail($sformatf("MBIST_RESULT 0x%08h, expected 0", result));
    if (cycles < MBIST_MIN_CYCLES || cycles > MBIST_MAX_CYCLES)
      fail($sformatf("MBIST result read %0d cycles after the start write", cycles));
    $display("MBIST done in %0d core cycles, result 0x%08h", cycles, result);
  endtask

  // APB READY BETWEEN EDGES
  // While watched, apb_pready is sampled just after each apb_clk rising edge and
  // just before the next one. The two must agree unless apb_rst_n fell between, and
  // where core_rst_n fell between, apb_pready may only have fallen.
  localparam real READY_AFTER_EDGE_NS = 0.2;
  localparam real READY_BEFORE_EDGE_NS = 0.02;

  logic    ready_watch;
  integer  ready_cycles;
  integer  ready_changes;
  realtime apb_reset_fall_time;
  realtime core_reset_fall_time;

  always @(negedge apb_rst_n)
    apb_reset_fall_time = $realtime;

  always @(negedge core_rst_n)
    core_reset_fall_time = $realtime;

  always @(posedge apb_clk) begin : ready_between_edges
    realtime edge_time;
    logic after_edge;
    if (ready_watch) begin
      edge_time = $realtime;
      #(READY_AFTER_EDGE_NS);
      after_edge = apb_pready;
      #(APB_PERIOD_NS - READY_AFTER_EDGE_NS - READY_BEFORE_EDGE_NS);
      if (apb_rst_n && apb_reset_fall_time < edge_time) begin
        ready_cycles = ready_cycles + 1;
        if (apb_pready !== after_edge && !(core_reset_fall_time > edge_time && after_edge === 1'b1 && apb_pready === 1'b0)) begin
          ready_changes = ready_changes + 1;
          fail($sformatf("apb_pready %b after the apb_clk edge at %0.3f ns and %b before the next one",
                         after_edge, edge_time, apb_pready));
        end
      end
    end
  end

  // START WRITE AT A CORE RESET
  localparam integer START_TRIAL_QUIET_CYCLES = 600;   // no run may follow an aborted start
  localparam integer START_TRIAL_LEAD = 5;             // apb_clk periods before the end edge
  localparam integer STATUS_READ_EDGES = 6;            // apb_clk edges after the release
  localparam integer CARRIER_READY_CYCLES = 500;

  integer start_completed;
  integer start_held;

  // One CONTROL start write from the idle engine with STATUS 0. The master takes
  // the response sample_ns before each edge of the access phase, and a 40 ns core
  // reset falls reset_ns before the edge that ends the first access phase. The
  // outcome follows from what the master took at that edge: a completed start
  // reads as aborted after the reset, and a start that waited runs.
  task automatic start_reset_trial(input logic [31:0] start, input real sample_ns, input real reset_ns);
    logic [31:0] data;
    logic [31:0] kind;
    logic [31:0] status;
    logic error;
    logic completed;
    realtime end_edge;
    realtime fall_time;
    realtime release_time;
    longint write_end_cycle;
    longint ready_start;
    string what;
    kind = start == MBIST_START ? KIND : 0;
    what = $sformatf("%s start sampled %0.2f ns and core reset %0.2f ns before the edge",
                     start == MBIST_START ? "MBIST" : "carrier", sample_ns, reset_ns);

    // IDLE ENGINE
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    repeat (8) @(posedge apb_clk);
    expect_status(0, {what, ": STATUS before the write"});

    // The fall may not be moved off a clock edge without leaving its place between
    // sample and edge, so the trial waits for an apb_clk edge that puts it clear of
    // them. The release is moved off the edges as usual.
    do begin
      @(posedge apb_clk);
      end_edge = $realtime + START_TRIAL_LEAD * APB_PERIOD_NS;
    end while (near_clock_edge(end_edge - reset_ns));

    fork
      begin
        #(end_edge - 2 * APB_PERIOD_NS + APB_HOLD_NS - $realtime);
        apb_now();
        apb_access(1'b1, CONTROL_ADDRESS, start, sample_ns, data, error);
        write_end_cycle = apb_done_cycle;
        if (start == CARRIER_START && error === 1'b0)
          carrier_running = 1'b1;
      end
      begin
        #(end_edge - reset_ns - $realtime);
        fall_time = $realtime;
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        settle_off_edges();
        release_time = $realtime;
        core_rst_n = 1'b1;
        repeat (STATUS_READ_EDGES) @(posedge apb_clk);
      end
    join
    if ($realtime != apb_done_time) begin
      #(APB_HOLD_NS);
      apb_now();
    end

    if (error !== 1'b0)
      fail($sformatf("%s: apb_pslverr %b", what, error));
    completed = apb_waits == 0;
    $display("%s: %s", what, completed ? "completed at the edge" :
             $sformatf("%0d wait states, completed %0.1f ns after the release", apb_waits, apb_done_time - release_time));

    if (completed) begin
      // COMPLETED, THEN ABORTED
      start_completed = start_completed + 1;
      // The APB domain takes a core reset within three apb_clk edges.
      if (fall_time <= end_edge - 3 * APB_PERIOD_NS)
        fail($sformatf("%s: the write completed while the core reset was held", what));
      expect_status(ABORTED | kind, {what, ": STATUS after a completed start"});
      wait_cycles(START_TRIAL_QUIET_CYCLES);
      expect_status(ABORTED | kind, $sformatf("%s: STATUS %0d cycles later", what, START_TRIAL_QUIET_CYCLES));
    end else begin
      // HELD UNTIL THE RELEASE, THEN RUN
      start_held = start_held + 1;
      if (apb_done_time < release_time)
        fail($sformatf("%s: a write that waited completed before the core reset was released", what));
      expect_status(BUSY | kind, {what, ": STATUS after a held start"});
      if (start == MBIST_START) begin
        wait_done(2 * MBIST_MAX_CYCLES, status);
        if (status !== (DONE | KIND))
          fail($sformatf("%s: STATUS 0x%08h at the end of MBIST, expected 0x%08h", what, status, DONE | KIND));
        if (apb_done_cycle - write_end_cycle > MBIST_MAX_CYCLES)
          fail($sformatf("%s: MBIST done %0d cycles after the start", what, apb_done_cycle - write_end_cycle));
      end else begin
        ready_start = core_cycle;
        while (gram_ready !== 1'b1 && core_cycle - ready_start < CARRIER_READY_CYCLES)
          @(posedge core_clk);
        if (gram_ready !== 1'b1)
          fail($sformatf("%s: no gram_ready %0d cycles after a held carrier start", what, CARRIER_READY_CYCLES));
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        apb_now();
        expect_status(ABORTED, {what, ": STATUS after a core reset of the held carrier"});
      end
    end
  endtask

  task automatic test_start_reset();
    real sample_ns;
    real reset_ns;
    logic [31:0] start;
    ready_watch = 1'b1;

    begin_check("start write completed 2.2 and 0.5 ns before the edge, core reset 1.7 and 0.3 ns before it");
    start_reset_trial(MBIST_START, 2.2, 1.7);
    start_reset_trial(MBIST_START, 0.5, 0.3);
    start_reset_trial(CARRIER_START, 2.2, 1.7);
    start_reset_trial(CARRIER_START, 0.5, 0.3);
    end_check();

    // Each sample time with a reset just after it, halfway to the edge and 0.1 ns before it.
    begin_check("start writes sampled 0.4 to 4.4 ns before the edge, core reset between sample and edge");
    for (int kind = 0; kind < 2; kind++) begin
      start = kind == 0 ? MBIST_START : CARRIER_START;
      for (int i = 0; i < 6; i++) begin
        sample_ns = i == 0 ? 0.4 : i == 1 ? 0.5 : i == 2 ? 1.4 : i == 3 ? 2.2 : i == 4 ? 3.4 : 4.4;
        for (int j = 0; j < 3; j++) begin
          reset_ns = j == 0 ? sample_ns - 0.05 : j == 1 ? (sample_ns + 0.1) / 2.0 : 0.1;
          start_reset_trial(start, sample_ns, reset_ns);
        end
      end
    end
    end_check();

    // In the access phase, in the setup phase and three apb_clk edges before the end edge.
    begin_check("start writes with the core reset before the sample");
    for (int kind = 0; kind < 2; kind++) begin
      start = kind == 0 ? MBIST_START : CARRIER_START;
      start_reset_trial(start, 0.5, 1.0);
      start_reset_trial(start, 2.2, 4.0);
      start_reset_trial(start, 2.2, 12.5);
      start_reset_trial(start, 4.4, 32.0);
    end
    end_check();
    $display("%0d start writes completed at the edge, %0d held until the release", start_completed, start_held);

    begin_check("apb_pready changes only at apb_clk rising edges, or falls with core_rst_n");
    ready_watch = 1'b0;
    $display("apb_pready checked in %0d apb_clk cycles", ready_cycles);
    if (ready_cycles == 0)
      fail("apb_pready was not checked");
    if (ready_changes != 0)
      fail($sformatf("apb_pready changed between apb_clk edges in %0d cycles", ready_changes));
    end_check();

    begin_check("MBIST passes after the start write trials");
    run_mbist();
    end_check();
  endtask

  // MAIN
  longint watchdog_cycles;

  initial begin : main
    errors = 0;
    armed = 1'b0;
    carrier_running = 1'b0;
    core_cycle = 0;
    apb_done_time = -1.0;
    apb_done_cycle = 0;
    apb_setup_cycle = 0;
    apb_waits = 0;
    apb_reset_fall_time = 0.0;
    core_reset_fall_time = 0.0;
    ready_watch = 1'b0;
    ready_cycles = 0;
    ready_changes = 0;
    start_completed = 0;
    start_held = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = WATCHDOG_CYCLES;

    // IDLE PORTS
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'h0;
    gram_valid = 1'b0;
    gram_data = 64'h0;
    gram_last = 1'b0;
    gram_tone = 12'h0;
    gram_exponent = 8'h0;
    gram_seed = 1'b0;
    apb_idle();

    // POWER-ON RESET
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    armed = 1'b1;
    $display("start writes at a core reset, core_clk %0.4f ns, apb_clk %0.1f ns", core_period_ns, APB_PERIOD_NS);
    wait_cycles(60);

    test_start_reset();
    finish_run();
  end

  always @(posedge core_clk)
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
      finish_run();
    end

  task automatic finish_run();
    wait_cycles(4);
    $display("%0d core cycles", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "start write bench failed");
    end
  endtask

endmodule
