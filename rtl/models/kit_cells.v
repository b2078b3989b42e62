// Zero-delay models of the kit cells that the RTL places, written from their Liberty functions.

module INVx1_ASAP7_75t_R (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule

module AO22x1_ASAP7_75t_R (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO22x2_ASAP7_75t_R (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // The latch follows ENA or SE while CLK is low and holds while it is high.
    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule

module ICGx5_ASAP7_75t_SL (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // The latch follows ENA or SE while CLK is low and holds while it is high.
    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
