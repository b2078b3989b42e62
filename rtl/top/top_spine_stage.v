// One pipeline register stage in the spine, placed beside a column of tiles.
module top_spine_stage #(
    parameter CONTROL_WIDTH = 1,
    parameter DATA_WIDTH = 1
) (
    input                          clk,
    input                          rst_n,
    input      [CONTROL_WIDTH-1:0] control_in,
    input      [DATA_WIDTH-1:0]    data_in,
    output reg [CONTROL_WIDTH-1:0] control_out,
    output reg [DATA_WIDTH-1:0]    data_out
);

    always @(posedge clk) begin
        if (!rst_n) begin
            control_out <= {CONTROL_WIDTH{1'b0}};
        end else begin
            control_out <= control_in;
        end
    end

    always @(posedge clk) begin
        data_out <= data_in;
    end

endmodule
