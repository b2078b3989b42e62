// Result word assembly of the seed's products.
module seed_writer (
    input             clk,
    input             rst_n,

    input             product_start,
    input             ascending,               // column pairs 0 to 3

    // LANE OUTPUT SIDE
    input             entry_valid,
    output            diagonal,                // entry at the lane output is (i, i)

    // RENORMALIZE OUTPUT SIDE
    input      [15:0] result_re,
    input      [15:0] result_im,

    output reg        word_valid,
    output reg        word_last,
    output reg [4:0]  word_address,            // row i, pair p
    output reg [63:0] word_data
);

    // RENORMALIZE LATENCY
    reg [1:0] result_stage;
    wire      result_valid = result_stage[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            result_stage <= 2'b00;
        end else begin
            result_stage <= {result_stage[0], entry_valid};
        end
    end

    // ENTRY ORDER
    // Both counters run through pair, row and half in issue order, one for the
    // entries leaving the lane and one for the results leaving the renormalize stage.
    reg [5:0] lane_entry;
    reg [5:0] result_entry;

    always @(posedge clk) begin
        if (!rst_n || product_start) begin
            lane_entry <= 6'd0;
            result_entry <= 6'd0;
        end else begin
            if (entry_valid) begin
                lane_entry <= lane_entry + 6'd1;
            end
            if (result_valid) begin
                result_entry <= result_entry + 6'd1;
            end
        end
    end

    wire [1:0] lane_pair = ascending ? lane_entry[5:4] : ~lane_entry[5:4];
    wire [1:0] result_pair = ascending ? result_entry[5:4] : ~result_entry[5:4];

    assign diagonal = (lane_entry[3:1] == {lane_pair, lane_entry[0]});

    // WORD ASSEMBLY
    reg [31:0] low_entry;

    always @(posedge clk) begin
        if (result_valid && !result_entry[0]) begin
            low_entry <= {result_im, result_re};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_last <= 1'b0;
        end else begin
            word_valid <= result_valid & result_entry[0];
            word_last <= result_valid & (&result_entry);
        end
    end

    always @(posedge clk) begin
        if (result_valid && result_entry[0]) begin
            word_address <= {result_entry[3:1], result_pair};
            word_data <= {result_im, result_re, low_entry};
        end
    end

endmodule
