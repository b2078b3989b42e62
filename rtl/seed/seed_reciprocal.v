// Reciprocal of the trace by table and two Newton iterations, with a serial multiplier.
module seed_reciprocal (
    input                    clk,
    input                    rst_n,

    input                    start,
    input      signed [18:0] trace,
    input      signed [7:0]  gram_exponent,

    output reg               done,
    output reg        [14:0] y,
    output reg signed [9:0]  start_exponent,       // Ex0 = 15 - L - Ea

    input                    scan_en
);

    localparam STATE_IDLE       = 3'd0;
    localparam STATE_NORMALIZE  = 3'd1;
    localparam STATE_ALIGN      = 3'd2;
    localparam STATE_LOOKUP     = 3'd3;
    localparam STATE_ERROR      = 3'd4;            // e = f * y
    localparam STATE_CORRECTION = 3'd5;            // d = rnd(2^30 - e, 15)
    localparam STATE_UPDATE     = 3'd6;            // y * d
    localparam STATE_LIMIT      = 3'd7;            // y = min(rnd(y * d, 14), 32767)

    reg [2:0]  state;
    reg [17:0] magnitude;
    reg [4:0]  level;                              // L = floor(log2 t)
    reg [14:0] normalized;                         // f, leading one at bit 14
    reg        second_iteration;

    // NORMALIZE
    // f = t * 2^(14 - L) with the bits below the point dropped, taken here as the
    // top 15 bits of t shifted up to bit 17.
    function [4:0] leading_one;
        input [17:0] value;
        integer position;
        begin
            leading_one = 5'd0;
            for (position = 1; position < 18; position = position + 1) begin
                if (value[position]) begin
                    leading_one = position[4:0];
                end
            end
        end
    endfunction

    wire        [17:0] aligned = magnitude << (5'd17 - level);
    wire signed [9:0]  level_signed = {5'd0, level};
    wire signed [9:0]  gram_exponent_wide = {{2{gram_exponent[7]}}, gram_exponent};

    // START TABLE
    function [14:0] table_value;
        input [3:0] index;
        begin
            case (index)
                4'd0:  table_value = 15'd31775;
                4'd1:  table_value = 15'd29959;
                4'd2:  table_value = 15'd28340;
                4'd3:  table_value = 15'd26887;
                4'd4:  table_value = 15'd25575;
                4'd5:  table_value = 15'd24385;
                4'd6:  table_value = 15'd23302;
                4'd7:  table_value = 15'd22310;
                4'd8:  table_value = 15'd21400;
                4'd9:  table_value = 15'd20560;
                4'd10: table_value = 15'd19784;
                4'd11: table_value = 15'd19065;
                4'd12: table_value = 15'd18396;
                4'd13: table_value = 15'd17772;
                4'd14: table_value = 15'd17190;
                default: table_value = 15'd16644;
            endcase
        end
    endfunction

    // SERIAL MULTIPLIER
    // Sixteen add-and-shift cycles per product. The multiplier operand sits in the
    // low half of the product register and leaves it one bit a cycle.
    reg  [31:0] product;
    reg  [15:0] multiplicand;
    reg  [3:0]  count;
    wire [15:0] addend = product[0] ? multiplicand : 16'd0;
    wire [16:0] partial_sum = {1'b0, product[31:16]} + {1'b0, addend};
    wire [31:0] next_product = {partial_sum, product[15:1]};

    // ITERATION
    wire [30:0] error_complement = 31'h40000000 - {1'b0, product[29:0]} + 31'h4000;
    wire [15:0] correction = error_complement[30:15];
    wire [30:0] rounded_update = product[30:0] + 31'h2000;
    wire [14:0] updated = (rounded_update[30:29] != 2'd0) ? 15'h7fff : rounded_update[28:14];

    // CLOCK GATE
    // The unit runs for a few dozen cycles per matrix. Its enable covers the start, the
    // done pulse and reset, and in the idle state magnitude still takes the trace at start.
    wire reciprocal_clock_enable = start | (state != STATE_IDLE) | done | ~rst_n;
    wire reciprocal_clk;

    clock_gate u_reciprocal_gate (
        .clk         (clk),
        .enable      (reciprocal_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (reciprocal_clk)
    );

    // SEQUENCE
    always @(posedge reciprocal_clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            done <= 1'b0;
            second_iteration <= 1'b0;
            count <= 4'd0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_NORMALIZE;
                    end
                end
                STATE_NORMALIZE: begin
                    state <= STATE_ALIGN;
                end
                STATE_ALIGN: begin
                    state <= STATE_LOOKUP;
                end
                STATE_LOOKUP: begin
                    state <= STATE_ERROR;
                    second_iteration <= 1'b0;
                    count <= 4'd0;
                end
                STATE_ERROR: begin
                    count <= count + 4'd1;
                    if (count == 4'd15) begin
                        state <= STATE_CORRECTION;
                    end
                end
                STATE_CORRECTION: begin
                    state <= STATE_UPDATE;
                end
                STATE_UPDATE: begin
                    count <= count + 4'd1;
                    if (count == 4'd15) begin
                        state <= STATE_LIMIT;
                    end
                end
                default: begin
                    second_iteration <= 1'b1;
                    if (second_iteration) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                    end else begin
                        state <= STATE_ERROR;
                    end
                end
            endcase
        end
    end

    // DATAPATH
    always @(posedge reciprocal_clk) begin
        case (state)
            STATE_IDLE: begin
                if (trace[18] || trace == 19'd0) begin
                    magnitude <= 18'd1;
                end else begin
                    magnitude <= trace[17:0];
                end
            end
            STATE_NORMALIZE: begin
                level <= leading_one(magnitude);
            end
            STATE_ALIGN: begin
                normalized <= aligned[17:3];
                start_exponent <= 10'sd15 - level_signed - gram_exponent_wide;
            end
            STATE_LOOKUP: begin
                y <= table_value(normalized[13:10]);
                product <= {17'd0, table_value(normalized[13:10])};
                multiplicand <= {1'b0, normalized};
            end
            STATE_CORRECTION: begin
                product <= {16'd0, correction};
                multiplicand <= {1'b0, y};
            end
            STATE_LIMIT: begin
                y <= updated;
                product <= {17'd0, updated};
                multiplicand <= {1'b0, normalized};
            end
            default: begin
                product <= next_product;
            end
        endcase
    end

endmodule
