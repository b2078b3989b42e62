// Enable for a unit's simulation checks, set once its reset has been seen.
module check_arm (
    input  clk,
    input  rst_n,
    output armed
);

    // A known word loaded by reset, so that no random or all-ones start state arms the checks
    // before reset has acted. Only assertions read it, so synthesis removes it.
    localparam [15:0] SIGNATURE = 16'hA5C3;

    reg [15:0] seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen <= SIGNATURE;
        end
    end

    assign armed = rst_n & (seen == SIGNATURE);

endmodule
