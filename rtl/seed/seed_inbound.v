// Fill state and exponents of the four seed copies in the inbound bank.
module seed_inbound (
    input             clk,
    input             rst_n,

    input             word_valid,
    input      [6:0]  word_index,              // tile, beat
    input      [7:0]  word_exponent,
    input             release_bank,

    output     [3:0]  matrix_ready,
    output     [31:0] matrix_exponents
);

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_matrix
            reg  [5:0] count;
            reg  [7:0] exponent;
            wire       hit = word_valid & (word_index[6:5] == tile);

            always @(posedge clk) begin
                if (!rst_n || release_bank) begin
                    count <= 6'd0;
                end else if (hit) begin
                    count <= count + 6'd1;
                end
            end

            always @(posedge clk) begin
                if (hit) begin
                    exponent <= word_exponent;
                end
            end

            assign matrix_ready[tile] = count[5];
            assign matrix_exponents[8 * tile +: 8] = exponent;
        end
    endgenerate

endmodule
