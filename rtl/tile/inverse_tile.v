// Newton-Schulz tile with its MAC lanes, renormalize stage, sequencer and six banks.
module inverse_tile #(
    parameter LANES = 4                           // complex MAC lanes, 2 or 4
) (
    input             core_clk,
    input             core_rst_n,
    input             cfg_steps,

    // GRAM INPUT
    input             gram_in_valid,
    input      [4:0]  gram_in_index,
    input      [63:0] gram_in_data,
    input      [7:0]  gram_in_exponent,
    input      [11:0] gram_in_tone,

    // ANCHOR INPUT
    input             anchor_in_valid,
    input      [4:0]  anchor_in_index,
    input      [63:0] anchor_in_data,
    input      [9:0]  anchor_in_exponent,

    // SLOT CONTROL
    input             slot_start,
    input             slot_anchor,

    // INVERSE OUTPUT
    output reg        inv_out_valid,
    output reg        inv_out_last,
    output reg [63:0] inv_out_data,
    output reg [9:0]  inv_out_exponent,
    output reg [11:0] inv_out_tone,

    // MBIST
    input             bist_enable,
    input             bist_clear,
    input             bist_write,
    input             bist_read,
    input             bist_data,
    input      [7:0]  bist_address,
    output reg [5:0]  bist_fail,

    // SCAN
    input             scan_en,
    input      [6:0]  scan_in,
    output     [6:0]  scan_out
);

    // SCHEDULE CONSTANTS
    // A product has four column pairs of eight rows. Its timer starts at the first read of
    // the right operand, and the first multiply follows MAC_OFFSET cycles later. PERIOD is
    // the distance between product starts: the first multiply of a product comes once the
    // last result word of the product before it has been written and read back.
    localparam ROW_CYCLES = 16 / LANES;
    localparam PRODUCT_CYCLES = 32 * ROW_CYCLES;
    localparam TERM_BITS = (LANES == 4) ? 2 : 3;
    localparam PAIR_BITS = TERM_BITS + 3;
    localparam MAC_OFFSET = (LANES == 4) ? 10 : 4;
    localparam [8:0] LEFT_OFFSET = MAC_OFFSET - 3;
    localparam [8:0] LEFT_END = LEFT_OFFSET + PRODUCT_CYCLES;
    localparam PERIOD = (LANES == 4) ? 136 : 259;
    localparam SLOT_TAIL = PERIOD + 12;
    localparam [8:0] LAST_LEFT_INDEX = (LANES == 4) ? PRODUCT_CYCLES - 1 : PRODUCT_CYCLES - 2;
    localparam RESULT_DELAY = (LANES == 4) ? 7 : 6;
    localparam RENORM_TAP = RESULT_DELAY - 3;

    localparam GRAM0 = 0;
    localparam GRAM1 = 1;
    localparam INVERSE0 = 2;
    localparam INVERSE1 = 3;
    localparam PRODUCT = 4;
    localparam ANCHOR = 5;

    assign scan_out = 7'b0000000;

    // RESET AND PORT REGISTERS
    reg        reset_n;
    reg        steps_q;
    reg        gram_valid_q;
    reg [4:0]  gram_index_q;
    reg [63:0] gram_data_q;
    reg [7:0]  gram_exponent_q;
    reg [11:0] gram_tone_q;
    reg        anchor_valid_q;
    reg [4:0]  anchor_index_q;
    reg [63:0] anchor_data_q;
    reg [9:0]  anchor_exponent_q;
    reg        slot_start_q;
    reg        slot_anchor_q;
    reg        bist_enable_q;
    reg        bist_clear_q;
    reg        bist_write_q;
    reg        bist_read_q;
    reg        bist_data_q;
    reg [7:0]  bist_address_q;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    wire checks_armed;

    check_arm u_check_arm (
        .clk   (core_clk),
        .rst_n (reset_n),
        .armed (checks_armed)
    );

    // The input registers take no reset, so that nothing but buffers stands between a port
    // and its register. The top drives every control input low during reset.
    always @(posedge core_clk) begin
        steps_q <= cfg_steps;
        gram_valid_q <= gram_in_valid;
        anchor_valid_q <= anchor_in_valid;
        slot_start_q <= slot_start;
        slot_anchor_q <= slot_anchor;
        bist_enable_q <= bist_enable;
        bist_clear_q <= bist_clear;
        bist_write_q <= bist_write;
        bist_read_q <= bist_read;
        bist_data_q <= bist_data;
        bist_address_q <= bist_address;
    end

    // The payload registers are clocked only with their strobe, and nothing reads them
    // without it.
    wire gram_input_clk;
    wire anchor_input_clk;

    clock_gate u_gram_input_gate (
        .clk         (core_clk),
        .enable      (gram_in_valid),
        .test_enable (scan_en),
        .gated_clk   (gram_input_clk)
    );

    clock_gate u_anchor_input_gate (
        .clk         (core_clk),
        .enable      (anchor_in_valid),
        .test_enable (scan_en),
        .gated_clk   (anchor_input_clk)
    );

    always @(posedge gram_input_clk) begin
        gram_index_q <= gram_in_index;
        gram_data_q <= gram_in_data;
        gram_exponent_q <= gram_in_exponent;
        gram_tone_q <= gram_in_tone;
    end

    always @(posedge anchor_input_clk) begin
        anchor_index_q <= anchor_in_index;
        anchor_data_q <= anchor_in_data;
        anchor_exponent_q <= anchor_in_exponent;
    end

    // GRAM FILL
    reg        fill_bank;
    reg [7:0]  gram_exponent0;
    reg [7:0]  gram_exponent1;
    reg [11:0] gram_tone0;
    reg [11:0] gram_tone1;

    wire gram_fill0 = gram_valid_q & ~fill_bank;
    wire gram_fill1 = gram_valid_q & fill_bank;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            fill_bank <= 1'b0;
        end else if (gram_valid_q && gram_index_q == 5'd31) begin
            fill_bank <= ~fill_bank;
        end
    end

    always @(posedge core_clk) begin
        if (gram_fill0) begin
            gram_exponent0 <= gram_exponent_q;
            gram_tone0 <= gram_tone_q;
        end
        if (gram_fill1) begin
            gram_exponent1 <= gram_exponent_q;
            gram_tone1 <= gram_tone_q;
        end
    end

    // ANCHOR FILL
    reg  [9:0]  anchor_exponent;
    wire [15:0] anchor_magnitude;

    always @(posedge core_clk) begin
        if (anchor_valid_q) begin
            anchor_exponent <= anchor_exponent_q;
        end
    end

    magnitude_track u_anchor_magnitude (
        .clk       (core_clk),
        .clear     (anchor_valid_q && anchor_index_q == 5'd0),
        .enable    (anchor_valid_q),
        .word      (anchor_data_q),
        .magnitude (anchor_magnitude)
    );

    // SLOT STATE
    // The bank that holds the last X written is chain_bank at the slot start. Step s of the
    // slot writes its X' into the inverse bank chain_bank ^ ~s.
    reg        next_slot_bank;
    reg        slot_bank;
    reg        anchor_slot;
    reg        two_steps;
    reg        chain_bank;
    reg        inverse_last;
    reg [11:0] slot_tone;
    reg [7:0]  slot_gram_exponent;
    reg        running;
    reg [1:0]  product;
    reg [8:0]  timer;

    // The last product holds the slot until its last result word has been written, so
    // that the next slot's first reads find the bank free.
    wire last_product = (product == {two_steps, 1'b1});
    wire product_start = running && (timer == 9'd0);
    wire product_end = running && (timer == (last_product ? SLOT_TAIL - 1 : PERIOD - 1));

    always @(posedge core_clk) begin
        if (!reset_n) begin
            next_slot_bank <= 1'b0;
            slot_bank <= 1'b0;
            anchor_slot <= 1'b0;
            two_steps <= 1'b0;
            chain_bank <= 1'b0;
            inverse_last <= 1'b0;
            slot_tone <= 12'd0;
            slot_gram_exponent <= 8'd0;
            running <= 1'b0;
            product <= 2'd0;
            timer <= 9'd0;
        end else if (slot_start_q) begin
            next_slot_bank <= ~next_slot_bank;
            slot_bank <= next_slot_bank;
            anchor_slot <= slot_anchor_q;
            two_steps <= steps_q;
            chain_bank <= inverse_last;
            slot_tone <= next_slot_bank ? gram_tone1 : gram_tone0;
            slot_gram_exponent <= next_slot_bank ? gram_exponent1 : gram_exponent0;
            running <= 1'b1;
            product <= 2'd0;
            timer <= 9'd0;
        end else if (running) begin
            if (product_start && product[0]) begin
                inverse_last <= ~inverse_last;
            end
            if (product_end) begin
                timer <= 9'd0;
                product <= product + 2'd1;
                if (last_product) begin
                    running <= 1'b0;
                end
            end else begin
                timer <= timer + 9'd1;
            end
        end
    end

    // LANE CLOCK GATES
    // The lanes, their operands and the result stages work only while a slot runs, and
    // the slot holds running until its last result word is written. The enable takes in
    // the reset, so that the lanes' control registers still see it.
    wire lane_clock_enable = running | ~reset_n;

    // The enable is checked against the busy window of the specification's "Clock gating"
    // section: high in every reset cycle and for 556 cycles from a two-step slot start (284
    // with one step and four lanes), low otherwise. The window count is read by the checks alone.
    localparam [10:0] WINDOW_ONE_STEP = PERIOD + SLOT_TAIL;
    localparam [10:0] WINDOW_TWO_STEPS = 3 * PERIOD + SLOT_TAIL;

    reg [10:0] lane_window_left;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            lane_window_left <= 11'd0;
        end else if (slot_start_q) begin
            lane_window_left <= steps_q ? WINDOW_TWO_STEPS : WINDOW_ONE_STEP;
        end else if (lane_window_left != 11'd0) begin
            lane_window_left <= lane_window_left - 11'd1;
        end
    end

    // The reset check is not armed, because checks_armed is low in every reset cycle.
    lane_gate_reset: assert property (@(posedge core_clk) !reset_n |-> lane_clock_enable);
    lane_gate_window: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1)
        lane_clock_enable == (!reset_n || (lane_window_left != 11'd0)));

    wire operand_clk;
    wire result_clk;
    wire write_clk;

    clock_gate u_operand_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_result_gate (
        .clk         (core_clk),
        .enable      (lane_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // EXPONENTS AND SHIFTS
    // Both shifts are held, so that the tail of one product still renormalizes with its
    // own shift while the next product starts.
    reg  signed [9:0] x_exponent;
    reg  signed [6:0] residual_shift;
    reg  signed [6:0] output_shift;
    wire signed [6:0] next_shift;
    wire signed [9:0] next_exponent;
    wire       [15:0] result_magnitude;

    wire [15:0] x_magnitude = (anchor_slot && !product[1]) ? anchor_magnitude : result_magnitude;

    product_exponent u_product_exponent (
        .second          (product[0]),
        .gram_exponent   (slot_gram_exponent),
        .x_exponent      (x_exponent),
        .x_magnitude     (x_magnitude),
        .shift           (next_shift),
        .result_exponent (next_exponent)
    );

    always @(posedge core_clk) begin
        if (!reset_n) begin
            x_exponent <= 10'sd0;
            residual_shift <= 7'sd0;
            output_shift <= 7'sd0;
        end else if (slot_start_q) begin
            if (slot_anchor_q) begin
                x_exponent <= anchor_exponent;
            end
        end else if (product_start) begin
            if (product[0]) begin
                output_shift <= next_shift;
                x_exponent <= next_exponent;
            end else begin
                residual_shift <= next_shift;
            end
        end
    end

    // OPERAND BANKS OF THE CURRENT PRODUCT
    wire        second = product[0];
    wire        step = product[1];
    wire        x_in_anchor = anchor_slot && !step;
    wire        x_inverse = chain_bank ^ step;
    wire [5:0]  gram_bank = slot_bank ? (6'd1 << GRAM1) : (6'd1 << GRAM0);
    wire [5:0]  inverse_bank = x_inverse ? (6'd1 << INVERSE1) : (6'd1 << INVERSE0);
    wire [5:0]  x_bank = x_in_anchor ? (6'd1 << ANCHOR) : inverse_bank;
    wire [5:0]  left_bank = second ? x_bank : gram_bank;
    wire [5:0]  right_bank = second ? (6'd1 << PRODUCT) : x_bank;

    // LEFT OPERAND READS
    // The left operand is read three cycles ahead of its multiply, in row order, one word
    // for every two terms with two lanes and one for every term with four.
    wire [8:0]           left_index = timer - LEFT_OFFSET;
    wire                 left_active = running && (timer >= LEFT_OFFSET) && (timer < LEFT_END);
    wire [TERM_BITS-1:0] left_term = left_index[TERM_BITS-1:0];
    wire [2:0]           left_row = left_index[TERM_BITS+2:TERM_BITS];
    wire [1:0]           left_order = left_index[TERM_BITS+4:TERM_BITS+3];
    wire [1:0]           left_column = left_term[TERM_BITS-1:TERM_BITS-2];
    wire                 left_read = left_active && ((LANES == 4) || !left_term[0]);
    wire [4:0]           left_address = {left_row, left_column};

    // RIGHT OPERAND READS
    // Word k of the next column pair is read so that it reaches the lanes for the pair's
    // first row. The read schedule leaves free the cycles in which the previous product
    // writes its last column pair into the same bank, every eighth cycle with two lanes
    // and every fourth with four, and word 7, written last, is read last.
    wire [2:0]           right_order_full = timer[PAIR_BITS+2:PAIR_BITS];
    wire [PAIR_BITS-1:0] right_local = timer[PAIR_BITS-1:0];
    wire [1:0]           right_order = right_order_full[1:0];
    wire [1:0]           right_pair = second ? ~right_order : right_order;
    reg  [3:0]           right_code;                     // {read, word}

    generate
        if (LANES == 4) begin : g_four_lane_reads
            always @(*) begin
                case (right_local)
                    0: right_code = 4'b1000;
                    2: right_code = 4'b1001;
                    3: right_code = 4'b1010;
                    4: right_code = 4'b1011;
                    6: right_code = 4'b1100;
                    7: right_code = 4'b1101;
                    8: right_code = 4'b1110;
                    10: right_code = 4'b1111;
                    default: right_code = 4'b0000;
                endcase
            end
        end else begin : g_two_lane_reads
            always @(*) begin
                case (right_local)
                    0: right_code = 4'b1000;
                    1: right_code = 4'b1001;
                    2: right_code = 4'b1010;
                    3: right_code = 4'b1011;
                    4: right_code = 4'b1100;
                    5: right_code = 4'b1101;
                    6: right_code = 4'b1110;
                    8: right_code = 4'b1111;
                    default: right_code = 4'b0000;
                endcase
            end
        end
    endgenerate

    wire       right_hit = right_code[3];
    wire [2:0] right_word = right_code[2:0];
    wire       right_read = running && !right_order_full[2] && right_hit;
    wire [4:0] right_address = {right_word, right_pair};

    // RESULT METADATA
    // One entry for each multiply term, delayed to the renormalize and write stages.
    reg  [RESULT_DELAY-1:0] result_valid;
    reg  [2:0]              result_row [0:RESULT_DELAY-1];
    reg  [1:0]              result_order [0:RESULT_DELAY-1];
    reg  [RESULT_DELAY-1:0] result_second;
    reg  [RESULT_DELAY-1:0] result_step;

    wire       write_valid = result_valid[RESULT_DELAY-1];
    wire [2:0] write_row = result_row[RESULT_DELAY-1];
    wire [1:0] write_order = result_order[RESULT_DELAY-1];
    wire       write_second = result_second[RESULT_DELAY-1];
    wire       write_step = result_step[RESULT_DELAY-1];
    wire [1:0] write_pair = write_second ? ~write_order : write_order;
    wire       write_inverse = ~chain_bank ^ write_step;
    wire [5:0] write_bank = write_second ? (write_inverse ? (6'd1 << INVERSE1) : (6'd1 << INVERSE0)) : (6'd1 << PRODUCT);
    wire [5:0] write_request = write_valid ? write_bank : 6'd0;
    wire [4:0] write_address = {write_row, write_pair};
    wire       write_final = write_second && (write_step == two_steps);

    // BANK PINS
    // Reads and result writes are registered here, one cycle ahead of the macro.
    reg  [5:0] bank_enable;
    reg  [5:0] bank_write;
    reg  [4:0] bank_address [0:5];

    wire [5:0] read_request = (left_read ? left_bank : 6'd0) | (right_read ? right_bank : 6'd0);

    integer bank;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            bank_enable <= 6'd0;
            bank_write <= 6'd0;
        end else begin
            bank_enable <= read_request | write_request;
            bank_write <= write_request;
        end
    end

    always @(posedge core_clk) begin
        for (bank = 0; bank < 6; bank = bank + 1) begin
            if (write_request[bank]) begin
                bank_address[bank] <= write_address;
            end else if (left_bank[bank]) begin
                bank_address[bank] <= left_address;
            end else begin
                bank_address[bank] <= right_address;
            end
        end
    end

    // TERM PIPELINE
    // A term follows its left operand read: the read cycle, the read data register, and the
    // operand registers of the lanes.
    reg                 term_valid_read;
    reg                 term_first_read;
    reg                 term_last_read;
    reg [TERM_BITS-1:0] term_index_read;
    reg [2:0]           term_row_read;
    reg [1:0]           term_order_read;
    reg                 term_second_read;
    reg                 term_step_read;
    reg [5:0]           term_bank_read;

    reg                 term_valid_data;
    reg                 term_first_data;
    reg                 term_last_data;
    reg [TERM_BITS-1:0] term_index_data;
    reg [2:0]           term_row_data;
    reg [1:0]           term_order_data;
    reg                 term_second_data;
    reg                 term_step_data;
    reg [5:0]           term_bank_data;

    reg                 term_valid_operand;
    reg                 term_first_operand;
    reg                 term_last_operand;
    reg [TERM_BITS-1:0] term_index_operand;
    reg [2:0]           term_row_operand;
    reg [1:0]           term_order_operand;
    reg                 term_second_operand;
    reg                 term_step_operand;
    reg [5:0]           term_bank_operand;

    reg                 term_first_multiply;
    reg                 term_last_multiply;
    reg [2:0]           term_row_multiply;
    reg [1:0]           term_order_multiply;
    reg                 term_second_multiply;
    reg                 term_step_multiply;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            term_valid_read <= 1'b0;
            term_valid_data <= 1'b0;
            term_valid_operand <= 1'b0;
            term_first_multiply <= 1'b0;
            term_last_multiply <= 1'b0;
        end else begin
            term_valid_read <= left_active;
            term_valid_data <= term_valid_read;
            term_valid_operand <= term_valid_data;
            term_first_multiply <= term_valid_operand && term_first_operand;
            term_last_multiply <= term_valid_operand && term_last_operand;
        end
    end

    always @(posedge operand_clk) begin
        term_first_read <= (left_term == {TERM_BITS{1'b0}});
        term_last_read <= (left_term == {TERM_BITS{1'b1}});
        term_index_read <= left_term;
        term_row_read <= left_row;
        term_order_read <= left_order;
        term_second_read <= second;
        term_step_read <= step;
        term_bank_read <= left_bank;

        term_first_data <= term_first_read;
        term_last_data <= term_last_read;
        term_index_data <= term_index_read;
        term_row_data <= term_row_read;
        term_order_data <= term_order_read;
        term_second_data <= term_second_read;
        term_step_data <= term_step_read;
        term_bank_data <= term_bank_read;

        term_first_operand <= term_first_data;
        term_last_operand <= term_last_data;
        term_index_operand <= term_index_data;
        term_row_operand <= term_row_data;
        term_order_operand <= term_order_data;
        term_second_operand <= term_second_data;
        term_step_operand <= term_step_data;
        term_bank_operand <= term_bank_data;

        term_row_multiply <= term_row_operand;
        term_order_multiply <= term_order_operand;
        term_second_multiply <= term_second_operand;
        term_step_multiply <= term_step_operand;
    end

    // RIGHT READ PIPELINE
    // The right data select follows the bank of the last right read, so that a word stays
    // selected while no other right read replaces it in its read data register.
    reg        right_valid_read;
    reg        right_valid_data;
    reg [5:0]  right_bank_read;
    reg [5:0]  right_bank_data;
    reg [5:0]  right_select;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            right_valid_read <= 1'b0;
            right_valid_data <= 1'b0;
            right_select <= 6'd0;
        end else begin
            right_valid_read <= right_read;
            right_valid_data <= right_valid_read;
            if (right_valid_data) begin
                right_select <= right_bank_data;
            end
        end
    end

    always @(posedge operand_clk) begin
        right_bank_read <= right_bank;
        right_bank_data <= right_bank_read;
    end

    // SRAM BANKS
    wire [63:0] read_data [0:5];
    wire [5:0]  bank_fail;
    wire [5:0]  pin_enable;
    wire [5:0]  pin_write;
    wire [4:0]  pin_address [0:5];
    wire [63:0] pin_write_data [0:5];
    reg  [63:0] write_data;

    assign pin_enable[GRAM0] = bank_enable[GRAM0] | gram_fill0;
    assign pin_write[GRAM0] = bank_write[GRAM0] | gram_fill0;
    assign pin_address[GRAM0] = gram_fill0 ? gram_index_q : bank_address[GRAM0];
    assign pin_write_data[GRAM0] = gram_data_q;

    assign pin_enable[GRAM1] = bank_enable[GRAM1] | gram_fill1;
    assign pin_write[GRAM1] = bank_write[GRAM1] | gram_fill1;
    assign pin_address[GRAM1] = gram_fill1 ? gram_index_q : bank_address[GRAM1];
    assign pin_write_data[GRAM1] = gram_data_q;

    assign pin_enable[INVERSE0] = bank_enable[INVERSE0];
    assign pin_write[INVERSE0] = bank_write[INVERSE0];
    assign pin_address[INVERSE0] = bank_address[INVERSE0];
    assign pin_write_data[INVERSE0] = write_data;

    assign pin_enable[INVERSE1] = bank_enable[INVERSE1];
    assign pin_write[INVERSE1] = bank_write[INVERSE1];
    assign pin_address[INVERSE1] = bank_address[INVERSE1];
    assign pin_write_data[INVERSE1] = write_data;

    assign pin_enable[PRODUCT] = bank_enable[PRODUCT];
    assign pin_write[PRODUCT] = bank_write[PRODUCT];
    assign pin_address[PRODUCT] = bank_address[PRODUCT];
    assign pin_write_data[PRODUCT] = write_data;

    assign pin_enable[ANCHOR] = bank_enable[ANCHOR] | anchor_valid_q;
    assign pin_write[ANCHOR] = bank_write[ANCHOR] | anchor_valid_q;
    assign pin_address[ANCHOR] = anchor_valid_q ? anchor_index_q : bank_address[ANCHOR];
    assign pin_write_data[ANCHOR] = anchor_data_q;

    sram_128x64 u_gram_bank0 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[GRAM0]),
        .write        (pin_write[GRAM0]),
        .address      ({2'b00, pin_address[GRAM0]}),
        .write_data   (pin_write_data[GRAM0]),
        .read_data    (read_data[GRAM0]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[GRAM0]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_gram_bank1 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[GRAM1]),
        .write        (pin_write[GRAM1]),
        .address      ({2'b00, pin_address[GRAM1]}),
        .write_data   (pin_write_data[GRAM1]),
        .read_data    (read_data[GRAM1]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[GRAM1]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_inverse_bank0 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[INVERSE0]),
        .write        (pin_write[INVERSE0]),
        .address      ({2'b00, pin_address[INVERSE0]}),
        .write_data   (pin_write_data[INVERSE0]),
        .read_data    (read_data[INVERSE0]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[INVERSE0]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_inverse_bank1 (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[INVERSE1]),
        .write        (pin_write[INVERSE1]),
        .address      ({2'b00, pin_address[INVERSE1]}),
        .write_data   (pin_write_data[INVERSE1]),
        .read_data    (read_data[INVERSE1]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[INVERSE1]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_product_bank (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[PRODUCT]),
        .write        (pin_write[PRODUCT]),
        .address      ({2'b00, pin_address[PRODUCT]}),
        .write_data   (pin_write_data[PRODUCT]),
        .read_data    (read_data[PRODUCT]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[PRODUCT]),
        .scan_en      (scan_en)
    );

    sram_128x64 u_anchor_bank (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .enable       (pin_enable[ANCHOR]),
        .write        (pin_write[ANCHOR]),
        .address      ({2'b00, pin_address[ANCHOR]}),
        .write_data   (pin_write_data[ANCHOR]),
        .read_data    (read_data[ANCHOR]),
        .bist_enable  (bist_enable_q),
        .bist_clear   (bist_clear_q),
        .bist_write   (bist_write_q),
        .bist_read    (bist_read_q),
        .bist_address (bist_address_q),
        .bist_data    (bist_data_q),
        .bist_fail    (bank_fail[ANCHOR]),
        .scan_en      (scan_en)
    );

    always @(posedge core_clk) begin
        if (!reset_n) begin
            bist_fail <= 6'd0;
        end else begin
            bist_fail <= bank_fail;
        end
    end

    // READ DATA SELECT
    reg [63:0] left_data;
    reg [63:0] right_data;

    integer source;

    always @(*) begin
        left_data = 64'd0;
        right_data = 64'd0;
        for (source = 0; source < 6; source = source + 1) begin
            left_data = left_data | (read_data[source] & {64{term_bank_operand[source]}});
            right_data = right_data | (read_data[source] & {64{right_select[source]}});
        end
    end

    // OPERANDS AND LANES
    wire signed [35:0] entry0_sum_real;
    wire signed [35:0] entry0_sum_imag;
    wire signed [35:0] entry1_sum_real;
    wire signed [35:0] entry1_sum_imag;

    wire ring_load = term_valid_operand && (term_row_operand == 3'd0);

    generate
        if (LANES == 4) begin : g_four_lanes
            // Words 2c and 2c+1 of the right operand reach the ring together, from a delay
            // line that holds the words read at one a cycle.
            reg [63:0]  left_operand;
            reg [63:0]  right_delay [1:6];
            reg [127:0] ring [0:3];
            reg [63:0]  ring_low;
            reg [63:0]  ring_high;
            integer     position;

            always @(*) begin
                case (term_index_operand)
                    2'd0: {ring_high, ring_low} = {right_delay[5], right_delay[6]};
                    2'd1: {ring_high, ring_low} = {right_delay[3], right_delay[5]};
                    2'd2: {ring_high, ring_low} = {right_delay[2], right_delay[3]};
                    default: {ring_high, ring_low} = {right_data, right_delay[1]};
                endcase
            end

            always @(posedge operand_clk) begin
                left_operand <= left_data;
                right_delay[1] <= right_data;
                for (position = 2; position < 7; position = position + 1) begin
                    right_delay[position] <= right_delay[position - 1];
                end
                ring[0] <= ring_load ? {ring_high, ring_low} : ring[1];
                ring[1] <= ring[2];
                ring[2] <= ring[3];
                ring[3] <= ring[0];
            end

            wire signed [35:0] lane_sum_real [0:3];
            wire signed [35:0] lane_sum_imag [0:3];
            wire [3:0]         lane_valid;

            genvar lane;
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire lane_clk;

                clock_gate u_lane_gate (
                    .clk         (core_clk),
                    .enable      (lane_clock_enable),
                    .test_enable (scan_en),
                    .gated_clk   (lane_clk)
                );

                complex_mac u_mac (
                    .clk       (lane_clk),
                    .rst_n     (reset_n),
                    .first     (term_first_multiply),
                    .last      (term_last_multiply),
                    .a_real    (left_operand[32 * (lane / 2) +: 16]),
                    .a_imag    (left_operand[32 * (lane / 2) + 16 +: 16]),
                    .b_real    (ring[0][32 * lane +: 16]),
                    .b_imag    (ring[0][32 * lane + 16 +: 16]),
                    .sum_real  (lane_sum_real[lane]),
                    .sum_imag  (lane_sum_imag[lane]),
                    .sum_valid (lane_valid[lane])
                );
            end

            // Lanes 2 and 3 hold the odd terms of the same entries as lanes 0 and 1.
            reg signed [35:0] pair_sum0_real;
            reg signed [35:0] pair_sum0_imag;
            reg signed [35:0] pair_sum1_real;
            reg signed [35:0] pair_sum1_imag;

            always @(posedge result_clk) begin
                pair_sum0_real <= lane_sum_real[0] + lane_sum_real[2];
                pair_sum0_imag <= lane_sum_imag[0] + lane_sum_imag[2];
                pair_sum1_real <= lane_sum_real[1] + lane_sum_real[3];
                pair_sum1_imag <= lane_sum_imag[1] + lane_sum_imag[3];
            end

            assign entry0_sum_real = pair_sum0_real;
            assign entry0_sum_imag = pair_sum0_imag;
            assign entry1_sum_real = pair_sum1_real;
            assign entry1_sum_imag = pair_sum1_imag;
        end else begin : g_two_lanes
            // Word k of the right operand enters the ring as term k of the first row takes
            // it. Words 0 to 6 come one cycle late through right_delay, word 7 directly.
            reg [31:0] left_operand;
            reg [63:0] right_delay;
            reg [63:0] ring [0:7];
            integer    position;

            wire [63:0] ring_word = (term_index_operand == 3'd7) ? right_data : right_delay;

            always @(posedge operand_clk) begin
                left_operand <= term_index_operand[0] ? left_data[63:32] : left_data[31:0];
                right_delay <= right_data;
                ring[0] <= ring_load ? ring_word : ring[1];
                for (position = 1; position < 7; position = position + 1) begin
                    ring[position] <= ring[position + 1];
                end
                ring[7] <= ring[0];
            end

            wire [1:0] lane_valid;
            wire [1:0] lane_clk;

            clock_gate u_lane0_gate (
                .clk         (core_clk),
                .enable      (lane_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[0])
            );

            clock_gate u_lane1_gate (
                .clk         (core_clk),
                .enable      (lane_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[1])
            );

            complex_mac u_mac0 (
                .clk       (lane_clk[0]),
                .rst_n     (reset_n),
                .first     (term_first_multiply),
                .last      (term_last_multiply),
                .a_real    (left_operand[15:0]),
                .a_imag    (left_operand[31:16]),
                .b_real    (ring[0][15:0]),
                .b_imag    (ring[0][31:16]),
                .sum_real  (entry0_sum_real),
                .sum_imag  (entry0_sum_imag),
                .sum_valid (lane_valid[0])
            );

            complex_mac u_mac1 (
                .clk       (lane_clk[1]),
                .rst_n     (reset_n),
                .first     (term_first_multiply),
                .last      (term_last_multiply),
                .a_real    (left_operand[15:0]),
                .a_imag    (left_operand[31:16]),
                .b_real    (ring[0][47:32]),
                .b_imag    (ring[0][63:48]),
                .sum_real  (entry1_sum_real),
                .sum_imag  (entry1_sum_imag),
                .sum_valid (lane_valid[1])
            );
        end
    endgenerate

    // RESULT METADATA PIPELINE
    integer stage;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            result_valid <= {RESULT_DELAY{1'b0}};
        end else begin
            result_valid <= {result_valid[RESULT_DELAY-2:0], term_last_multiply};
        end
    end

    always @(posedge result_clk) begin
        result_row[0] <= term_row_multiply;
        result_order[0] <= term_order_multiply;
        for (stage = 1; stage < RESULT_DELAY; stage = stage + 1) begin
            result_row[stage] <= result_row[stage - 1];
            result_order[stage] <= result_order[stage - 1];
        end
        result_second <= {result_second[RESULT_DELAY-2:0], term_second_multiply};
        result_step <= {result_step[RESULT_DELAY-2:0], term_step_multiply};
    end

    // RENORMALIZE
    wire       renorm_second = result_second[RENORM_TAP];
    wire [2:0] renorm_row = result_row[RENORM_TAP];
    wire [1:0] renorm_pair = renorm_second ? ~result_order[RENORM_TAP] : result_order[RENORM_TAP];

    wire signed [6:0]  renorm_shift = renorm_second ? output_shift : residual_shift;
    wire signed [15:0] entry0_real;
    wire signed [15:0] entry0_imag;
    wire signed [15:0] entry1_real;
    wire signed [15:0] entry1_imag;

    renormalize u_renormalize0 (
        .clk         (result_clk),
        .sum_real    (entry0_sum_real),
        .sum_imag    (entry0_sum_imag),
        .shift       (renorm_shift),
        .residual    (~renorm_second),
        .diagonal    (renorm_row == {renorm_pair, 1'b0}),
        .entry_real  (entry0_real),
        .entry_imag  (entry0_imag)
    );

    renormalize u_renormalize1 (
        .clk         (result_clk),
        .sum_real    (entry1_sum_real),
        .sum_imag    (entry1_sum_imag),
        .shift       (renorm_shift),
        .residual    (~renorm_second),
        .diagonal    (renorm_row == {renorm_pair, 1'b1}),
        .entry_real  (entry1_real),
        .entry_imag  (entry1_imag)
    );

    wire [63:0] result_word = {entry1_imag, entry1_real, entry0_imag, entry0_real};

    // WRITE REGISTER AND OUTPUT
    // The last product's words leave on the output port as they are written.
    reg x_written;

    clock_gate u_write_gate (
        .clk         (core_clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // The gate's enable is the write strobe itself, so the register needs no enable of its own.
    always @(posedge write_clk) begin
        write_data <= result_word;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            x_written <= 1'b0;
            inv_out_valid <= 1'b0;
            inv_out_last <= 1'b0;
            inv_out_data <= 64'd0;
            inv_out_exponent <= 10'd0;
            inv_out_tone <= 12'd0;
        end else begin
            x_written <= write_valid && write_second;
            inv_out_valid <= write_valid && write_final;
            inv_out_last <= write_valid && write_final && (write_row == 3'd7) && (write_pair == 2'd0);
            if (write_valid && write_final) begin
                inv_out_data <= result_word;
                inv_out_exponent <= x_exponent;
                inv_out_tone <= slot_tone;
            end
        end
    end

    magnitude_track u_result_magnitude (
        .clk       (core_clk),
        .clear     (product_start && product[0]),
        .enable    (x_written),
        .word      (write_data),
        .magnitude (result_magnitude)
    );

    // ASSERTIONS
    // A product that another follows in the slot has its last result word read back at
    // most 14 cycles after its own last operand read.
    reg       loop_open_read;
    reg       loop_close_read;
    reg [4:0] loop_age;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            loop_open_read <= 1'b0;
            loop_close_read <= 1'b0;
        end else begin
            loop_open_read <= left_read && (left_index == LAST_LEFT_INDEX) && !last_product;
            loop_close_read <= right_read && (right_order == 2'd0) && (right_word == 3'd7) && (product != 2'd0);
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            loop_age <= 5'd0;
        end else if (loop_open_read) begin
            loop_age <= 5'd1;
        end else if (loop_close_read) begin
            loop_age <= 5'd0;
        end else if (loop_age != 5'd0 && loop_age != 5'd31) begin
            loop_age <= loop_age + 5'd1;
        end
    end

    product_loop_read: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1) loop_close_read |-> (loop_age != 5'd0));
    product_loop_length: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1) loop_age <= 5'd14);

    // A result word is written in its product's order, column pair by column pair, and is
    // read only once its position lies below the count of words written.
    reg       result_first_write;
    reg [5:0] written_count [INVERSE0:PRODUCT];

    always @(posedge core_clk) begin
        if (!reset_n) begin
            result_first_write <= 1'b0;
        end else begin
            result_first_write <= write_valid && (write_order == 2'd0) && (write_row == 3'd0);
        end
    end

    integer result_bank;

    always @(posedge core_clk) begin
        for (result_bank = INVERSE0; result_bank <= PRODUCT; result_bank = result_bank + 1) begin
            if (!reset_n) begin
                written_count[result_bank] <= 6'd0;
            end else if (bank_write[result_bank]) begin
                written_count[result_bank] <= result_first_write ? 6'd1 : written_count[result_bank] + 6'd1;
            end
        end
    end

    wire [4:0] product_position = {bank_address[PRODUCT][1:0], bank_address[PRODUCT][4:2]};
    wire [4:0] inverse0_position = {~bank_address[INVERSE0][1:0], bank_address[INVERSE0][4:2]};
    wire [4:0] inverse1_position = {~bank_address[INVERSE1][1:0], bank_address[INVERSE1][4:2]};

    product_read_after_write: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1)
        (bank_enable[PRODUCT] && !bank_write[PRODUCT]) |-> ({1'b0, product_position} < written_count[PRODUCT]));
    inverse0_read_after_write: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1)
        (bank_enable[INVERSE0] && !bank_write[INVERSE0]) |-> ({1'b0, inverse0_position} < written_count[INVERSE0]));
    inverse1_read_after_write: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1)
        (bank_enable[INVERSE1] && !bank_write[INVERSE1]) |-> ({1'b0, inverse1_position} < written_count[INVERSE1]));

    // A bank takes one access a cycle, and a slot starts only once the last one has ended.
    bank_single_access: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1) (read_request & write_request) == 6'd0);
    gram_fill_apart: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1)
        !(gram_fill0 && bank_enable[GRAM0]) && !(gram_fill1 && bank_enable[GRAM1]));
    anchor_fill_apart: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1) !(anchor_valid_q && bank_enable[ANCHOR]));
    slot_start_idle: assert property (@(posedge core_clk) disable iff (checks_armed !== 1'b1) !(slot_start_q && running));

endmodule
