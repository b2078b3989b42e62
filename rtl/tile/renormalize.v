// Shift, round and saturation of one accumulated complex entry to 16-bit mantissas.
module renormalize (
    input                    clk,
    input      signed [35:0] sum_real,
    input      signed [35:0] sum_imag,
    input      signed [6:0]  shift,          // s, clamped to -16..40
    input                    residual,       // form 2I - P of product 1
    input                    diagonal,       // entry on the diagonal
    output reg signed [15:0] entry_real,
    output reg signed [15:0] entry_imag
);

    // SHIFT AND CLAMP
    // q = floor(v * 2^(1 - s)) clamped to 19 bits; rnd(v, s) is then floor((q + 1) / 2).
    // The clamp changes no saturated 16-bit result, with or without the residual.
    wire [5:0] distance = shift[5:0] + 6'd16;

    wire signed [52:0] real_wide = {sum_real, 17'b0};
    wire signed [52:0] imag_wide = {sum_imag, 17'b0};
    wire signed [52:0] real_shifted = real_wide >>> distance;
    wire signed [52:0] imag_shifted = imag_wide >>> distance;

    wire real_fits = (real_shifted[52:18] == {35{real_shifted[18]}});
    wire imag_fits = (imag_shifted[52:18] == {35{imag_shifted[18]}});

    wire [18:0] real_clamped = real_fits ? real_shifted[18:0] : {real_shifted[52], {18{~real_shifted[52]}}};
    wire [18:0] imag_clamped = imag_fits ? imag_shifted[18:0] : {imag_shifted[52], {18{~imag_shifted[52]}}};

    // The residual negates by inversion here and takes the +1 in the rounding add.
    reg [18:0] real_half;
    reg [18:0] imag_half;
    reg        real_identity;

    always @(posedge clk) begin
        real_half <= residual ? ~real_clamped : real_clamped;
        imag_half <= residual ? ~imag_clamped : imag_clamped;
        real_identity <= residual & diagonal;
    end

    // ROUND AND SATURATE
    // (y + 1 + 2^16 * identity) / 2 rounds and adds 32768 for the diagonal of 2I.
    wire [19:0] real_addend = {3'b000, real_identity, 15'b0, 1'b1};
    wire [19:0] real_total = {real_half[18], real_half} + real_addend;
    wire [19:0] imag_total = {imag_half[18], imag_half} + 20'd1;

    wire [18:0] real_rounded = real_total[19:1];
    wire [18:0] imag_rounded = imag_total[19:1];

    wire real_in_range = (real_rounded[18:15] == {4{real_rounded[15]}});
    wire imag_in_range = (imag_rounded[18:15] == {4{imag_rounded[15]}});

    always @(posedge clk) begin
        if (real_in_range) begin
            entry_real <= real_rounded[15:0];
        end else begin
            entry_real <= {real_rounded[18], {15{~real_rounded[18]}}};
        end
        if (imag_in_range) begin
            entry_imag <= imag_rounded[15:0];
        end else begin
            entry_imag <= {imag_rounded[18], {15{~imag_rounded[18]}}};
        end
    end

endmodule
