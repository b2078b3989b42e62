// Complex multiply-accumulate lane with the 16x16 multiplies split over three stages.
module complex_mac (
    input                    clk,
    input                    rst_n,
    input                    first,          // term opens a new sum
    input                    last,           // term closes the sum
    input      signed [15:0] a_real,
    input      signed [15:0] a_imag,
    input      signed [15:0] b_real,
    input      signed [15:0] b_imag,
    output reg signed [35:0] sum_real,
    output reg signed [35:0] sum_imag,
    output reg               sum_valid       // sum holds a closed sum
);

    // CONTROL PIPELINE
    reg [2:0] first_stage;
    reg [2:0] last_stage;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_stage <= 3'b000;
            last_stage <= 3'b000;
            sum_valid <= 1'b0;
        end else begin
            first_stage <= {first_stage[1:0], first};
            last_stage <= {last_stage[1:0], last};
            sum_valid <= last_stage[2];
        end
    end

    // PARTIAL PRODUCTS
    // Each 16x16 product is taken as two 16x8 halves: b[7:0] unsigned and b[15:8] signed.
    wire signed [8:0]  b_real_low = $signed({1'b0, b_real[7:0]});
    wire signed [7:0]  b_real_high = b_real[15:8];
    wire signed [8:0]  b_imag_low = $signed({1'b0, b_imag[7:0]});
    wire signed [7:0]  b_imag_high = b_imag[15:8];

    wire signed [24:0] real_real_low_full = a_real * b_real_low;
    wire signed [23:0] real_real_high_full = a_real * b_real_high;
    wire signed [24:0] imag_imag_low_full = a_imag * b_imag_low;
    wire signed [23:0] imag_imag_high_full = a_imag * b_imag_high;
    wire signed [24:0] real_imag_low_full = a_real * b_imag_low;
    wire signed [23:0] real_imag_high_full = a_real * b_imag_high;
    wire signed [24:0] imag_real_low_full = a_imag * b_real_low;
    wire signed [23:0] imag_real_high_full = a_imag * b_real_high;

    reg signed [23:0] real_real_low;
    reg signed [23:0] real_real_high;
    reg signed [23:0] imag_imag_low;
    reg signed [23:0] imag_imag_high;
    reg signed [23:0] real_imag_low;
    reg signed [23:0] real_imag_high;
    reg signed [23:0] imag_real_low;
    reg signed [23:0] imag_real_high;

    always @(posedge clk) begin
        real_real_low <= real_real_low_full[23:0];
        real_real_high <= real_real_high_full;
        imag_imag_low <= imag_imag_low_full[23:0];
        imag_imag_high <= imag_imag_high_full;
        real_imag_low <= real_imag_low_full[23:0];
        real_imag_high <= real_imag_high_full;
        imag_real_low <= imag_real_low_full[23:0];
        imag_real_high <= imag_real_high_full;
    end

    // COMPRESSION
    // Four 33-bit terms per part go through two carry-save levels. The real part subtracts
    // two of them as inverted terms, and the two missing ones enter as carry-in bits.
    wire [32:0] real_term0 = {{9{real_real_low[23]}}, real_real_low};
    wire [32:0] real_term1 = {real_real_high[23], real_real_high, 8'b0};
    wire [32:0] real_term2 = ~{{9{imag_imag_low[23]}}, imag_imag_low};
    wire [32:0] real_term3 = ~{imag_imag_high[23], imag_imag_high, 8'b0};

    wire [32:0] real_sum1 = real_term0 ^ real_term1 ^ real_term2;
    wire [32:0] real_majority1 = (real_term0 & real_term1) | (real_term0 & real_term2) | (real_term1 & real_term2);
    wire [32:0] real_carry1 = {real_majority1[31:0], 1'b1};
    wire [32:0] real_sum2 = real_sum1 ^ real_carry1 ^ real_term3;
    wire [32:0] real_majority2 = (real_sum1 & real_carry1) | (real_sum1 & real_term3) | (real_carry1 & real_term3);
    wire [32:0] real_carry2 = {real_majority2[31:0], 1'b1};

    wire [32:0] imag_term0 = {{9{real_imag_low[23]}}, real_imag_low};
    wire [32:0] imag_term1 = {real_imag_high[23], real_imag_high, 8'b0};
    wire [32:0] imag_term2 = {{9{imag_real_low[23]}}, imag_real_low};
    wire [32:0] imag_term3 = {imag_real_high[23], imag_real_high, 8'b0};

    wire [32:0] imag_sum1 = imag_term0 ^ imag_term1 ^ imag_term2;
    wire [32:0] imag_majority1 = (imag_term0 & imag_term1) | (imag_term0 & imag_term2) | (imag_term1 & imag_term2);
    wire [32:0] imag_carry1 = {imag_majority1[31:0], 1'b0};
    wire [32:0] imag_sum2 = imag_sum1 ^ imag_carry1 ^ imag_term3;
    wire [32:0] imag_majority2 = (imag_sum1 & imag_carry1) | (imag_sum1 & imag_term3) | (imag_carry1 & imag_term3);
    wire [32:0] imag_carry2 = {imag_majority2[31:0], 1'b0};

    reg [32:0] real_save;
    reg [32:0] real_carry;
    reg [32:0] imag_save;
    reg [32:0] imag_carry;

    always @(posedge clk) begin
        real_save <= real_sum2;
        real_carry <= real_carry2;
        imag_save <= imag_sum2;
        imag_carry <= imag_carry2;
    end

    // FINAL ADD
    reg signed [32:0] product_real;
    reg signed [32:0] product_imag;

    always @(posedge clk) begin
        product_real <= real_save + real_carry;
        product_imag <= imag_save + imag_carry;
    end

    // ACCUMULATE
    wire signed [35:0] product_real_wide = {{3{product_real[32]}}, product_real};
    wire signed [35:0] product_imag_wide = {{3{product_imag[32]}}, product_imag};

    always @(posedge clk) begin
        if (first_stage[2]) begin
            sum_real <= product_real_wide;
            sum_imag <= product_imag_wide;
        end else begin
            sum_real <= sum_real + product_real_wide;
            sum_imag <= sum_imag + product_imag_wide;
        end
    end

endmodule
