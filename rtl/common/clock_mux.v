// Static clock select between the functional and the test clock.
module clock_mux (
    input  clk_functional,
    input  clk_test,
    input  select_test,
    output clk_out
);

    assign clk_out = select_test ? clk_test : clk_functional;

endmodule
