// Integrated clock gate from the kit that drives one SRAM clock pin.
module macro_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,          // scan_en, opens the gate for shift
    output gated_clk
);

    // An SRAM clock pin loads its gate with 25 fF, which the x1 cell of the register
    // groups drives with about 170 ps of delay at SS. The x5 SLVT cell takes about 40 ps,
    // close to a leaf buffer, so the macro stays near the arrival of its registers.
    ICGx5_ASAP7_75t_SL u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
