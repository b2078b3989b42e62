// Two-stage synchronizer for a level from another clock domain.
module sync_2ff (
    input      clk,
    input      rst_n,
    input      data_in,
    output reg data_out
);

    reg stage1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            data_out <= 1'b0;
        end else begin
            stage1 <= data_in;
            data_out <= stage1;
        end
    end

endmodule
