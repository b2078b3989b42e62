// Test-mode bypass that hands a register reset from its synchronizer to the raw reset port.
module reset_bypass (
    input  reset_synchronized_n,
    input  reset_raw_n,
    input  select_test,
    output reset_out_n
);

    // A ?: here becomes OA222 with a consensus term (raw AND synchronized), which keeps
    // the raw reset on the registers in functional mode beyond the reach of case analysis.
    // An AO22 fed by the select and its complement has no such term. Both cells are kept
    // through synthesis and layout.
    wire select_functional;

    (* keep *)
    INVx1_ASAP7_75t_R u_select_invert (
        .A (select_test),
        .Y (select_functional)
    );

    (* keep *)
    AO22x1_ASAP7_75t_R u_and_or (
        .A1 (reset_raw_n),
        .A2 (select_test),
        .B1 (reset_synchronized_n),
        .B2 (select_functional),
        .Y  (reset_out_n)
    );

endmodule
