// Static clock select between the functional and the test clock.
module clock_mux (
    input  clk_functional,
    input  clk_test,
    input  select_test,
    output clk_out
);

    // The kit has no 2:1 mux, and synthesis builds a ?: as OA222 with a consensus
    // term that passes both clocks whatever the select holds. An AO22 fed by the select
    // and its complement has no such term, so case analysis on select_test cuts the
    // unselected clock. Both cells are kept through synthesis and layout.
    wire select_functional;

    (* keep *)
    INVx1_ASAP7_75t_R u_select_invert (
        .A (select_test),
        .Y (select_functional)
    );

    (* keep *)
    AO22x2_ASAP7_75t_R u_and_or (
        .A1 (clk_test),
        .A2 (select_test),
        .B1 (clk_functional),
        .B2 (select_functional),
        .Y  (clk_out)
    );

endmodule
