// Accumulator shift and result exponent of a product, from its operands' exponents.
module product_exponent (
    input                    second,           // 0: product 1 (2I - AX), 1: product 2 (XR)
    input      signed [7:0]  gram_exponent,    // Ea
    input      signed [9:0]  x_exponent,       // Ex
    input             [15:0] x_magnitude,      // M, or any word with the same leading one
    output reg signed [6:0]  shift,            // s, clamped to -16..40
    output reg signed [9:0]  result_exponent   // Ex' of product 2, Ex for product 1
);

    // PRODUCT 1
    // s1 = 16 - (Ea + Ex) needs no saturation of its own, because the clamp covers both ends.
    wire signed [11:0] residual_shift = 12'sd16 - $signed({{4{gram_exponent[7]}}, gram_exponent}) - $signed({{2{x_exponent[9]}}, x_exponent});

    reg signed [6:0] residual_shift_clamped;

    always @(*) begin
        if (residual_shift < -12'sd16) begin
            residual_shift_clamped = -7'sd16;
        end else if (residual_shift > 12'sd40) begin
            residual_shift_clamped = 7'sd40;
        end else begin
            residual_shift_clamped = residual_shift[6:0];
        end
    end

    // PRODUCT 2
    // h = floor(log2 M) - 13, or 0 for M = 0.
    reg [3:0] leading_one;
    integer bit_index;

    always @(*) begin
        leading_one = 4'd13;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            if (x_magnitude[bit_index]) begin
                leading_one = bit_index[3:0];
            end
        end
    end

    wire signed [10:0] headroom = $signed({7'b0, leading_one}) - 11'sd13;
    wire signed [10:0] exponent_sum = $signed({x_exponent[9], x_exponent}) + headroom;

    reg signed [9:0] output_exponent;

    always @(*) begin
        if (exponent_sum > 11'sd511) begin
            output_exponent = 10'sd511;
        end else if (exponent_sum < -11'sd512) begin
            output_exponent = -10'sd512;
        end else begin
            output_exponent = exponent_sum[9:0];
        end
    end

    wire signed [10:0] output_shift = 11'sd14 + $signed({output_exponent[9], output_exponent}) - $signed({x_exponent[9], x_exponent});

    // SELECT
    always @(*) begin
        if (second) begin
            shift = output_shift[6:0];
            result_exponent = output_exponent;
        end else begin
            shift = residual_shift_clamped;
            result_exponent = x_exponent;
        end
    end

endmodule
