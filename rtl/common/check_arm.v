// Enable for a unit's simulation checks, set once its reset has been seen.
module check_arm (
    input  clk,
    input  rst_n,
    output armed
);

    // Sixteen reset cycles in a row shift in an alternating word. No random or all-ones start
    // state holds one, and a short pulse at power-up, before reset proper has reached the unit,
    // can't complete one. The case compare also resolves an unknown start in four-state
    // simulation. Only assertions read it, so synthesis removes it.
    localparam [15:0] ALTERNATING = 16'hAAAA;

    reg [15:0] seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            seen <= {seen[14:0], seen[0] !== 1'b1};
        end
    end

    assign armed = rst_n & ((seen == ALTERNATING) | (seen == ~ALTERNATING));

endmodule
