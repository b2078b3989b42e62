`timescale 1ns/1ps

module inverse_engine_tb;

  // CONSTANTS
  localparam integer CARRIER_MATRICES = 3328;
  localparam integer CARRIER_BEATS = 106496;
  localparam integer CARRIER_WORDS = 104832;
  localparam integer ROUNDS = 819;
  localparam integer SLOT_CYCLES = 275;
  localparam integer LATENCY_MAX = 1250;
  localparam integer DISTRIBUTION_MARGIN = 40;    // port to tile bank, upper bound
  localparam integer MBIST_MIN_CYCLES = 2560;
  localparam integer MBIST_MAX_CYCLES = 4000;
  localparam real    RESET_MIN_NS = 40.0;
  localparam real    APB_PERIOD_NS = 10.0;
  localparam integer APB_WAIT_LIMIT = 200;
  localparam real    APB_HOLD_NS = 1.0;
  localparam real    APB_SAMPLE_NS = 0.5;

  localparam [11:0] ID_ADDRESS = 12'h000;
  localparam [11:0] CONTROL_ADDRESS = 12'h004;
  localparam [11:0] STATUS_ADDRESS = 12'h008;
  localparam [11:0] CONFIG_ADDRESS = 12'h00C;
  localparam [11:0] RESULT_ADDRESS = 12'h010;

  localparam [31:0] ID_VALUE = 32'h4950_0100;
  localparam [31:0] CONFIG_DEFAULT = 32'h0000_0C01;
  localparam [31:0] CARRIER_START = 32'h1;
  localparam [31:0] MBIST_START = 32'h2;

  localparam [31:0] BUSY = 32'h001;
  localparam [31:0] DONE = 32'h002;
  localparam [31:0] ABORTED = 32'h004;
  localparam [31:0] KIND = 32'h008;
  localparam [31:0] ORDER_ERROR = 32'h100;
  localparam [31:0] EXPONENT_RANGE = 32'h400;
  localparam [31:0] MBIST_FAIL = 32'h800;
  localparam [31:0] INPUT_LATE = 32'h1000;
  localparam [31:0] STATUS_ALL = 32'hFFFF_FFFF;
  localparam [31:0] STATUS_NOT_KIND = ~KIND;      // KIND after a reset is not specified

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  logic        gram_valid;
  logic        gram_ready;
  logic [63:0] gram_data;
  logic        gram_last;
  logic [11:0] gram_tone;
  logic [7:0]  gram_exponent;
  logic        gram_seed;

  logic        inv_valid;
  logic [63:0] inv_data;
  logic        inv_last;
  logic [11:0] inv_tone;
  logic [7:0]  inv_exponent;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  logic armed;

  apb_checker u_apb_checker (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .armed       (armed),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RUN OPTIONS
  string test_name;
  string cases_root;
  real   core_period_ns;
  real   apb_phase_ns;               // set by the APB clock
  integer errors;
  integer check_errors;
  string  check_name;

  function automatic real phase_for(input string name);
    integer sum;
    sum = 0;
    for (int i = 0; i < name.len(); i++)
      sum = sum + (i + 3) * name[i];
    return 0.37 + (sum % 89) * 0.1013;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("BENCH FAIL further failures not printed");
  endtask

  task automatic begin_check(input string name);
    check_name = name;
    check_errors = errors + u_apb_checker.errors;
  endtask

  task automatic end_check();
    if (errors + u_apb_checker.errors == check_errors)
      $display("CHECK %s: pass", check_name);
    else
      $display("CHECK %s: FAIL", check_name);
  endtask

  // CLOCKS
  initial begin : core_clock
    longint edges;
    real period;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.9042;
    edges = 0;
    // Edges are placed from an absolute count so that the period holds on
    // average at the bench's 1 ps resolution.
    forever begin
      edges = edges + 1;
      #(edges * period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    string name;
    real phase;
    apb_clk = 1'b0;
    if (!$value$plusargs("test=%s", name))
      name = "";
    if (!$value$plusargs("apb_phase_ns=%f", phase))
      phase = phase_for(name);
    apb_phase_ns = phase;
    #(phase);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic integer random_below(input integer limit);
    return random_word() % limit;
  endfunction

  // TEST CASE
  logic [31:0] params [0:15];
  logic [87:0] input_words [0:CARRIER_BEATS-1];
  logic [87:0] output_words [0:CARRIER_WORDS-1];
  integer case_beats;
  integer case_words;
  integer case_whole;
  string  case_name;

  // Stream order of a whole carrier, one entry per matrix.
  logic   order_seed [0:CARRIER_MATRICES-1];
  integer order_round [0:CARRIER_MATRICES-1];
  integer order_tile [0:CARRIER_MATRICES-1];
  integer regular_matrix [0:ROUNDS*4-1];          // matrix index of each inverse
  integer last_case_matrix [0:3];                 // last Gram of each tile in the case

  task automatic build_order();
    integer m;
    m = 0;
    for (int group = 0; group < 2; group++) begin
      for (int tile = 0; tile < 4; tile++) begin
        order_seed[m] = 1'b1;
        order_round[m] = group * 64;
        order_tile[m] = tile;
        m = m + 1;
      end
    end
    for (int round = 0; round < ROUNDS; round++) begin
      if (round % 64 == 0 && round >= 64 && round + 64 <= 768) begin
        for (int tile = 0; tile < 4; tile++) begin
          order_seed[m] = 1'b1;
          order_round[m] = round + 64;
          order_tile[m] = tile;
          m = m + 1;
        end
      end
      for (int tile = 0; tile < 4; tile++) begin
        order_seed[m] = 1'b0;
        order_round[m] = round;
        order_tile[m] = tile;
        regular_matrix[round * 4 + tile] = m;
        m = m + 1;
      end
    end
    if (m != CARRIER_MATRICES)
      fail($sformatf("stream order has %0d matrices", m));
  endtask

  function automatic logic [11:0] tone_of(input integer matrix);
    return 12'(819 * order_tile[matrix] + order_round[matrix]);
  endfunction

  task automatic load_case(input string name);
    string path;
    integer matrix;
    integer errors_before;
    errors_before = errors;
    case_name = name;
    path = {cases_root, "/", name};
    for (int i = 0; i < 16; i++)
      params[i] = 32'hDEAD_BEEF;
    $readmemh({path, "/params.hex"}, params);
    $readmemh({path, "/input.hex"}, input_words);
    $readmemh({path, "/output.hex"}, output_words);
    case_beats = params[1];
    case_words = params[2];
    case_whole = params[4];
    $display("case %s: CONFIG 0x%08h, %0d beats, %0d words, status 0x%0h, whole %0d",
             name, params[0], case_beats, case_words, params[3], case_whole);

    // FORMAT
    if (params[1] == 32'hDEAD_BEEF || params[15] == 32'hDEAD_BEEF)
      fail({"cannot read ", path, "/params.hex"});
    for (int i = 6; i < 16; i++)
      if (params[i] != 0)
        fail($sformatf("params.hex line %0d is not 0", i));
    if (case_beats <= 0 || case_beats > CARRIER_BEATS || case_beats % 32 != 0)
      fail($sformatf("case beat count %0d", case_beats));
    if (case_words < 0 || case_words > CARRIER_WORDS || case_words != 32 * params[5])
      fail($sformatf("case word count %0d against %0d tones", case_words, params[5]));
    if (case_whole != 0 && (case_beats != CARRIER_BEATS || case_words != CARRIER_WORDS))
      fail("a whole-carrier case must hold the whole stream");

    // STREAM ORDER OF THE CASE
    for (int b = 0; b < case_beats; b++) begin
      matrix = b / 32;
      if (input_words[b][84] !== (b % 32 == 31))
        fail($sformatf("input beat %0d: gram_last is %b", b, input_words[b][84]));
      if (b % 32 == 0 && (input_words[b][75:64] !== tone_of(matrix) ||
                          input_words[b][85] !== order_seed[matrix])) begin
        fail($sformatf("input beat %0d: tone %0d seed %b where the stream order has tone %0d seed %b",
                       b, input_words[b][75:64], input_words[b][85], tone_of(matrix), order_seed[matrix]));
        b = case_beats;
      end
    end
    for (int w = 0; w < case_words; w++) begin
      if (output_words[w][84] !== (w % 32 == 31) ||
          output_words[w][75:64] !== tone_of(regular_matrix[w / 32])) begin
        fail($sformatf("output word %0d: tone %0d last %b out of order",
                       w, output_words[w][75:64], output_words[w][84]));
        w = case_words;
      end
    end
    for (int tile = 0; tile < 4; tile++)
      last_case_matrix[tile] = -1;
    for (int m = 0; m < case_beats / 32; m++)
      if (!order_seed[m])
        last_case_matrix[order_tile[m]] = m;
    if (errors != errors_before)
      finish_run();
  endtask

  // Beats past the end of a prefix case repeat the tile's last Gram of the
  // case, under the tone and seed flag that the stream order asks for. This
  // lets a prefix case run to DONE, where the sticky status bits can be read.
  function automatic logic [87:0] stream_beat(input integer index);
    integer matrix;
    integer source;
    logic [87:0] beat;
    matrix = index / 32;
    if (index < case_beats)
      return input_words[index];
    source = last_case_matrix[order_tile[matrix]] * 32 + index % 32;
    beat = input_words[source];
    beat[85] = order_seed[matrix];
    beat[75:64] = tone_of(matrix);
    return beat;
  endfunction

  // WEST AND EAST PORT STATE
  longint core_cycle;
  logic   carrier_running;      // a carrier start write has completed
  logic   stream_enable;
  integer beat_limit;
  integer beats_taken;
  integer gap_percent;
  integer gap_longest;
  integer gap_left;
  integer pause_after [0:1];           // beats taken before each pause
  integer pause_cycles [0:1];
  integer corrupt_beat;
  logic [11:0] corrupt_tone;
  integer grams_complete;
  longint gram_complete_cycle [0:ROUNDS*4-1];
  longint first_beat_cycle;
  integer words_due_total;
  integer words_seen;
  integer word_spacing;
  longint previous_word_cycle;
  longint previous_last_cycle;
  longint last_word_cycle;
  logic   in_inverse;
  logic   exact_spacing;
  integer longest_gap;
  integer longest_gap_inverse;
  logic   late_seen;             // a gap above 275 cycles between inverses
  integer late_inverse;
  longint inverse_end_cycle [0:ROUNDS*4-1];

  // PACED GRAMS
  // The last beat of the slot 0 Gram can be held until the seed's four anchors are
  // surely complete, and the last beat of up to two later Grams until a cycle
  // counted from the due cycle of their slot.
  longint slot0_hold;                  // cycles after the first beat, 0 for none
  longint gram_lag;                    // last beat of a waiting slot's Gram to its last word
  integer paced_inverse [0:1];
  integer paced_offset [0:1];

  task automatic clear_stream();
    carrier_running = 1'b0;
    stream_enable = 1'b0;
    beats_taken = 0;
    gap_left = 0;
    grams_complete = 0;
    first_beat_cycle = -1;
    words_seen = 0;
    previous_word_cycle = -1;
    previous_last_cycle = -1;
    last_word_cycle = -1;
    in_inverse = 1'b0;
    longest_gap = 0;
    longest_gap_inverse = -1;
    late_seen = 1'b0;
    late_inverse = -1;
    gram_lag = 0;
  endtask

  task automatic clear_pacing();
    slot0_hold = 0;
    foreach (paced_inverse[i]) begin
      paced_inverse[i] = -1;
      paced_offset[i] = 0;
    end
  endtask

  function automatic integer paced_slot(input integer inverse);
    foreach (paced_inverse[i])
      if (paced_inverse[i] == inverse && inverse > 0)
        return i;
    return -1;
  endfunction

  // Cycle from which a beat may be taken, 0 for a beat that is not held. A slot that
  // waits for its Gram starts a fixed number of cycles after the Gram's last beat is
  // taken, and its last word leaves at the fixed latency after that, so its last word
  // follows that beat by gram_lag cycles. Slot n of a paced Gram is due 275 cycles
  // after slot n - 1 started, so its last word is due 275 cycles after that of
  // inverse n - 1, which is predicted from the latest inverse seen.
  function automatic longint release_cycle(input integer beat);
    integer matrix;
    integer slot;
    integer latest;
    matrix = beat / 32;
    if (beat % 32 != 31 || order_seed[matrix])
      return 0;
    if (matrix == regular_matrix[0] && slot0_hold > 0)
      return first_beat_cycle + slot0_hold;
    for (int i = 0; i < 2; i++) begin
      slot = paced_inverse[i];
      if (slot > 0 && matrix == regular_matrix[slot]) begin
        latest = words_seen / 32 - 1;
        if (latest < 0 || gram_lag == 0)
          return 64'h7FFF_FFFF_FFFF_FFFF;
        return previous_last_cycle + SLOT_CYCLES * (slot - latest) - gram_lag + paced_offset[i];
      end
    end
    return 0;
  endfunction

  task automatic check_word();
    integer word;
    integer inverse;
    integer gap;
    logic [87:0] seen;
    logic [87:0] expected;
    word = words_seen;
    inverse = word / 32;
    seen = {3'b000, inv_last, inv_exponent, inv_tone, inv_data};

    // CONTENT
    if ($isunknown(seen))
      fail($sformatf("east word %0d has unknown bits: %h", word, seen));
    if (word >= words_due_total || inverse >= grams_complete) begin
      fail($sformatf("inv_valid with no inverse due (word %0d, %0d Grams complete, %0d words expected)",
                     word, grams_complete, words_due_total));
    end else if (word < case_words) begin
      expected = output_words[word];
      if (seen !== expected)
        fail($sformatf("east word %0d (tone %0d): last %b exponent %0d tone %0d data %h, expected last %b exponent %0d tone %0d data %h",
                       word, expected[75:64], seen[84], $signed(seen[83:76]), seen[75:64], seen[63:0],
                       expected[84], $signed(expected[83:76]), expected[75:64], expected[63:0]));
    end else begin
      if (inv_tone !== tone_of(regular_matrix[inverse]) || inv_last !== (word % 32 == 31))
        fail($sformatf("east word %0d: tone %0d last %b, expected tone %0d", word, inv_tone, inv_last,
                       tone_of(regular_matrix[inverse])));
    end

    // SPACING WITHIN AN INVERSE
    if (word % 32 != 0) begin
      gap = core_cycle - previous_word_cycle;
      if (word_spacing == 0) begin
        if (gap == 8 || gap == 4) begin
          word_spacing = gap;
          $display("east words every %0d cycles (%0d lanes)", gap, gap == 8 ? 2 : 4);
        end else begin
          fail($sformatf("east words %0d cycles apart, expected 8 or 4", gap));
        end
      end else if (gap != word_spacing) begin
        fail($sformatf("east word %0d came %0d cycles after the previous one, expected %0d",
                       word, gap, word_spacing));
      end
    end

    // SPACING OF INVERSES
    if (word % 32 == 31) begin
      if (previous_last_cycle >= 0) begin
        gap = core_cycle - previous_last_cycle;
        if (gap > longest_gap) begin
          longest_gap = gap;
          longest_gap_inverse = inverse;
        end
        if (gap > SLOT_CYCLES && !late_seen) begin
          late_seen = 1'b1;
          late_inverse = inverse;
        end
        if (gap < SLOT_CYCLES)
          fail($sformatf("inverses %0d and %0d end %0d cycles apart", inverse - 1, inverse, gap));
        else if (exact_spacing && paced_slot(inverse) >= 0 && gap != SLOT_CYCLES + paced_offset[paced_slot(inverse)])
          fail($sformatf("inverses %0d and %0d end %0d cycles apart, expected %0d from the paced Gram",
                         inverse - 1, inverse, gap, SLOT_CYCLES + paced_offset[paced_slot(inverse)]));
        else if (gap != SLOT_CYCLES && exact_spacing && paced_slot(inverse) < 0)
          fail($sformatf("inverses %0d and %0d end %0d cycles apart while the input keeps up",
                         inverse - 1, inverse, gap));
        // The slot of the previous inverse started no earlier than its last
        // word less the largest latency. If this Gram was in the tile by then
        // plus one slot, this slot had nothing to wait for.
        else if (gap != SLOT_CYCLES &&
                 gram_complete_cycle[inverse] + DISTRIBUTION_MARGIN <= previous_last_cycle - LATENCY_MAX + SLOT_CYCLES)
          fail($sformatf("inverses %0d and %0d end %0d cycles apart although Gram %0d was complete %0d cycles before",
                         inverse - 1, inverse, gap, inverse, previous_last_cycle - gram_complete_cycle[inverse]));
      end
      previous_last_cycle = core_cycle;
      inverse_end_cycle[inverse] = core_cycle;
      if (inverse == 0 && slot0_hold > 0)
        gram_lag = core_cycle - gram_complete_cycle[0];
    end

    previous_word_cycle = core_cycle;
    in_inverse = (word % 32 != 31);
    if (word == words_due_total - 1)
      last_word_cycle = core_cycle;
    words_seen = words_seen + 1;
  endtask

  task automatic drive_idle();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = random_word();
    b = random_word();
    c = random_word();
    gram_valid <= 1'b0;
    gram_data <= {a, b};
    gram_last <= c[0];
    gram_tone <= c[12:1];
    gram_exponent <= c[20:13];
    gram_seed <= c[21];
  endtask

  task automatic drive_beat(input integer index);
    logic [87:0] beat;
    beat = stream_beat(index);
    if (index == corrupt_beat)
      beat[75:64] = corrupt_tone;
    gram_valid <= 1'b1;
    gram_data <= beat[63:0];
    gram_tone <= beat[75:64];
    gram_exponent <= beat[83:76];
    gram_last <= beat[84];
    gram_seed <= beat[85];
  endtask

  always @(posedge core_clk) begin : core_side
    logic taken;
    integer matrix;
    core_cycle = core_cycle + 1;
    taken = 1'b0;

    if (armed) begin
      if (!core_rst_n || !apb_rst_n) begin
        // RESET
        if (gram_ready !== 1'b0)
          fail("gram_ready not low while a reset is asserted");
        if (inv_valid !== 1'b0)
          fail("inv_valid not low while a reset is asserted");
        clear_stream();
      end else begin
        // WEST PORT
        if ($isunknown(gram_ready))
          fail("gram_ready unknown");
        if (gram_ready === 1'b1 && !carrier_running)
          fail("gram_ready high while no carrier runs");
        if (gram_ready === 1'b1 && beats_taken == CARRIER_BEATS)
          fail("gram_ready high after the last beat of the carrier");
        if (gram_valid && gram_ready === 1'b1) begin
          taken = 1'b1;
          if (beats_taken == 0)
            first_beat_cycle = core_cycle;
          matrix = beats_taken / 32;
          if (beats_taken % 32 == 31 && !order_seed[matrix]) begin
            gram_complete_cycle[grams_complete] = core_cycle;
            grams_complete = grams_complete + 1;
          end
          beats_taken = beats_taken + 1;
          if (beats_taken == pause_after[0])
            gap_left = pause_cycles[0];
          else if (beats_taken == pause_after[1])
            gap_left = pause_cycles[1];
          else if (gap_percent > 0 && random_below(100) < gap_percent)
            gap_left = 1 + random_below(gap_longest);
        end

        // EAST PORT
        if ($isunknown(inv_valid))
          fail("inv_valid unknown");
        if (inv_valid === 1'b1)
          check_word();
        else if (in_inverse && word_spacing != 0 && core_cycle == previous_word_cycle + word_spacing)
          fail($sformatf("east word %0d missing", words_seen));
        else if (in_inverse && word_spacing == 0 && core_cycle > previous_word_cycle + 8)
          fail($sformatf("east word %0d missing", words_seen));
      end
    end

    // SOURCE
    if (gram_valid && !taken && stream_enable)
      ;
    else if (gap_left > 0) begin
      gap_left = gap_left - 1;
      drive_idle();
    end else if (stream_enable && beats_taken < beat_limit && core_cycle + 1 >= release_cycle(beats_taken))
      drive_beat(beats_taken);
    else
      drive_idle();
  end

  // APB MASTER
  realtime apb_done_time;
  longint  apb_done_cycle;
  longint  apb_setup_cycle;
  integer  apb_waits;
  logic    apb_aborted;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    logic reset_seen;
    logic [31:0] junk;
    // Inputs change 1 ns after an apb_clk edge and outputs are sampled 0.5 ns
    // before one, to avoid racing the design's own edge. A call at the time
    // the previous transfer ended starts its setup phase at once, so that two
    // calls in a row are back to back.
    if ($realtime != apb_done_time) begin
      @(posedge apb_clk);
      #(APB_HOLD_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    apb_setup_cycle = core_cycle;
    @(posedge apb_clk);
    #(APB_HOLD_NS);
    apb_penable = 1'b1;
    apb_waits = 0;
    apb_aborted = 1'b0;
    forever begin
      #(APB_PERIOD_NS - APB_HOLD_NS - APB_SAMPLE_NS);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      reset_seen = !apb_rst_n;
      @(posedge apb_clk);
      if (reset_seen || !apb_rst_n) begin
        apb_aborted = 1'b1;
        break;
      end
      if (ready === 1'b1)
        break;
      apb_waits = apb_waits + 1;
      if (apb_waits == APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h not complete after %0d wait states",
                       access_name(write), address, apb_waits));
        break;
      end
      #(APB_HOLD_NS);
    end
    apb_done_cycle = core_cycle;
    #(APB_HOLD_NS);
    junk = random_word();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = junk[0];
    apb_paddr = junk[13:2];
    apb_pwdata = random_word();
    apb_done_time = $realtime;
  endtask

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: apb_pslverr %b", address, error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    expect_register(STATUS_ADDRESS, expected, mask, what);
  endtask

  task automatic start_run(input logic [31:0] bit_value);
    if (bit_value == CARRIER_START)
      stream_enable = 1'b1;
    write_register(CONTROL_ADDRESS, bit_value, 1'b0);
    if (bit_value == CARRIER_START) begin
      stream_enable = 1'b1;
      carrier_running = 1'b1;
    end
  endtask

  // Waits, at falling edges, for the cycle in which the given beat is offered
  // with gram_ready high, so that it will be taken at the next rising edge.
  task automatic wait_beat_offered(input integer beat, input longint limit);
    longint start;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      if (gram_valid && gram_ready === 1'b1 && beats_taken == beat)
        break;
      if (beats_taken > beat || core_cycle - start >= limit) begin
        fail($sformatf("beat %0d not offered with gram_ready high (%0d beats taken)", beat, beats_taken));
        break;
      end
    end
  endtask

  // Polls STATUS back to back until DONE or the limit.
  task automatic wait_done(input longint limit, output logic [31:0] status);
    longint start;
    start = core_cycle;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if ((status & DONE) != 0)
        break;
      if ((status & INPUT_LATE) != 0)
        fail($sformatf("STATUS 0x%08h shows INPUT_LATE while DONE is 0", status));
      if (core_cycle - start > limit) begin
        fail($sformatf("DONE not set %0d cycles after the run, STATUS 0x%08h", limit, status));
        break;
      end
    end
  endtask

  // RESETS
  // A reset edge that falls on a clock edge would race the design's flops, so
  // an assertion is moved until it is at least 60 ps away from both clocks.
  function automatic logic near_clock_edge(input real at);
    real half;
    real core_offset;
    real apb_offset;
    half = core_period_ns / 2.0;
    core_offset = at - half * $floor(at / half + 0.5);
    apb_offset = at - apb_phase_ns - 5.0 * $floor((at - apb_phase_ns) / 5.0 + 0.5);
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
    if (core)
      core_rst_n = 1'b1;
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  // Asserts the reset the given time before the next core_clk rising edge.
  task automatic reset_before_edge(input logic core, input logic apb, input real before_ns, input real length_ns);
    @(negedge core_clk);
    #(core_period_ns / 2.0 - before_ns);
    reset_pulse(core, apb, length_ns);
  endtask

  // Lets the next transfer drive its setup phase at once, so that it is
  // sampled at the first apb_clk edge after a release.
  task automatic apb_now();
    apb_done_time = $realtime;
  endtask

  task automatic wait_cycles(input integer cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(input integer count, input longint limit);
    longint start;
    start = core_cycle;
    while (words_seen < count && core_cycle - start < limit)
      @(posedge core_clk);
    if (words_seen < count)
      fail($sformatf("%0d of %0d east words after %0d cycles", words_seen, count, limit));
  endtask

  // Waits for the cycle before an expected east word, while inside an inverse.
  task automatic wait_word_due();
    forever begin
      @(negedge core_clk);
      if (in_inverse && word_spacing != 0 && core_cycle + 1 == previous_word_cycle + word_spacing)
        break;
    end
  endtask

  // CARRIERS
  task automatic prepare_stream(input logic pad);
    @(negedge core_clk);
    clear_stream();
    beat_limit = pad ? CARRIER_BEATS : case_beats;
    words_due_total = pad ? CARRIER_WORDS : case_words;
  endtask

  // Cycles for a whole case: the seed's first four anchors, one slot round
  // per four Grams and the latency, with a quarter in hand.
  function automatic longint case_cycles(input logic pad);
    longint iterations;
    longint rounds;
    iterations = params[0][11:8] < 6 ? 6 : params[0][11:8];
    rounds = pad ? ROUNDS : (case_words / 128 + 1);
    return (4 * (1100 * iterations + 100) + rounds * 1100 + 2 * LATENCY_MAX) * 5 / 4 + 20000;
  endfunction

  task automatic run_case(input logic pad, input logic write_config);
    prepare_stream(pad);
    if (write_config) begin
      write_register(CONFIG_ADDRESS, params[0], 1'b0);
      expect_register(CONFIG_ADDRESS, params[0], STATUS_ALL, "CONFIG before the carrier");
    end
    start_run(CARRIER_START);
    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after a carrier start");
    wait_words(words_due_total, case_cycles(pad));
  endtask

  // No east word may follow the last expected one.
  task automatic expect_quiet(input integer cycles);
    integer seen;
    seen = words_seen;
    wait_cycles(cycles);
    if (words_seen != seen)
      fail($sformatf("%0d east words after the last expected one", words_seen - seen));
  endtask

  // INPUT_LATE is expected after a carrier exactly when two of its inverses ended
  // more than 275 cycles apart. Slot 0 has no inverse before it, so a wait of slot 0
  // never counts.
  task automatic expect_done_status(input logic [31:0] status_bits, input string what);
    logic [31:0] status;
    if (late_seen && (status_bits & KIND) == 0)
      status_bits = status_bits | INPUT_LATE;
    wait_done(20000, status);
    if (status !== (DONE | status_bits))
      fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", what, status, DONE | status_bits));
  endtask

  // MBIST
  integer mbist_cycles;

  task automatic run_mbist(input logic [31:0] expected_result, input logic print_figure);
    logic [31:0] status;
    logic [31:0] result;
    longint start;
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    start = apb_setup_cycle;
    expect_status(BUSY | KIND, STATUS_ALL, "STATUS in the transfer after an MBIST start");
    wait_done(2 * MBIST_MAX_CYCLES, status);
    read_register(RESULT_ADDRESS, result);
    mbist_cycles = apb_done_cycle - start;
    if (status !== (DONE | KIND | (expected_result != 0 ? MBIST_FAIL : 0)))
      fail($sformatf("MBIST: STATUS 0x%08h at the end", status));
    if (result !== expected_result)
      fail($sformatf("MBIST_RESULT 0x%08h, expected 0x%08h", result, expected_result));
    if (mbist_cycles < MBIST_MIN_CYCLES || mbist_cycles > MBIST_MAX_CYCLES)
      fail($sformatf("MBIST result read %0d cycles after the start write", mbist_cycles));
    $display("MBIST done in %0d core cycles, result 0x%08h", mbist_cycles, result);
    if (print_figure)
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
  endtask

  task automatic expect_registers_kept(input logic [31:0] config_value, input string what);
    expect_register(ID_ADDRESS, ID_VALUE, STATUS_ALL, what);
    expect_register(CONFIG_ADDRESS, config_value, STATUS_ALL, what);
    expect_register(CONTROL_ADDRESS, 0, STATUS_ALL, what);
  endtask

  // Checks that no run starts by itself: gram_ready stays low (the west port
  // check) and STATUS stays idle.
  task automatic expect_no_replay(input logic [31:0] status_expected, input string what);
    wait_cycles(600);
    expect_status(status_expected, STATUS_NOT_KIND, what);
  endtask

  // Waits for the first Gram beat to be taken after a start.
  task automatic expect_carrier_effect(input integer limit, input string what);
    longint start;
    start = core_cycle;
    while (beats_taken == 0 && core_cycle - start < limit)
      @(posedge core_clk);
    if (beats_taken == 0)
      fail($sformatf("%s: no Gram beat taken %0d cycles after the start", what, limit));
  endtask

  // TESTS
  task automatic test_workload();
    load_case("carrier");
    exact_spacing = 1'b1;

    begin_check("workload carrier equal to the model, inverses 275 cycles apart");
    run_case(1'b0, 1'b1);
    end_check();
    $display("FIGURE carrier_cycles %0d", last_word_cycle - first_beat_cycle);

    begin_check("DR-1 product length from the east word spacing");
    if (word_spacing != 4 && word_spacing != 8)
      fail($sformatf("east word spacing %0d", word_spacing));
    $display("product %0d cycles, %0d multiply cycles per two-step tone (2,048 / %0d lanes)",
             32 * word_spacing, 128 * word_spacing, 16 / word_spacing);
    end_check();

    begin_check("workload STATUS DONE without errors or INPUT_LATE, no ready after R(818)");
    expect_done_status(params[3] << 8, "workload");
    wait_cycles(200);
    end_check();

    begin_check("DR-2 carrier start then STATUS in the next transfer after DONE");
    prepare_stream(1'b0);
    write_register(CONTROL_ADDRESS, CARRIER_START, 1'b0);
    carrier_running = 1'b1;
    expect_status(BUSY, STATUS_ALL, "STATUS after a carrier start that follows DONE");
    end_check();
  endtask

  task automatic test_prefix(input string name);
    load_case(name);
    exact_spacing = 1'b1;
    begin_check({name, " equal to the model, inverses 275 cycles apart"});
    run_case(1'b0, 1'b1);
    expect_quiet(2 * LATENCY_MAX);
    expect_status(BUSY, STATUS_ALL, {name, ": STATUS while the carrier waits for more Grams"});
    end_check();
  endtask

  task automatic test_exponent();
    load_case("exponent");
    exact_spacing = 1'b1;

    begin_check("DR-5 case holds the exponent extremes");
    if (((params[3] << 8) & EXPONENT_RANGE) == 0)
      fail("exponent case does not expect EXPONENT_RANGE");
    for (int tile = 0; tile < 4; tile++) begin
      logic [7:0] exponent;
      exponent = tile == 0 ? 8'h80 : tile == 1 ? 8'h81 : tile == 2 ? 8'h7F : 8'h8C;
      if (input_words[32 * regular_matrix[tile]][83:76] !== exponent)
        fail($sformatf("Gram of tile %0d has exponent %0d", tile, $signed(input_words[32 * regular_matrix[tile]][83:76])));
    end
    for (int tile = 0; tile < 2; tile++)
      if (output_words[32 * tile][83:76] !== 8'h7F)
        fail($sformatf("expected inverse of tile %0d has exponent %0d, not the clamp value 127",
                       tile, $signed(output_words[32 * tile][83:76])));
    end_check();

    begin_check("DR-5 exponents -128, -127, 127 and condition number 2^10 at -116 equal to the model");
    run_case(1'b1, 1'b1);
    end_check();

    begin_check("DR-5 EXPONENT_RANGE set at DONE");
    expect_done_status(params[3] << 8, "exponent");
    end_check();

    // Scaling single tones by powers of two moves s1 = 16 - (Ea + Ex) of the next chain
    // step out of its usual range: below 0, below -16 and above 40 in every tile.
    load_case("exponent_step");
    begin_check("exponent step case holds its steps");
    for (int tile = 0; tile < 4; tile++) begin
      integer anchor_exponent;
      integer difference;
      anchor_exponent = $signed(input_words[32 * regular_matrix[64 * 4 + tile]][83:76]);
      for (int round = 65; round <= 67; round++) begin
        difference = $signed(input_words[32 * regular_matrix[round * 4 + tile]][83:76]) - anchor_exponent;
        if (round == 65 ? (difference < 15 || difference > 18) : difference != (round == 66 ? -30 : 40))
          fail($sformatf("Gram of tile %0d, round %0d is %0d exponent steps from round 64", tile, round, difference));
      end
    end
    end_check();

    // Tile 0 ends rounds 1 and 50 with an inverse whose largest magnitude lies
    // between 2^10 and 2^11. The pauses before R(2) and R(51) differ by one
    // cycle, so that one of them delays the next slot of tile 0 by an odd number
    // of cycles.
    begin_check("exponent steps between neighbouring tones equal to the model, two pauses");
    exact_spacing = 1'b0;
    pause_after[0] = 32 * (regular_matrix[1 * 4 + 3] + 1);
    pause_cycles[0] = 3000;
    pause_after[1] = 32 * (regular_matrix[50 * 4 + 3] + 1);
    pause_cycles[1] = 3001;
    run_case(1'b0, 1'b1);
    expect_quiet(2 * LATENCY_MAX);
    expect_status(BUSY, STATUS_ALL, "STATUS while the exponent step carrier waits for more Grams");
    end_check();
  endtask

  task automatic test_order_error();
    integer matrix;
    load_case("short");
    exact_spacing = 1'b1;
    matrix = regular_matrix[2 * 4 + 1];
    corrupt_beat = 32 * matrix;
    corrupt_tone = tone_of(matrix) ^ 12'h155;
    $display("tone of beat %0d (R(2), tile 1) sent as %0d", corrupt_beat, corrupt_tone);

    begin_check("order error: outputs equal to the model");
    run_case(1'b1, 1'b1);
    end_check();

    begin_check("order error: ORDER_ERROR set at DONE");
    expect_done_status((params[3] << 8) | ORDER_ERROR, "order error");
    end_check();
  endtask

  task automatic test_backpressure();
    integer paused;
    load_case("short");
    exact_spacing = 1'b0;
    gap_percent = 30;
    gap_longest = 12;
    pause_after[0] = 32 * (regular_matrix[2 * 4 + 3] + 1);
    pause_cycles[0] = 3000;
    paused = 2 * 4 + 3;

    begin_check("back-pressure and a 3,000-cycle pause after R(2): outputs equal to the model");
    run_case(1'b0, 1'b1);
    expect_quiet(2 * LATENCY_MAX);
    end_check();

    begin_check("pause after R(2) moves the later slots");
    $display("longest gap between inverses %0d cycles, before inverse %0d", longest_gap, longest_gap_inverse);
    if (longest_gap < pause_cycles[0] / 2 || longest_gap_inverse != paused + 1)
      fail("the pause did not move the slot of R(3), tile 0");
    end_check();
  endtask

  // INPUT_LATE
  // Latency from slot start to the last word, by the specification's table.
  function automatic integer slot_latency();
    if (word_spacing == 4)
      return params[0][0] ? 564 : 292;
    return params[0][0] ? 1054 : 536;
  endfunction

  // A whole carrier of a case with the slot 0 Gram held back until 1.5 times the
  // time of the seed's four anchors after the first beat, so that slot 0 waits for
  // its Gram alone and gives gram_lag. The paced Grams follow from it.
  task automatic run_paced_carrier(input string name, input string what);
    integer iterations;
    integer late_expected;
    load_case(name);
    exact_spacing = 1'b1;
    iterations = params[0][11:8] < 6 ? 6 : params[0][11:8];
    slot0_hold = 6 * (1100 * iterations + 100);
    late_expected = -1;
    foreach (paced_inverse[i])
      if (paced_inverse[i] > 0 && paced_offset[i] > 0 && (late_expected < 0 || paced_inverse[i] < late_expected))
        late_expected = paced_inverse[i];

    begin_check({what, ": carrier equal to the model, the paced slots as planned"});
    prepare_stream(1'b1);
    write_register(CONFIG_ADDRESS, params[0], 1'b0);
    start_run(CARRIER_START);
    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after a carrier start");
    foreach (paced_inverse[i])
      if (paced_inverse[i] > 0) begin
        wait_words(32 * (paced_inverse[i] + 1), case_cycles(1'b1));
        expect_status(BUSY, STATUS_ALL, $sformatf("STATUS after paced inverse %0d", paced_inverse[i]));
      end
    wait_words(words_due_total, case_cycles(1'b1));
    end_check();

    begin_check({what, ": slot 0 waited for its Gram alone"});
    $display("last beat of the slot 0 Gram to its last word: %0d cycles, latency %0d", gram_lag, slot_latency());
    if (gram_lag - slot_latency() < 1 || gram_lag - slot_latency() > DISTRIBUTION_MARGIN)
      fail($sformatf("slot 0 Gram to its last word %0d cycles, not a Gram wait behind a latency of %0d",
                     gram_lag, slot_latency()));
    end_check();

    foreach (paced_inverse[i])
      if (paced_inverse[i] > 0) begin
        integer n;
        n = paced_inverse[i];
        begin_check($sformatf("%s: Gram %0d complete %s its slot's due cycle", what, n,
                              paced_offset[i] == 0 ? "in" : "one cycle after"));
        $display("Gram %0d taken in cycle %0d, inverses %0d and %0d end %0d cycles apart", n,
                 gram_complete_cycle[n], n - 1, n, inverse_end_cycle[n] - inverse_end_cycle[n - 1]);
        if (inverse_end_cycle[n] - gram_complete_cycle[n] != gram_lag)
          fail($sformatf("inverse %0d ends %0d cycles after its Gram, expected %0d", n,
                         inverse_end_cycle[n] - gram_complete_cycle[n], gram_lag));
        end_check();
      end

    begin_check({what, ": INPUT_LATE at DONE"});
    if (late_inverse != late_expected)
      fail($sformatf("first inverse after a gap above 275 cycles is %0d, expected %0d", late_inverse, late_expected));
    expect_done_status(params[3] << 8, what);
    end_check();
    clear_pacing();
  endtask

  task automatic test_input_late();
    integer seed_copy;

    // Slot 14 (round 3, tile 2) is due one cycle before its Gram is complete.
    paced_inverse[0] = 14;
    paced_offset[0] = 1;
    run_paced_carrier("short", "INPUT_LATE two steps, Gram one cycle after the due cycle");

    // The next carrier start clears the bit. Slot 0 waits for its Gram, the source
    // pauses in S(128) and slot 21 (round 5, tile 1) finds its Gram complete in
    // exactly the cycle in which it is due.
    paced_inverse[0] = 21;
    paced_offset[0] = 0;
    seed_copy = regular_matrix[64 * 4] - 3;
    pause_after[0] = 32 * seed_copy + 16;
    pause_cycles[0] = 1000;
    run_paced_carrier("short", "INPUT_LATE cleared by a carrier start, pauses before slot 0 and in S(128), Gram in the due cycle");
    pause_after[0] = -1;

    begin_check("INPUT_LATE pause in S(128): R(64) still complete before its slots");
    $display("Gram 256 (R(64), tile 0) complete %0d cycles before its slot was due",
             inverse_end_cycle[256] - gram_lag - gram_complete_cycle[256]);
    if (inverse_end_cycle[256] - gram_lag < gram_complete_cycle[256])
      fail("the pause in S(128) delayed the Gram of R(64), tile 0");
    end_check();

    paced_inverse[0] = 10;
    paced_offset[0] = 0;
    paced_inverse[1] = 27;
    paced_offset[1] = 1;
    run_paced_carrier("exponent_step", "INPUT_LATE one step, Grams in and one cycle after the due cycle");

    begin_check("INPUT_LATE 0 in an MBIST run after a carrier that set it");
    run_mbist(0, 1'b0);
    end_check();
    test_mbist();

    begin_check("INPUT_LATE core reset while a slot waits for its Gram");
    load_case("short");
    exact_spacing = 1'b1;
    run_case(1'b0, 1'b1);
    expect_quiet(2 * LATENCY_MAX);
    expect_status(BUSY, STATUS_ALL, "STATUS while the slot of R(8), tile 0 waits");
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_ALL, "STATUS after a core reset while a slot waits");
    run_mbist(0, 1'b0);
    end_check();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [0:7];
    load_case("short");
    exact_spacing = 1'b1;

    begin_check("register reset values");
    expect_register(ID_ADDRESS, ID_VALUE, STATUS_ALL, "ID");
    expect_register(CONTROL_ADDRESS, 0, STATUS_ALL, "CONTROL");
    expect_register(STATUS_ADDRESS, 0, STATUS_ALL, "STATUS");
    expect_register(CONFIG_ADDRESS, CONFIG_DEFAULT, STATUS_ALL, "CONFIG");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT");
    expect_register(12'h00F, CONFIG_DEFAULT, STATUS_ALL, "CONFIG with paddr[1:0] = 3");
    expect_register(12'h001, ID_VALUE, STATUS_ALL, "ID with paddr[1:0] = 1");
    end_check();

    begin_check("unmapped addresses");
    foreach (values[i]) values[i] = 0;
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      logic error;
      address = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h100 : 12'hFFC;
      apb_access(1'b0, address, 0, data, error);
      if (error !== 1'b1 || data !== 0)
        fail($sformatf("read of unmapped 0x%03h: apb_pslverr %b, data 0x%08h", address, error, data));
      write_register(address, 32'hFFFF_FFFF, 1'b1);
    end
    expect_registers_kept(CONFIG_DEFAULT, "after writes to unmapped addresses");
    expect_status(0, STATUS_ALL, "STATUS after writes to unmapped addresses");
    end_check();

    begin_check("writes to read-only registers");
    write_register(ID_ADDRESS, 32'h0, 1'b1);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    write_register(RESULT_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    expect_registers_kept(CONFIG_DEFAULT, "after writes to read-only registers");
    expect_status(0, STATUS_ALL, "STATUS after a write to STATUS");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT after a write");
    end_check();

    begin_check("CONTROL with both or no start bits");
    write_register(CONTROL_ADDRESS, 32'h0000_0003, 1'b1);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    write_register(CONTROL_ADDRESS, 32'h0000_0000, 1'b0);
    write_register(CONTROL_ADDRESS, 32'hFFFF_FFFC, 1'b0);
    wait_cycles(100);
    expect_status(0, STATUS_ALL, "STATUS after CONTROL writes without one start bit");
    end_check();

    begin_check("DR-6 CONFIG SEED_ITERATIONS clamp, N = 1 reads as 6");
    for (int n = 0; n < 16; n++) begin
      write_register(CONFIG_ADDRESS, (n << 8) | (n & 1), 1'b0);
      expect_register(CONFIG_ADDRESS, ((n < 6 ? 6 : n) << 8) | (n & 1), STATUS_ALL, $sformatf("CONFIG after N = %0d", n));
    end
    write_register(CONFIG_ADDRESS, 32'h0000_0101, 1'b0);
    expect_register(CONFIG_ADDRESS, 32'h0000_0601, STATUS_ALL, "CONFIG after N = 1");
    write_register(CONFIG_ADDRESS, 32'hFFFF_FFFF, 1'b0);
    expect_register(CONFIG_ADDRESS, 32'h0000_0F01, 32'h0000_0F01, "CONFIG fields after all ones");
    end_check();

    begin_check("MBIST start refusals while MBIST runs");
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    write_register(CONTROL_ADDRESS, CARRIER_START, 1'b1);
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b1);
    write_register(CONFIG_ADDRESS, 32'h0000_0600, 1'b1);
    expect_register(CONFIG_ADDRESS, 32'h0000_0F01, 32'h0000_0F01, "CONFIG after a write while MBIST runs");
    expect_status(BUSY | KIND, STATUS_ALL, "STATUS while MBIST runs");
    expect_done_status(KIND, "MBIST in the register test");
    end_check();

    begin_check("DR-2 carrier start then STATUS in the next transfer after an MBIST DONE");
    prepare_stream(1'b0);
    write_register(CONFIG_ADDRESS, params[0], 1'b0);
    start_run(CARRIER_START);
    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after a carrier start");
    end_check();

    begin_check("writes while a carrier runs");
    write_register(CONTROL_ADDRESS, CARRIER_START, 1'b1);
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b1);
    write_register(CONTROL_ADDRESS, 32'h0000_0003, 1'b1);
    write_register(CONTROL_ADDRESS, 32'h0000_0000, 1'b0);
    write_register(CONFIG_ADDRESS, params[0] ^ 32'h0000_0301, 1'b1);
    write_register(ID_ADDRESS, 32'h0, 1'b1);
    expect_register(CONFIG_ADDRESS, params[0], STATUS_ALL, "CONFIG after a write while busy");
    expect_status(BUSY, STATUS_ALL, "STATUS after refused writes");
    end_check();

    begin_check("carrier equal to the model after refused writes");
    wait_words(words_due_total, case_cycles(1'b0));
    expect_quiet(LATENCY_MAX);
    end_check();

    begin_check("core reset keeps the APB registers");
    reset_before_edge(1'b1, 1'b0, 0.3, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_ALL, "STATUS after a core reset during a carrier");
    expect_registers_kept(params[0], "after a core reset");
    end_check();
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    begin_check("MBIST passes on every macro");
    run_mbist(0, 1'b1);
    end_check();

    begin_check("DR-2 MBIST start then STATUS in the next transfer, core reset during MBIST");
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    expect_status(BUSY | KIND, STATUS_ALL, "STATUS in the transfer after the second MBIST start");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT while MBIST runs");
    wait_cycles(1200);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS after a core reset during MBIST");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT after an aborted MBIST");
    wait_cycles(MBIST_MAX_CYCLES);
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS long after an aborted MBIST");
    end_check();

    begin_check("MBIST passes after an aborted run");
    run_mbist(0, 1'b0);
    end_check();
  endtask

  // Path of each macro by MBIST number, down to the instance names of the
  // specification's MBIST table. Names inside the SRAM wrappers are not known here.
  function automatic string macro_path(input integer number);
    string banks [0:5];
    banks[0] = "u_gram_bank0";
    banks[1] = "u_gram_bank1";
    banks[2] = "u_inverse_bank0";
    banks[3] = "u_inverse_bank1";
    banks[4] = "u_product_bank";
    banks[5] = "u_anchor_bank";
    if (number < 24)
      return $sformatf("inverse_engine_tb.dut.u_tile%0d.%s", number / 6, banks[number % 6]);
    if (number < 29)
      return $sformatf("inverse_engine_tb.dut.u_seed.u_work_bank%0d", number - 24);
    return "inverse_engine_tb.dut.u_seed.u_anchor_queue";
  endfunction

  function automatic void split_path(input string text, ref string parts [$]);
    string element;
    parts.delete();
    element = "";
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ".") begin
        parts.push_back(element);
        element = "";
      end else begin
        element = {element, text.substr(position, position)};
      end
    end
  endfunction

  function automatic logic ends_with(input string text, input string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // The SRAM model selects a macro when each dotted part of the +sram_fault
  // text ends one of consecutive elements of its path.
  function automatic logic fault_selects(input string path, input string name);
    string elements [$];
    string parts [$];
    logic found;
    if (name.len() == 0)
      return 1'b0;
    split_path(path, elements);
    split_path(name, parts);
    for (int first = 0; first + parts.size() <= elements.size(); first++) begin
      found = 1'b1;
      for (int index = 0; index < parts.size(); index++)
        if (!ends_with(elements[first + index], parts[index]))
          found = 1'b0;
      if (found)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] fault_result(input string name);
    logic [31:0] result;
    result = 0;
    for (int number = 0; number < 30; number++)
      if (fault_selects(macro_path(number), name))
        result[number] = 1'b1;
    return result;
  endfunction

  task automatic test_mbist_fault();
    string fault;
    logic [31:0] result;
    if (!$value$plusargs("sram_fault=%s", fault))
      fault = "";
    result = fault_result(fault);
    if (result == 0) begin
      fail({"mbist_fault needs +sram_fault naming at least one macro, got '", fault, "'"});
      return;
    end
    $display("fault in %s, MBIST_RESULT 0x%08h expected", fault, result);

    begin_check("MBIST names exactly the faulty macros");
    run_mbist(result, 1'b0);
    end_check();

    begin_check("DR-2 MBIST start then STATUS in the next transfer after a failed run");
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    expect_status(BUSY | KIND, STATUS_ALL, "STATUS in the transfer after an MBIST start that follows a failure");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT while MBIST runs");
    expect_done_status(KIND | MBIST_FAIL, "second failing MBIST");
    expect_register(RESULT_ADDRESS, result, STATUS_ALL, "MBIST_RESULT of the second failing run");
    end_check();

    begin_check("core reset after a failed MBIST does not read as done and passed");
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(0, STATUS_NOT_KIND, "STATUS after a core reset that follows a failed MBIST");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT after the core reset");
    end_check();

    begin_check("core reset during a failing MBIST");
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    wait_cycles(2400);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS after a core reset during MBIST");
    wait_cycles(MBIST_MAX_CYCLES);
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS long after an aborted MBIST");
    run_mbist(result, 1'b0);
    end_check();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic error;
    longint start_done;
    integer crossing;
    integer held;
    integer cancelled;
    realtime release_time;
    realtime setup_time;
    realtime assert_time;
    load_case("short");
    exact_spacing = 1'b1;

    begin_check("core reset at an east word in mid-carrier");
    run_case_started();
    wait_words(2 * 32 + 9, case_cycles(1'b0));
    wait_word_due();
    #(core_period_ns / 2.0 - 0.3);
    settle_off_edges();
    core_rst_n = 1'b0;
    wait_cycles(8);
    expect_status(ABORTED, STATUS_ALL, "STATUS during a core reset that ended a carrier");
    expect_registers_kept(params[0], "during a core reset");
    end_check();

    begin_check("start write while the core reset is held waits and takes effect");
    prepare_stream(1'b0);
    fork
      start_run(CARRIER_START);
      begin
        wait (apb_psel && apb_penable);
        wait_cycles(30);
        release_time = $realtime;
        core_rst_n = 1'b1;
      end
    join
    if (apb_done_time < release_time || apb_waits == 0)
      fail($sformatf("start write during a core reset ended after %0d wait states, before the release", apb_waits));
    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after the held start write");
    wait_words(words_due_total, case_cycles(1'b0));
    expect_quiet(LATENCY_MAX);
    end_check();

    begin_check("core reset while a carrier waits for input");
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_ALL, "STATUS after a core reset while the carrier waits");
    end_check();

    // A CONTROL write with both start bits may wait for the release like a start write,
    // but it must then be refused and start nothing.
    begin_check("CONTROL with both start bits during a core reset is refused");
    prepare_stream(1'b0);
    for (int attempt = 0; attempt < 2; attempt++) begin
      settle_off_edges();
      core_rst_n = 1'b0;
      wait_cycles(60);
      fork
        write_register(CONTROL_ADDRESS, attempt == 0 ? 32'h0000_0003 : 32'hFFFF_FFFF, 1'b1);
        begin
          wait (apb_psel && apb_penable);
          wait_cycles(20);
          settle_off_edges();
          core_rst_n = 1'b1;
        end
      join
      expect_status(ABORTED, STATUS_NOT_KIND, "STATUS after CONTROL with both start bits during a core reset");
      expect_no_replay(ABORTED, "STATUS 600 cycles after CONTROL with both start bits during a core reset");
    end
    end_check();

    begin_check("core reset on a Gram beat of R(1) in mid-carrier, access in the first cycle after release");
    prepare_stream(1'b0);
    start_run(CARRIER_START);
    wait_beat_offered(32 * regular_matrix[4 + 2] + 11, case_cycles(1'b0));
    #(core_period_ns / 2.0 - 0.3);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_ALL, "STATUS in the first transfer after a core reset");
    expect_registers_kept(params[0], "after a core reset on a beat");
    end_check();

    begin_check("DR-4 core reset at each beat position of a matrix");
    for (int beat = 0; beat < 32; beat++) begin
      prepare_stream(1'b0);
      start_run(CARRIER_START);
      wait_beat_offered(beat, 2000);
      #(core_period_ns / 2.0 - (beat % 2 == 0 ? 0.3 : 0.05));
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      apb_now();
      expect_status(ABORTED, STATUS_ALL, $sformatf("STATUS after a core reset at beat %0d", beat));
    end
    end_check();

    begin_check("core reset in each core cycle of the start crossing");
    prepare_stream(1'b0);
    start_run(CARRIER_START);
    start_done = apb_done_cycle;
    while (!(gram_ready === 1'b1) && core_cycle - start_done < 500)
      @(posedge core_clk);
    crossing = core_cycle - start_done;
    $display("first gram_ready %0d core cycles after the start write", crossing);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    held = 0;
    cancelled = 0;
    for (int offset = -4; offset <= crossing + 3; offset++) begin
      wait_cycles(20);
      prepare_stream(1'b0);
      @(posedge apb_clk);
      setup_time = $realtime;
      #(APB_HOLD_NS);
      apb_now();
      stream_enable = 1'b1;
      fork
        begin
          apb_access(1'b1, CONTROL_ADDRESS, CARRIER_START, data, error);
          if (error !== 1'b0)
            fail($sformatf("start write with a core reset %0d cycles from its end: apb_pslverr %b", offset, error));
          stream_enable = 1'b1;
          carrier_running = 1'b1;
        end
        begin
          #(setup_time + 2 * APB_PERIOD_NS + offset * core_period_ns + 0.137 - $realtime);
          settle_off_edges();
          assert_time = $realtime;
          reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      if (assert_time < setup_time + 2 * APB_PERIOD_NS) begin
        held = held + 1;
        if (apb_done_time < assert_time + RESET_MIN_NS)
          fail($sformatf("start write ended while a core reset asserted %0d cycles before its end was held", -offset));
        expect_status(BUSY, STATUS_ALL, "STATUS after a start write that waited for a core reset");
        expect_carrier_effect(500, $sformatf("start write held by a reset %0d cycles before its end", -offset));
        reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      end else begin
        cancelled = cancelled + 1;
        apb_now();
        expect_status(ABORTED, STATUS_ALL, $sformatf("STATUS after a core reset %0d cycles after a start", offset));
        expect_no_replay(ABORTED, $sformatf("STATUS 600 cycles after a core reset %0d cycles after a start", offset));
      end
    end
    $display("%0d start writes held by the reset, %0d starts cancelled", held, cancelled);
    end_check();

    begin_check("DR-3 core reset after an odd and an even number of CONFIG writes and of starts");
    for (int writes = 1; writes <= 2; writes++) begin
      for (int i = 0; i < writes; i++)
        write_register(CONFIG_ADDRESS, i == writes - 1 ? params[0] : 32'h0000_0F00, 1'b0);
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      apb_now();
      expect_registers_kept(params[0], $sformatf("after %0d CONFIG writes and a core reset", writes));
      expect_no_replay(ABORTED, $sformatf("STATUS after %0d CONFIG writes and a core reset", writes));
    end
    for (int starts = 1; starts <= 2; starts++) begin
      run_mbist(0, 1'b0);
      reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
      apb_now();
      expect_status(0, STATUS_NOT_KIND, $sformatf("STATUS in the first transfer after a core reset, MBIST run %0d", starts));
      expect_no_replay(0, $sformatf("STATUS after MBIST run %0d and a core reset", starts));
    end
    end_check();

    begin_check("DR-9 core reset during MBIST reads as aborted");
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    wait_cycles(2000);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS after a core reset during MBIST");
    wait_cycles(MBIST_MAX_CYCLES);
    expect_status(ABORTED, STATUS_NOT_KIND, "STATUS long after an aborted MBIST");
    end_check();

    begin_check("start write in the first cycle after a core reset, carrier equal to the model");
    prepare_stream(1'b0);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    apb_now();
    start_run(CARRIER_START);
    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after a start just after a core reset");
    wait_words(words_due_total, case_cycles(1'b0));
    expect_quiet(LATENCY_MAX);
    end_check();
  endtask

  task automatic run_case_started();
    prepare_stream(1'b0);
    write_register(CONFIG_ADDRESS, params[0], 1'b0);
    start_run(CARRIER_START);
  endtask

  task automatic test_resets_apb();
    logic [31:0] data;
    logic error;
    realtime access_edge;
    load_case("short");
    exact_spacing = 1'b1;

    begin_check("APB reset alone at an east word and in an access phase");
    run_case_started();
    wait_words(2 * 32 + 9, case_cycles(1'b0));
    @(posedge apb_clk);
    #(APB_HOLD_NS);
    apb_now();
    fork
      apb_access(1'b0, STATUS_ADDRESS, 0, data, error);
      begin
        @(posedge apb_clk);
        access_edge = $realtime;
        do wait_word_due(); while ($realtime < access_edge + 0.5);
        #(core_period_ns / 2.0 - 0.3);
        reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
      end
    join
    if (!apb_aborted)
      fail("a read completed across an APB reset");
    apb_now();
    expect_registers_kept(CONFIG_DEFAULT, "in the first transfer after an APB reset");
    expect_status(0, STATUS_ALL, "STATUS after an APB reset");
    expect_register(RESULT_ADDRESS, 0, STATUS_ALL, "MBIST_RESULT after an APB reset");
    end_check();

    begin_check("carrier after an APB reset equal to the model");
    run_case(1'b0, 1'b1);
    expect_quiet(LATENCY_MAX);
    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
    end_check();

    begin_check("both resets together at the minimum length, at an east word");
    run_case_started();
    wait_words(32 + 5, case_cycles(1'b0));
    wait_word_due();
    #(core_period_ns / 2.0 - 0.2);
    reset_pulse(1'b1, 1'b1, RESET_MIN_NS);
    apb_now();
    expect_registers_kept(CONFIG_DEFAULT, "in the first transfer after both resets");
    expect_status(0, STATUS_ALL, "STATUS after both resets");
    run_case(1'b0, 1'b1);
    expect_quiet(LATENCY_MAX);
    end_check();

    begin_check("overlapping resets, APB reset released first then core reset");
    settle_off_edges();
    apb_rst_n = 1'b0;
    #(13.1);
    settle_off_edges();
    core_rst_n = 1'b0;
    #(RESET_MIN_NS - 13.1);
    apb_rst_n = 1'b1;
    #(17.3);
    core_rst_n = 1'b1;
    apb_now();
    expect_status(0, STATUS_NOT_KIND, "STATUS after overlapping resets");
    run_mbist(0, 1'b0);
    end_check();

    begin_check("APB reset during MBIST");
    write_register(CONFIG_ADDRESS, 32'h0000_0700, 1'b0);
    write_register(CONTROL_ADDRESS, MBIST_START, 1'b0);
    wait_cycles(1500);
    reset_pulse(1'b0, 1'b1, RESET_MIN_NS);
    apb_now();
    expect_registers_kept(CONFIG_DEFAULT, "after an APB reset during MBIST");
    expect_status(0, STATUS_ALL, "STATUS after an APB reset during MBIST");
    wait_cycles(MBIST_MAX_CYCLES);
    expect_status(0, STATUS_ALL, "STATUS long after an APB reset during MBIST");
    run_mbist(0, 1'b0);
    end_check();
  endtask

  // MAIN
  longint watchdog_cycles;

  initial begin : main
    longint limit;
    errors = 0;
    armed = 1'b0;
    core_cycle = 0;
    apb_done_time = -1.0;
    apb_done_cycle = 0;
    apb_setup_cycle = 0;
    mbist_cycles = 0;
    word_spacing = 0;
    exact_spacing = 1'b1;
    gap_percent = 0;
    gap_longest = 1;
    foreach (pause_after[i]) begin
      pause_after[i] = -1;
      pause_cycles[i] = 0;
    end
    corrupt_beat = -1;
    corrupt_tone = 0;
    clear_pacing();
    beat_limit = 0;
    words_due_total = 0;
    case_beats = 0;
    case_words = 0;
    clear_stream();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9042;
    if (!$value$plusargs("seed=%d", random_state))
      random_state = 32'h1234_5678;
    if (random_state == 0)
      random_state = 1;
    $display("test %s, core_clk %0.4f ns, apb_clk phase %0.3f ns", test_name, core_period_ns, phase_for(test_name));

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
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    build_order();

    // WATCHDOG
    case (test_name)
      "workload":    limit = 1_400_000;
      "one_step":    limit = 250_000;
      "seed_n6":     limit = 250_000;
      "seed_n15":    limit = 250_000;
      "exponent":    limit = 1_300_000;
      "order_error": limit = 1_300_000;
      "resets":      limit = 400_000;
      "resets_apb":  limit = 300_000;
      "input_late":  limit = 3_500_000;
      default:       limit = 120_000;
    endcase
    if ($value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      limit = watchdog_cycles;
    watchdog_cycles = limit;

    // POWER-ON RESET
    // Both resets are held from time 0 for exactly the minimum length. From
    // a random start a synchronizer may only clear at its first clock edge,
    // so checks start after the first edge of each clock.
    @(posedge core_clk);
    @(posedge apb_clk);
    #0.1;
    armed = 1'b1;
    #(RESET_MIN_NS - $realtime);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_cycles(60);

    case (test_name)
      "workload":      test_workload();
      "mbist":         test_mbist();
      "mbist_fault":   test_mbist_fault();
      "one_step":      test_prefix("one_step");
      "seed_n6":       test_prefix("seed_n6");
      "seed_n15":      test_prefix("seed_n15");
      "exponent":      test_exponent();
      "order_error":   test_order_error();
      "backpressure":  test_backpressure();
      "registers":     test_registers();
      "resets":        test_resets();
      "resets_apb":    test_resets_apb();
      "input_late":    test_input_late();
      default:         fail({"unknown test '", test_name, "'"});
    endcase

    finish_run();
  end

  always @(posedge core_clk)
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end

  task automatic finish_run();
    integer total;
    wait_cycles(4);
    total = errors + u_apb_checker.errors;
    $display("%0d core cycles", core_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

endmodule
