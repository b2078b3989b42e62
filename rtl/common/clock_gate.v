// Integrated clock gate from the kit, instanced by hand for a register group.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,          // scan_en, opens the gate for shift
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
