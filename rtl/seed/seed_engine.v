// Seed partition, which computes the anchor of each tile from its seed copy and queues it for the top.
module seed_engine (
    input         core_clk,
    input         core_rst_n,

    input  [3:0]  cfg_iterations,
    input         cfg_run,

    // GRAM INPUT
    input         gram_in_valid,
    input  [6:0]  gram_in_index,
    input  [63:0] gram_in_data,
    input  [7:0]  gram_in_exponent,
    output        gram_in_release,

    // ANCHOR OUTPUT
    output [3:0]  anchor_out_available,
    input         anchor_out_request,
    input  [1:0]  anchor_out_select,
    output        anchor_out_valid,
    output [4:0]  anchor_out_index,
    output [1:0]  anchor_out_tile,
    output [63:0] anchor_out_data,
    output [9:0]  anchor_out_exponent,

    // MBIST
    input         bist_enable,
    input         bist_clear,
    input         bist_write,
    input         bist_read,
    input         bist_data,
    input  [7:0]  bist_address,
    output [5:0]  bist_fail,

    // SCAN
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    assign scan_out = 4'd0;

    // RESET AND RUN START
    // A rising edge of cfg_run clears every control register but the MBIST fail
    // bits, which keep the collars' own reset.
    reg reset_n;
    reg run;
    reg run_before;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            run <= 1'b0;
            run_before <= 1'b0;
        end else begin
            run <= cfg_run;
            run_before <= run;
        end
    end

    wire clear_n = reset_n & ~(run & ~run_before);

    // INPUT REGISTERS
    reg [3:0]  iterations;
    reg        gram_valid;
    reg [6:0]  gram_index;
    reg [63:0] gram_data;
    reg [7:0]  gram_exponent;
    reg        request;
    reg [1:0]  request_tile;
    reg        test_enable;
    reg        test_clear;
    reg        test_write;
    reg        test_read;
    reg        test_data;
    reg [7:0]  test_address;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            iterations <= 4'd12;
            gram_valid <= 1'b0;
            request <= 1'b0;
            request_tile <= 2'd0;
            test_enable <= 1'b0;
            test_clear <= 1'b0;
            test_write <= 1'b0;
            test_read <= 1'b0;
            test_data <= 1'b0;
            test_address <= 8'd0;
        end else begin
            iterations <= cfg_iterations;
            gram_valid <= gram_in_valid;
            request <= anchor_out_request;
            request_tile <= anchor_out_select;
            test_enable <= bist_enable;
            test_clear <= bist_clear;
            test_write <= bist_write;
            test_read <= bist_read;
            test_data <= bist_data;
            test_address <= bist_address;
        end
    end

    // The payload registers are clocked only with their strobe, and nothing reads them
    // without it.
    wire gram_input_clk;

    clock_gate u_gram_input_gate (
        .clk         (core_clk),
        .enable      (gram_in_valid),
        .test_enable (scan_en),
        .gated_clk   (gram_input_clk)
    );

    always @(posedge gram_input_clk) begin
        gram_index <= gram_in_index;
        gram_data <= gram_in_data;
        gram_exponent <= gram_in_exponent;
    end

    // INBOUND
    wire        release_inbound;
    wire [3:0]  matrix_ready;
    wire [31:0] matrix_exponents;

    seed_inbound u_inbound (
        .clk              (core_clk),
        .rst_n            (clear_n),
        .word_valid       (gram_valid),
        .word_index       (gram_index),
        .word_exponent    (gram_exponent),
        .release_bank     (release_inbound),
        .matrix_ready     (matrix_ready),
        .matrix_exponents (matrix_exponents)
    );

    // SEQUENCER
    wire [63:0]       bank0_read_data;
    wire              copy_read;
    wire [6:0]        copy_read_address;
    wire              copy_write;
    wire [4:0]        copy_write_address;
    wire              reciprocal_start;
    wire signed [18:0] trace;
    wire signed [7:0] current_exponent;
    wire              reciprocal_done;
    wire [14:0]       reciprocal_y;
    wire signed [9:0] start_exponent;
    wire              init_write;
    wire [4:0]        init_address;
    wire [63:0]       init_data;
    wire              product_start;
    wire              issue;
    wire [4:0]        left_address;
    wire [4:0]        right_address;
    wire              product_second;
    wire              x_bank;
    wire              final_product;
    wire signed [6:0] shift;
    wire              operand_first;
    wire              operand_last;
    wire              operand_left_half;
    wire              operand_right_half;
    wire              word_valid;
    wire              word_last;
    wire [4:0]        word_address;
    wire [63:0]       word_data;
    wire [15:0]       magnitude;
    wire [1:0]        tile;
    wire              write_group;
    wire              entry_free;
    wire              queue_pending;
    wire              anchor_complete;
    wire signed [9:0] anchor_exponent;
    wire              lane_busy;

    seed_sequencer u_sequencer (
        .clk                (core_clk),
        .rst_n              (clear_n),
        .iterations         (iterations),
        .matrix_ready       (matrix_ready),
        .matrix_exponents   (matrix_exponents),
        .inbound_busy       (gram_valid),
        .inbound_data       (bank0_read_data),
        .copy_read          (copy_read),
        .copy_read_address  (copy_read_address),
        .copy_write         (copy_write),
        .copy_write_address (copy_write_address),
        .release_inbound    (release_inbound),
        .reciprocal_start   (reciprocal_start),
        .trace              (trace),
        .gram_exponent      (current_exponent),
        .reciprocal_done    (reciprocal_done),
        .reciprocal_y       (reciprocal_y),
        .start_exponent     (start_exponent),
        .init_write         (init_write),
        .init_address       (init_address),
        .init_data          (init_data),
        .product_start      (product_start),
        .issue              (issue),
        .left_address       (left_address),
        .right_address      (right_address),
        .product_second     (product_second),
        .x_bank             (x_bank),
        .final_product      (final_product),
        .shift              (shift),
        .operand_first      (operand_first),
        .operand_last       (operand_last),
        .operand_left_half  (operand_left_half),
        .operand_right_half (operand_right_half),
        .word_valid         (word_valid),
        .word_last          (word_last),
        .magnitude          (magnitude),
        .tile               (tile),
        .write_group        (write_group),
        .entry_free         (entry_free),
        .queue_pending      (queue_pending),
        .complete           (anchor_complete),
        .exponent_x         (anchor_exponent),
        .lane_busy          (lane_busy)
    );

    seed_reciprocal u_reciprocal (
        .clk            (core_clk),
        .rst_n          (clear_n),
        .start          (reciprocal_start),
        .trace          (trace),
        .gram_exponent  (current_exponent),
        .done           (reciprocal_done),
        .y              (reciprocal_y),
        .start_exponent (start_exponent),
        .scan_en        (scan_en)
    );

    // WORK BANK PINS
    // Bank 1 holds A, banks 2 and 3 hold X and X', bank 4 holds R. Within a product the
    // banks read and the bank written differ, and a product starts only after the
    // last word of the one before is written.
    wire        x_in_bank2 = ~x_bank;
    wire [4:0]  x_read_address = product_second ? left_address : right_address;
    wire        result_to_bank4 = word_valid & ~product_second;
    wire        result_to_x = word_valid & product_second & ~final_product;
    wire        result_to_queue = word_valid & product_second & final_product;

    wire        bank0_enable = gram_valid | copy_read;
    wire        bank0_write = gram_valid;
    wire [6:0]  bank0_address = gram_valid ? gram_index : copy_read_address;

    wire        bank1_read = issue & ~product_second;
    wire        bank1_enable = copy_write | bank1_read;
    wire [6:0]  bank1_address = {2'd0, copy_write ? copy_write_address : left_address};

    wire        bank2_read = issue & x_in_bank2;
    wire        bank2_write = init_write | (result_to_x & ~x_in_bank2);
    wire        bank2_enable = bank2_read | bank2_write;
    wire [4:0]  bank2_write_address = init_write ? init_address : word_address;
    wire [6:0]  bank2_address = {2'd0, bank2_write ? bank2_write_address : x_read_address};
    wire [63:0] bank2_write_data = init_write ? init_data : word_data;

    wire        bank3_read = issue & ~x_in_bank2;
    wire        bank3_write = result_to_x & x_in_bank2;
    wire        bank3_enable = bank3_read | bank3_write;
    wire [6:0]  bank3_address = {2'd0, bank3_write ? word_address : x_read_address};

    wire        bank4_read = issue & product_second;
    wire        bank4_enable = bank4_read | result_to_bank4;
    wire [6:0]  bank4_address = {2'd0, result_to_bank4 ? word_address : right_address};

    // MACROS
    wire [63:0] bank1_read_data;
    wire [63:0] bank2_read_data;
    wire [63:0] bank3_read_data;
    wire [63:0] bank4_read_data;
    wire        queue_enable;
    wire        queue_write;
    wire [7:0]  queue_address;
    wire [63:0] queue_write_data;
    wire [63:0] queue_read_data;
    wire [5:0]  fail;

    sram_128x64 u_work_bank0 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (bank0_enable),
        .write        (bank0_write),
        .address      (bank0_address),
        .write_data   (gram_data),
        .read_data    (bank0_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[0]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_work_bank1 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (bank1_enable),
        .write        (copy_write),
        .address      (bank1_address),
        .write_data   (bank0_read_data),
        .read_data    (bank1_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[1]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_work_bank2 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (bank2_enable),
        .write        (bank2_write),
        .address      (bank2_address),
        .write_data   (bank2_write_data),
        .read_data    (bank2_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[2]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_work_bank3 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (bank3_enable),
        .write        (bank3_write),
        .address      (bank3_address),
        .write_data   (word_data),
        .read_data    (bank3_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[3]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_work_bank4 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (bank4_enable),
        .write        (result_to_bank4),
        .address      (bank4_address),
        .write_data   (word_data),
        .read_data    (bank4_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[4]),
        .scan_en      (scan_en)
    );

    sram_256x64 u_anchor_queue (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (queue_enable),
        .write        (queue_write),
        .address      (queue_address),
        .write_data   (queue_write_data),
        .read_data    (queue_read_data),
        .bist_enable  (test_enable),
        .bist_clear   (test_clear),
        .bist_write   (test_write),
        .bist_read    (test_read),
        .bist_address (test_address),
        .bist_data    (test_data),
        .bist_fail    (fail[5]),
        .scan_en      (scan_en)
    );

    // LANE CLOCK GATES
    // The lane, its operands, the renormalize stage and the writer work only while a
    // product is issued or drains. The enable takes in the clear, so that their control
    // registers still see it.
    wire lane_clock_enable = lane_busy | ~clear_n;
    wire lane_clk;
    wire result_clk;

    clock_gate u_lane_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // OPERANDS
    // The bank selects are static during a product, so they also hold for the read
    // data that arrives two cycles after each issue.
    wire [63:0] x_read_data = x_in_bank2 ? bank2_read_data : bank3_read_data;
    wire [63:0] left_word = product_second ? x_read_data : bank1_read_data;
    wire [63:0] right_word = product_second ? bank4_read_data : x_read_data;

    reg        term_first;
    reg        term_last;
    reg [31:0] left_entry;
    reg [31:0] right_entry;

    always @(posedge core_clk) begin
        if (!clear_n) begin
            term_first <= 1'b0;
            term_last <= 1'b0;
        end else begin
            term_first <= operand_first;
            term_last <= operand_last;
        end
    end

    always @(posedge result_clk) begin
        left_entry <= operand_left_half ? left_word[63:32] : left_word[31:0];
        right_entry <= operand_right_half ? right_word[63:32] : right_word[31:0];
    end

    // LANE
    wire               entry_valid;
    wire signed [35:0] entry_re;
    wire signed [35:0] entry_im;

    complex_mac u_lane (
        .clk       (lane_clk),
        .rst_n     (clear_n),
        .first     (term_first),
        .last      (term_last),
        .a_real    (left_entry[15:0]),
        .a_imag    (left_entry[31:16]),
        .b_real    (right_entry[15:0]),
        .b_imag    (right_entry[31:16]),
        .sum_real  (entry_re),
        .sum_imag  (entry_im),
        .sum_valid (entry_valid)
    );

    // RENORMALIZE AND WRITE BACK
    wire        diagonal;
    wire [15:0] result_re;
    wire [15:0] result_im;

    renormalize u_renormalize (
        .clk        (result_clk),
        .sum_real   (entry_re),
        .sum_imag   (entry_im),
        .shift      (shift),
        .residual   (~product_second),
        .diagonal   (diagonal),
        .entry_real (result_re),
        .entry_imag (result_im)
    );

    seed_writer u_writer (
        .clk           (result_clk),
        .rst_n         (clear_n),
        .product_start (product_start),
        .ascending     (~product_second),
        .entry_valid   (entry_valid),
        .diagonal      (diagonal),
        .result_re     (result_re),
        .result_im     (result_im),
        .word_valid    (word_valid),
        .word_last     (word_last),
        .word_address  (word_address),
        .word_data     (word_data)
    );

    // MAGNITUDE OF X
    // Every word written as an X passes the tracker, the words of X0 first and then
    // each X' of product 2.
    wire        x_word_first = (init_write & (init_address == 5'd0)) | (product_start & product_second);
    wire        x_word_valid = init_write | result_to_x;
    wire [63:0] x_word = init_write ? init_data : word_data;

    magnitude_track u_magnitude (
        .clk       (core_clk),
        .clear     (x_word_first),
        .enable    (x_word_valid),
        .word      (x_word),
        .magnitude (magnitude)
    );

    // ANCHOR QUEUE
    wire       send_valid;
    wire [4:0] send_index;
    wire [1:0] send_tile;
    wire [9:0] send_exponent;
    wire [3:0] available;

    seed_queue u_queue (
        .clk               (core_clk),
        .rst_n             (clear_n),
        .write_valid       (result_to_queue),
        .write_address     ({write_group, tile, word_address}),
        .write_data        (word_data),
        .write_pending     (queue_pending),
        .check_entry       ({write_group, tile}),
        .check_free        (entry_free),
        .complete          (anchor_complete),
        .complete_entry    ({write_group, tile}),
        .complete_exponent (anchor_exponent),
        .request           (request),
        .request_tile      (request_tile),
        .available         (available),
        .send_valid        (send_valid),
        .send_index        (send_index),
        .send_tile         (send_tile),
        .send_exponent     (send_exponent),
        .macro_enable      (queue_enable),
        .macro_write       (queue_write),
        .macro_address     (queue_address),
        .macro_write_data  (queue_write_data)
    );

    // OUTPUT REGISTERS
    reg        release_out;
    reg [3:0]  available_out;
    reg        anchor_valid_out;
    reg [4:0]  anchor_index_out;
    reg [1:0]  anchor_tile_out;
    reg [63:0] anchor_data_out;
    reg [9:0]  anchor_exponent_out;
    reg [5:0]  fail_out;

    always @(posedge core_clk) begin
        if (!clear_n) begin
            release_out <= 1'b0;
            available_out <= 4'd0;
            anchor_valid_out <= 1'b0;
            anchor_index_out <= 5'd0;
            anchor_tile_out <= 2'd0;
            anchor_exponent_out <= 10'd0;
        end else begin
            release_out <= release_inbound;
            available_out <= available;
            anchor_valid_out <= send_valid;
            if (send_valid) begin
                anchor_index_out <= send_index;
                anchor_tile_out <= send_tile;
                anchor_exponent_out <= send_exponent;
            end
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            fail_out <= 6'd0;
        end else begin
            fail_out <= fail;
        end
    end

    always @(posedge core_clk) begin
        anchor_data_out <= queue_read_data;
    end

    assign gram_in_release = release_out;
    assign anchor_out_available = available_out;
    assign anchor_out_valid = anchor_valid_out;
    assign anchor_out_index = anchor_index_out;
    assign anchor_out_tile = anchor_tile_out;
    assign anchor_out_data = anchor_data_out;
    assign anchor_out_exponent = anchor_exponent_out;
    assign bist_fail = fail_out;

endmodule
