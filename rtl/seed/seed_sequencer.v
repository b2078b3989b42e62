// Sequencer that takes each seed copy through its start value and Newton-Schulz steps into the anchor queue.
module seed_sequencer (
    input                    clk,
    input                    rst_n,

    input             [3:0]  iterations,

    // INBOUND BANK
    input             [3:0]  matrix_ready,
    input             [31:0] matrix_exponents,     // Ea of tile k in bits 8k+7 to 8k
    input                    inbound_busy,
    input             [63:0] inbound_data,
    output                   copy_read,
    output            [6:0]  copy_read_address,
    output reg               copy_write,
    output reg        [4:0]  copy_write_address,
    output reg               release_inbound,

    // RECIPROCAL
    output reg               reciprocal_start,
    output reg signed [18:0] trace,
    output reg signed [7:0]  gram_exponent,
    input                    reciprocal_done,
    input             [14:0] reciprocal_y,
    input      signed [9:0]  start_exponent,

    // START VALUE
    output reg               init_write,
    output reg        [4:0]  init_address,
    output reg        [63:0] init_data,

    // PRODUCTS
    output reg               product_start,
    output                   issue,
    output            [4:0]  left_address,
    output            [4:0]  right_address,
    output reg               product_second,       // 0 for R = 2I - AX, 1 for X' = XR
    output reg               x_bank,               // 0 when X is in work bank 2, 1 in bank 3
    output reg               final_product,        // writes the anchor queue
    output reg signed [6:0]  shift,
    output reg               operand_first,
    output reg               operand_last,
    output reg               operand_left_half,
    output reg               operand_right_half,
    input                    word_valid,
    input                    word_last,
    input             [15:0] magnitude,

    // ANCHOR QUEUE
    output reg        [1:0]  tile,
    output reg               write_group,
    input                    entry_free,
    input                    queue_pending,
    output                   complete,
    output reg signed [9:0]  exponent_x,

    // CLOCK GATING
    output                   lane_busy             // a product is issued or its words are still in flight
);

    localparam STATE_IDLE       = 3'd0;
    localparam STATE_COPY       = 3'd1;
    localparam STATE_RECIPROCAL = 3'd2;
    localparam STATE_INIT       = 3'd3;
    localparam STATE_SETUP      = 3'd4;
    localparam STATE_PRODUCT    = 3'd5;
    localparam STATE_DRAIN      = 3'd6;
    localparam STATE_FINISH     = 3'd7;

    reg       [2:0]  state;
    reg       [8:0]  position;
    reg       [3:0]  step;
    reg signed [9:0] exponent_next;

    wire [3:0] last_step = (iterations < 4'd6) ? 4'd5 : iterations - 4'd1;

    // COPY AND TRACE
    reg       copy_stage_valid;
    reg [4:0] copy_stage_address;

    assign copy_read = (state == STATE_COPY) & ~position[5] & ~inbound_busy;
    assign copy_read_address = {tile, position[4:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            copy_stage_valid <= 1'b0;
            copy_write <= 1'b0;
        end else begin
            copy_stage_valid <= copy_read;
            copy_write <= copy_stage_valid;
        end
    end

    always @(posedge clk) begin
        copy_stage_address <= position[4:0];
        copy_write_address <= copy_stage_address;
    end

    // Word b of a matrix holds row b[4:2], columns 2 b[1:0] and 2 b[1:0] + 1, so it
    // holds the diagonal entry when b[1:0] equals b[4:3], in its low entry for an
    // even row.
    wire               copy_diagonal = (copy_write_address[1:0] == copy_write_address[4:3]);
    wire signed [15:0] copy_part = copy_write_address[2] ? inbound_data[47:32] : inbound_data[15:0];

    // START VALUE
    wire [4:0] init_word = position[4:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            init_write <= 1'b0;
        end else begin
            init_write <= (state == STATE_INIT);
        end
    end

    always @(posedge clk) begin
        init_address <= init_word;
        if (init_word[1:0] != init_word[4:3]) begin
            init_data <= 64'd0;
        end else if (init_word[2]) begin
            init_data <= {16'd0, 1'b0, reciprocal_y, 32'd0};
        end else begin
            init_data <= {48'd0, 1'b0, reciprocal_y};
        end
    end

    // OPERAND ISSUE
    // One entry takes eight cycles, term k reading A or X word (i, k/2) on the left
    // and word (k, p) on the right.
    wire [2:0] term = position[2:0];
    wire       half = position[3];
    wire [2:0] row = position[6:4];
    wire [1:0] pair = product_second ? ~position[8:7] : position[8:7];

    assign issue = (state == STATE_PRODUCT);
    assign left_address = {row, term[2:1]};
    assign right_address = {term, pair};

    reg issue_first;
    reg issue_last;
    reg issue_left_half;
    reg issue_right_half;

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            issue_first <= issue & (term == 3'd0);
            issue_last <= issue & (term == 3'd7);
            operand_first <= issue_first;
            operand_last <= issue_last;
        end
    end

    always @(posedge clk) begin
        issue_left_half <= term[0];
        issue_right_half <= half;
        operand_left_half <= issue_left_half;
        operand_right_half <= issue_right_half;
    end

    // SHIFTS AND EXPONENTS
    // The magnitude comes from the tracker of every X word written, X0 included, and
    // is taken here before product 2 clears it.
    wire signed [6:0] next_shift;
    wire signed [9:0] result_exponent;

    product_exponent u_exponent (
        .second          (product_second),
        .gram_exponent   (gram_exponent),
        .x_exponent      (exponent_x),
        .x_magnitude     (magnitude),
        .shift           (next_shift),
        .result_exponent (result_exponent)
    );

    // CONTROL
    wire last_of_step = (step == last_step);

    assign complete = (state == STATE_FINISH) & ~queue_pending;
    assign lane_busy = (state == STATE_PRODUCT) | (state == STATE_DRAIN);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            position <= 9'd0;
            tile <= 2'd0;
            write_group <= 1'b0;
            step <= 4'd0;
            product_second <= 1'b0;
            x_bank <= 1'b0;
            final_product <= 1'b0;
            release_inbound <= 1'b0;
            reciprocal_start <= 1'b0;
            product_start <= 1'b0;
            shift <= 7'sd0;
            exponent_x <= 10'sd0;
            exponent_next <= 10'sd0;
            gram_exponent <= 8'sd0;
            trace <= 19'sd0;
        end else begin
            release_inbound <= 1'b0;
            reciprocal_start <= 1'b0;
            product_start <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    position <= 9'd0;
                    trace <= 19'sd0;
                    if (matrix_ready[tile]) begin
                        state <= STATE_COPY;
                        gram_exponent <= matrix_exponents[8 * tile +: 8];
                    end
                end

                STATE_COPY: begin
                    if (copy_read) begin
                        position <= position + 9'd1;
                    end
                    if (copy_write && copy_diagonal) begin
                        trace <= trace + {{3{copy_part[15]}}, copy_part};
                    end
                    if (copy_write && (&copy_write_address)) begin
                        state <= STATE_RECIPROCAL;
                        reciprocal_start <= 1'b1;
                        release_inbound <= (tile == 2'd3);
                    end
                end

                STATE_RECIPROCAL: begin
                    position <= 9'd0;
                    if (reciprocal_done) begin
                        state <= STATE_INIT;
                    end
                end

                STATE_INIT: begin
                    position <= position + 9'd1;
                    if (&init_word) begin
                        state <= STATE_SETUP;
                        exponent_x <= start_exponent;
                        step <= 4'd0;
                        product_second <= 1'b0;
                        x_bank <= 1'b0;
                    end
                end

                STATE_SETUP: begin
                    position <= 9'd0;
                    final_product <= product_second & last_of_step;
                    exponent_next <= result_exponent;
                    shift <= next_shift;
                    if (!(product_second && last_of_step && !entry_free)) begin
                        state <= STATE_PRODUCT;
                        product_start <= 1'b1;
                    end
                end

                STATE_PRODUCT: begin
                    position <= position + 9'd1;
                    if (&position) begin
                        state <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (word_valid && word_last) begin
                        state <= STATE_SETUP;
                        if (product_second) begin
                            product_second <= 1'b0;
                            x_bank <= ~x_bank;
                            step <= step + 4'd1;
                            exponent_x <= exponent_next;
                            if (final_product) begin
                                state <= STATE_FINISH;
                            end
                        end else begin
                            product_second <= 1'b1;
                        end
                    end
                end

                default: begin
                    if (!queue_pending) begin
                        state <= STATE_IDLE;
                        tile <= tile + 2'd1;
                        if (tile == 2'd3) begin
                            write_group <= ~write_group;
                        end
                    end
                end
            endcase
        end
    end

endmodule
