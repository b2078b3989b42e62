// Inverse engine top level: four tiles, the seed engine and the control units on the spine.
module inverse_engine (
    // CLOCKS AND RESETS
    input         core_clk,
    input         core_rst_n,
    input         apb_clk,
    input         apb_rst_n,
    input         scan_clk,
    input         test_mode,

    // WEST PORT
    input         gram_valid,
    output        gram_ready,
    input  [63:0] gram_data,
    input         gram_last,
    input  [11:0] gram_tone,
    input  [7:0]  gram_exponent,
    input         gram_seed,

    // EAST PORT
    output        inv_valid,
    output [63:0] inv_data,
    output        inv_last,
    output [11:0] inv_tone,
    output [7:0]  inv_exponent,

    // APB
    input  [11:0] apb_paddr,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    // TEST
    input         scan_en,
    input  [31:0] scan_in,
    output [31:0] scan_out
);

    // CLOCKS AND RESETS
    wire core_clock;
    wire apb_clock;
    wire core_reset_n;
    wire apb_reset_n;
    wire core_reset_seen_n;
    wire west_gate_n;
    wire east_gate_n;
    wire apb_gate_n;
    wire reset_pins_n;
    wire partition_reset_n;

    top_clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .apb_clk           (apb_clk),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .core_rst_n        (core_rst_n),
        .apb_rst_n         (apb_rst_n),
        .core_clock        (core_clock),
        .apb_clock         (apb_clock),
        .core_reset_n      (core_reset_n),
        .apb_reset_n       (apb_reset_n),
        .core_reset_seen_n (core_reset_seen_n),
        .west_gate_n       (west_gate_n),
        .east_gate_n       (east_gate_n),
        .apb_gate_n        (apb_gate_n),
        .reset_pins_n      (reset_pins_n),
        .partition_reset_n (partition_reset_n)
    );

    // REGISTERS
    wire        carrier_start;
    wire        mbist_start;
    wire        run_start;
    wire        carrier_run;
    wire        cfg_steps;
    wire [3:0]  cfg_iterations;
    wire        carrier_end;
    wire        mbist_end;
    wire        order_error;
    wire        anchor_late;
    wire        input_late;
    wire        exponent_range;
    wire [29:0] mbist_result;
    wire        registers_pready;

    top_registers u_registers (
        .apb_clock         (apb_clock),
        .apb_reset_n       (apb_reset_n),
        .core_reset_seen_n (core_reset_seen_n),
        .reset_pins_n      (reset_pins_n),
        .apb_paddr         (apb_paddr),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (registers_pready),
        .apb_pslverr       (apb_pslverr),
        .core_clock        (core_clock),
        .core_reset_n      (core_reset_n),
        .carrier_start     (carrier_start),
        .mbist_start       (mbist_start),
        .carrier_run       (carrier_run),
        .cfg_steps         (cfg_steps),
        .cfg_iterations    (cfg_iterations),
        .carrier_end       (carrier_end),
        .mbist_end         (mbist_end),
        .order_error       (order_error),
        .anchor_late       (anchor_late),
        .exponent_range    (exponent_range),
        .input_late        (input_late),
        .mbist_result      (mbist_result)
    );

    assign run_start = carrier_start | mbist_start;

    // Each handshake is gated by its raw reset pins and by its domain's synchronizer, so no transfer
    // is taken or offered from a bounded time after a reset falls at the pins.
    wire distribute_ready;
    wire collect_valid;

    assign gram_ready = distribute_ready & west_gate_n;
    assign inv_valid = collect_valid & east_gate_n;
    assign apb_pready = registers_pready & apb_gate_n;

    // INPUT DISTRIBUTION
    wire [3:0]  slot_start;
    wire        slot_anchor;
    wire [3:0]  gram_loaded;
    wire        seed_release;
    wire [3:0]  gram_word_valid;
    wire        seed_word_valid;
    wire [6:0]  gram_word_index;
    wire [63:0] gram_word_data;
    wire [7:0]  gram_word_exponent;
    wire [11:0] gram_word_tone;

    top_distribute u_distribute (
        .clk           (core_clock),
        .rst_n         (core_reset_n),
        .carrier_start (carrier_start),
        .run_start     (run_start),
        .carrier_run   (carrier_run),
        .gram_valid    (gram_valid),
        .gram_ready    (distribute_ready),
        .gram_data     (gram_data),
        .gram_last     (gram_last),
        .gram_tone     (gram_tone),
        .gram_exponent (gram_exponent),
        .gram_seed     (gram_seed),
        .slot_started  (slot_start),
        .seed_release  (seed_release),
        .gram_loaded   (gram_loaded),
        .tile_valid    (gram_word_valid),
        .seed_valid    (seed_word_valid),
        .word_index    (gram_word_index),
        .word_data     (gram_word_data),
        .word_exponent (gram_word_exponent),
        .word_tone     (gram_word_tone),
        .order_error   (order_error)
    );

    // SLOT SCHEDULE
    wire [3:0]  anchor_available;
    wire        anchor_request;
    wire [1:0]  anchor_select;
    wire        seed_anchor_valid;
    wire [4:0]  seed_anchor_index;
    wire [1:0]  seed_anchor_tile;
    wire [63:0] seed_anchor_data;
    wire [9:0]  seed_anchor_exponent;
    wire [3:0]  anchor_word_valid;
    wire [4:0]  anchor_word_index;
    wire [63:0] anchor_word_data;
    wire [9:0]  anchor_word_exponent;

    top_schedule u_schedule (
        .clk                  (core_clock),
        .rst_n                (core_reset_n),
        .carrier_start        (carrier_start),
        .run_start            (run_start),
        .carrier_run          (carrier_run),
        .gram_loaded          (gram_loaded),
        .slot_start           (slot_start),
        .slot_anchor          (slot_anchor),
        .anchor_late          (anchor_late),
        .input_late           (input_late),
        .anchor_out_available (anchor_available),
        .anchor_out_request   (anchor_request),
        .anchor_out_select    (anchor_select),
        .anchor_out_valid     (seed_anchor_valid),
        .anchor_out_index     (seed_anchor_index),
        .anchor_out_tile      (seed_anchor_tile),
        .anchor_out_data      (seed_anchor_data),
        .anchor_out_exponent  (seed_anchor_exponent),
        .anchor_valid         (anchor_word_valid),
        .anchor_index         (anchor_word_index),
        .anchor_data          (anchor_word_data),
        .anchor_exponent      (anchor_word_exponent)
    );

    // MBIST
    wire        bist_enable;
    wire        bist_clear;
    wire        bist_write;
    wire        bist_read;
    wire [7:0]  bist_address;
    wire        bist_data;
    wire [29:0] partition_fail;

    top_mbist u_mbist (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .start          (mbist_start),
        .clear_result   (run_start),
        .bist_enable    (bist_enable),
        .bist_clear     (bist_clear),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .partition_fail (partition_fail),
        .result         (mbist_result),
        .done           (mbist_end),
        .scan_en        (scan_en)
    );

    // SPINE TOWARD THE TILES
    // Column 0 (tiles 0 and 2) is fed from one register stage and column 1 (tiles 1 and 3) from a
    // second stage beside it. The partition reset copy rides in the data group, which has no reset.
    wire [3:0]  column0_gram_valid;
    wire [3:0]  column0_anchor_valid;
    wire [3:0]  column0_slot_start;
    wire        column0_slot_anchor;
    wire        column0_steps;
    wire        column0_bist_enable;
    wire        column0_bist_clear;
    wire        column0_bist_write;
    wire        column0_bist_read;
    wire        column0_bist_data;
    wire [4:0]  column0_gram_index;
    wire [63:0] column0_gram_data;
    wire [7:0]  column0_gram_exponent;
    wire [11:0] column0_gram_tone;
    wire [4:0]  column0_anchor_index;
    wire [63:0] column0_anchor_data;
    wire [9:0]  column0_anchor_exponent;
    wire [7:0]  column0_bist_address;
    wire        column0_reset_n;

    top_spine_stage #(
        .CONTROL_WIDTH (19),
        .DATA_WIDTH    (177)
    ) u_spine_column0 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .control_in  ({
            gram_word_valid,
            anchor_word_valid,
            slot_start,
            slot_anchor,
            cfg_steps,
            bist_enable,
            bist_clear,
            bist_write,
            bist_read,
            bist_data
        }),
        .data_in     ({
            gram_word_index[4:0],
            gram_word_data,
            gram_word_exponent,
            gram_word_tone,
            anchor_word_index,
            anchor_word_data,
            anchor_word_exponent,
            bist_address,
            partition_reset_n
        }),
        .control_out ({
            column0_gram_valid,
            column0_anchor_valid,
            column0_slot_start,
            column0_slot_anchor,
            column0_steps,
            column0_bist_enable,
            column0_bist_clear,
            column0_bist_write,
            column0_bist_read,
            column0_bist_data
        }),
        .data_out    ({
            column0_gram_index,
            column0_gram_data,
            column0_gram_exponent,
            column0_gram_tone,
            column0_anchor_index,
            column0_anchor_data,
            column0_anchor_exponent,
            column0_bist_address,
            column0_reset_n
        })
    );

    // Column 1 valids and slot starts: bit 0 for tile 1, bit 1 for tile 3
    wire [1:0]  column1_gram_valid;
    wire [1:0]  column1_anchor_valid;
    wire [1:0]  column1_slot_start;
    wire        column1_slot_anchor;
    wire        column1_steps;
    wire        column1_bist_enable;
    wire        column1_bist_clear;
    wire        column1_bist_write;
    wire        column1_bist_read;
    wire        column1_bist_data;
    wire [4:0]  column1_gram_index;
    wire [63:0] column1_gram_data;
    wire [7:0]  column1_gram_exponent;
    wire [11:0] column1_gram_tone;
    wire [4:0]  column1_anchor_index;
    wire [63:0] column1_anchor_data;
    wire [9:0]  column1_anchor_exponent;
    wire [7:0]  column1_bist_address;
    wire        column1_reset_n;

    top_spine_stage #(
        .CONTROL_WIDTH (13),
        .DATA_WIDTH    (177)
    ) u_spine_column1 (
        .clk         (core_clock),
        .rst_n       (core_reset_n),
        .control_in  ({
            column0_gram_valid[3],
            column0_gram_valid[1],
            column0_anchor_valid[3],
            column0_anchor_valid[1],
            column0_slot_start[3],
            column0_slot_start[1],
            column0_slot_anchor,
            column0_steps,
            column0_bist_enable,
            column0_bist_clear,
            column0_bist_write,
            column0_bist_read,
            column0_bist_data
        }),
        .data_in     ({
            column0_gram_index,
            column0_gram_data,
            column0_gram_exponent,
            column0_gram_tone,
            column0_anchor_index,
            column0_anchor_data,
            column0_anchor_exponent,
            column0_bist_address,
            column0_reset_n
        }),
        .control_out ({
            column1_gram_valid[1],
            column1_gram_valid[0],
            column1_anchor_valid[1],
            column1_anchor_valid[0],
            column1_slot_start[1],
            column1_slot_start[0],
            column1_slot_anchor,
            column1_steps,
            column1_bist_enable,
            column1_bist_clear,
            column1_bist_write,
            column1_bist_read,
            column1_bist_data
        }),
        .data_out    ({
            column1_gram_index,
            column1_gram_data,
            column1_gram_exponent,
            column1_gram_tone,
            column1_anchor_index,
            column1_anchor_data,
            column1_anchor_exponent,
            column1_bist_address,
            column1_reset_n
        })
    );

    // TILES
    wire [3:0]   tile_inv_valid;
    wire [3:0]   tile_inv_last;
    wire [255:0] tile_inv_data;
    wire [39:0]  tile_inv_exponent;
    wire [47:0]  tile_inv_tone;
    wire [5:0]   tile0_fail;
    wire [5:0]   tile1_fail;
    wire [5:0]   tile2_fail;
    wire [5:0]   tile3_fail;
    wire [6:0]   tile0_scan_out;
    wire [6:0]   tile1_scan_out;
    wire [6:0]   tile2_scan_out;
    wire [6:0]   tile3_scan_out;

    inverse_tile u_tile0 (
        .core_clk           (core_clock),
        .core_rst_n         (column0_reset_n),
        .cfg_steps          (column0_steps),
        .gram_in_valid      (column0_gram_valid[0]),
        .gram_in_index      (column0_gram_index),
        .gram_in_data       (column0_gram_data),
        .gram_in_exponent   (column0_gram_exponent),
        .gram_in_tone       (column0_gram_tone),
        .anchor_in_valid    (column0_anchor_valid[0]),
        .anchor_in_index    (column0_anchor_index),
        .anchor_in_data     (column0_anchor_data),
        .anchor_in_exponent (column0_anchor_exponent),
        .slot_start         (column0_slot_start[0]),
        .slot_anchor        (column0_slot_anchor),
        .inv_out_valid      (tile_inv_valid[0]),
        .inv_out_last       (tile_inv_last[0]),
        .inv_out_data       (tile_inv_data[63:0]),
        .inv_out_exponent   (tile_inv_exponent[9:0]),
        .inv_out_tone       (tile_inv_tone[11:0]),
        .bist_enable        (column0_bist_enable),
        .bist_clear         (column0_bist_clear),
        .bist_write         (column0_bist_write),
        .bist_read          (column0_bist_read),
        .bist_address       (column0_bist_address),
        .bist_data          (column0_bist_data),
        .bist_fail          (tile0_fail),
        .scan_en            (scan_en),
        .scan_in            (scan_in[6:0]),
        .scan_out           (tile0_scan_out)
    );

    inverse_tile u_tile1 (
        .core_clk           (core_clock),
        .core_rst_n         (column1_reset_n),
        .cfg_steps          (column1_steps),
        .gram_in_valid      (column1_gram_valid[0]),
        .gram_in_index      (column1_gram_index),
        .gram_in_data       (column1_gram_data),
        .gram_in_exponent   (column1_gram_exponent),
        .gram_in_tone       (column1_gram_tone),
        .anchor_in_valid    (column1_anchor_valid[0]),
        .anchor_in_index    (column1_anchor_index),
        .anchor_in_data     (column1_anchor_data),
        .anchor_in_exponent (column1_anchor_exponent),
        .slot_start         (column1_slot_start[0]),
        .slot_anchor        (column1_slot_anchor),
        .inv_out_valid      (tile_inv_valid[1]),
        .inv_out_last       (tile_inv_last[1]),
        .inv_out_data       (tile_inv_data[127:64]),
        .inv_out_exponent   (tile_inv_exponent[19:10]),
        .inv_out_tone       (tile_inv_tone[23:12]),
        .bist_enable        (column1_bist_enable),
        .bist_clear         (column1_bist_clear),
        .bist_write         (column1_bist_write),
        .bist_read          (column1_bist_read),
        .bist_address       (column1_bist_address),
        .bist_data          (column1_bist_data),
        .bist_fail          (tile1_fail),
        .scan_en            (scan_en),
        .scan_in            (scan_in[13:7]),
        .scan_out           (tile1_scan_out)
    );

    inverse_tile u_tile2 (
        .core_clk           (core_clock),
        .core_rst_n         (column0_reset_n),
        .cfg_steps          (column0_steps),
        .gram_in_valid      (column0_gram_valid[2]),
        .gram_in_index      (column0_gram_index),
        .gram_in_data       (column0_gram_data),
        .gram_in_exponent   (column0_gram_exponent),
        .gram_in_tone       (column0_gram_tone),
        .anchor_in_valid    (column0_anchor_valid[2]),
        .anchor_in_index    (column0_anchor_index),
        .anchor_in_data     (column0_anchor_data),
        .anchor_in_exponent (column0_anchor_exponent),
        .slot_start         (column0_slot_start[2]),
        .slot_anchor        (column0_slot_anchor),
        .inv_out_valid      (tile_inv_valid[2]),
        .inv_out_last       (tile_inv_last[2]),
        .inv_out_data       (tile_inv_data[191:128]),
        .inv_out_exponent   (tile_inv_exponent[29:20]),
        .inv_out_tone       (tile_inv_tone[35:24]),
        .bist_enable        (column0_bist_enable),
        .bist_clear         (column0_bist_clear),
        .bist_write         (column0_bist_write),
        .bist_read          (column0_bist_read),
        .bist_address       (column0_bist_address),
        .bist_data          (column0_bist_data),
        .bist_fail          (tile2_fail),
        .scan_en            (scan_en),
        .scan_in            (scan_in[20:14]),
        .scan_out           (tile2_scan_out)
    );

    inverse_tile u_tile3 (
        .core_clk           (core_clock),
        .core_rst_n         (column1_reset_n),
        .cfg_steps          (column1_steps),
        .gram_in_valid      (column1_gram_valid[1]),
        .gram_in_index      (column1_gram_index),
        .gram_in_data       (column1_gram_data),
        .gram_in_exponent   (column1_gram_exponent),
        .gram_in_tone       (column1_gram_tone),
        .anchor_in_valid    (column1_anchor_valid[1]),
        .anchor_in_index    (column1_anchor_index),
        .anchor_in_data     (column1_anchor_data),
        .anchor_in_exponent (column1_anchor_exponent),
        .slot_start         (column1_slot_start[1]),
        .slot_anchor        (column1_slot_anchor),
        .inv_out_valid      (tile_inv_valid[3]),
        .inv_out_last       (tile_inv_last[3]),
        .inv_out_data       (tile_inv_data[255:192]),
        .inv_out_exponent   (tile_inv_exponent[39:30]),
        .inv_out_tone       (tile_inv_tone[47:36]),
        .bist_enable        (column1_bist_enable),
        .bist_clear         (column1_bist_clear),
        .bist_write         (column1_bist_write),
        .bist_read          (column1_bist_read),
        .bist_address       (column1_bist_address),
        .bist_data          (column1_bist_data),
        .bist_fail          (tile3_fail),
        .scan_en            (scan_en),
        .scan_in            (scan_in[27:21]),
        .scan_out           (tile3_scan_out)
    );

    // SEED ENGINE
    wire [5:0] seed_fail;
    wire [3:0] seed_scan_out;

    seed_engine u_seed (
        .core_clk             (core_clock),
        .core_rst_n           (partition_reset_n),
        .cfg_iterations       (cfg_iterations),
        .cfg_run              (carrier_run),
        .gram_in_valid        (seed_word_valid),
        .gram_in_index        (gram_word_index),
        .gram_in_data         (gram_word_data),
        .gram_in_exponent     (gram_word_exponent),
        .gram_in_release      (seed_release),
        .anchor_out_available (anchor_available),
        .anchor_out_request   (anchor_request),
        .anchor_out_select    (anchor_select),
        .anchor_out_valid     (seed_anchor_valid),
        .anchor_out_index     (seed_anchor_index),
        .anchor_out_tile      (seed_anchor_tile),
        .anchor_out_data      (seed_anchor_data),
        .anchor_out_exponent  (seed_anchor_exponent),
        .bist_enable          (bist_enable),
        .bist_clear           (bist_clear),
        .bist_write           (bist_write),
        .bist_read            (bist_read),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_fail            (seed_fail),
        .scan_en              (scan_en),
        .scan_in              (scan_in[31:28]),
        .scan_out             (seed_scan_out)
    );

    assign partition_fail = {seed_fail, tile3_fail, tile2_fail, tile1_fail, tile0_fail};

    // Every chain is a partition segment and a top segment, stitched after synthesis.
    assign scan_out = 32'd0;

    // OUTPUT COLLECTION
    top_collect u_collect (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .carrier_start  (carrier_start),
        .run_start      (run_start),
        .carrier_run    (carrier_run),
        .tile_valid     (tile_inv_valid),
        .tile_last      (tile_inv_last),
        .tile_data      (tile_inv_data),
        .tile_exponent  (tile_inv_exponent),
        .tile_tone      (tile_inv_tone),
        .inv_valid      (collect_valid),
        .inv_data       (inv_data),
        .inv_last       (inv_last),
        .inv_tone       (inv_tone),
        .inv_exponent   (inv_exponent),
        .exponent_range (exponent_range),
        .carrier_end    (carrier_end)
    );

    // LATENCY CHECK
    // Simulation only: these registers feed nothing but the assertions, so synthesis removes them.
    // Slot starts and last words are paired in order, and at most five slots are outstanding.
    localparam [10:0] LATENCY_LIMIT = 11'd1250;

    reg  [10:0] check_cycle;
    reg  [87:0] check_starts;
    reg  [2:0]  check_write;
    reg  [2:0]  check_read;
    reg  [10:0] check_latency;
    reg         check_latency_known;
    wire [10:0] check_oldest;
    wire [10:0] check_age;
    wire        check_pending;
    wire        check_last_word;

    assign check_oldest = check_starts[11*check_read+:11];
    assign check_age = check_cycle - check_oldest;
    assign check_pending = check_write != check_read;
    assign check_last_word = inv_valid && inv_last;

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            check_cycle <= 11'd0;
        end else begin
            check_cycle <= check_cycle + 11'd1;
        end
    end

    always @(posedge core_clock) begin
        if (slot_start != 4'd0) begin
            check_starts[11*check_write+:11] <= check_cycle;
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n || carrier_start) begin
            check_write <= 3'd0;
            check_read <= 3'd0;
            check_latency <= 11'd0;
            check_latency_known <= 1'b0;
        end else begin
            if (slot_start != 4'd0) begin
                check_write <= check_write + 3'd1;
            end
            if (check_last_word && check_pending) begin
                check_read <= check_read + 3'd1;
                check_latency <= check_age;
                check_latency_known <= 1'b1;
            end
        end
    end

    wire checks_armed;

    check_arm u_check_arm (
        .clk   (core_clock),
        .rst_n (core_reset_n),
        .armed (checks_armed)
    );

    always @(posedge core_clock) begin
        if (checks_armed && !carrier_start) begin
            assert (!check_pending || (check_age <= LATENCY_LIMIT));
            assert (!check_last_word || check_pending);
            assert (!(check_last_word && check_latency_known) || (check_age == check_latency));
            assert (check_write - check_read != 3'd7);
        end
    end

endmodule
