// Leading magnitude of the mantissas written into a matrix.
module magnitude_track (
    input             clk,
    input             clear,       // a new matrix starts
    input             enable,      // a word is written
    input      [63:0] word,
    output reg [15:0] magnitude    // OR of every |m|, whose leading one is that of M
);

    // MAGNITUDES
    // |-32768| is 32768, which the unsigned 16-bit negation gives.
    wire [15:0] magnitude0 = word[15] ? (~word[15:0] + 16'd1) : word[15:0];
    wire [15:0] magnitude1 = word[31] ? (~word[31:16] + 16'd1) : word[31:16];
    wire [15:0] magnitude2 = word[47] ? (~word[47:32] + 16'd1) : word[47:32];
    wire [15:0] magnitude3 = word[63] ? (~word[63:48] + 16'd1) : word[63:48];

    wire [15:0] word_magnitude = magnitude0 | magnitude1 | magnitude2 | magnitude3;

    // ACCUMULATION
    always @(posedge clk) begin
        if (enable) begin
            magnitude <= (clear ? 16'd0 : magnitude) | word_magnitude;
        end else if (clear) begin
            magnitude <= 16'd0;
        end
    end

endmodule
