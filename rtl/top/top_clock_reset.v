// Test clock selection, reset synchronizers and the registered reset for the partitions.
module top_clock_reset (
    input      core_clk,
    input      apb_clk,
    input      scan_clk,
    input      test_mode,
    input      core_rst_n,
    input      apb_rst_n,

    output     core_clock,
    output     apb_clock,
    output     core_reset_n,        // core domain, cleared by either reset
    output     apb_reset_n,
    output     core_reset_seen_n,   // core reset as seen in the APB domain
    output     west_gate_n,         // gram_ready gate
    output     east_gate_n,         // inv_valid gate
    output     apb_gate_n,          // apb_pready gate
    output     reset_pins_n,        // raw reset pins for the start write gate, 1 in test mode
    output reg partition_reset_n
);

    // CLOCK SELECTION
    clock_mux u_core_clock_mux (
        .clk_functional (core_clk),
        .clk_test       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (core_clock)
    );

    clock_mux u_apb_clock_mux (
        .clk_functional (apb_clk),
        .clk_test       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (apb_clock)
    );

    // RESET SYNCHRONIZERS
    wire either_reset_n;
    wire core_sync_n;
    wire apb_sync_n;
    wire core_seen_sync_n;

    assign either_reset_n = core_rst_n & apb_rst_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clock),
        .async_rst_n (either_reset_n),
        .sync_rst_n  (core_sync_n)
    );

    reset_sync u_apb_reset_sync (
        .clk         (apb_clock),
        .async_rst_n (apb_rst_n),
        .sync_rst_n  (apb_sync_n)
    );

    // The APB domain follows the core synchronizer output, so that it sees an APB reset and a core reset alike.
    reset_sync u_core_reset_seen_sync (
        .clk         (apb_clock),
        .async_rst_n (core_sync_n),
        .sync_rst_n  (core_seen_sync_n)
    );

    // HANDSHAKE GATES
    // Each gate falls with the raw reset pins, on a path that the constraints bound from pin to port,
    // and stays low until its synchronizer copy has released. In test mode the raw term is held off,
    // so no reset pin reaches an output port. The west and east ports are about 400 um apart, so each
    // has its own synchronizer copy beside its output register, without the test bypass, whose delay
    // would fall on the port paths. A copy may release a cycle apart from the domain reset, which is
    // harmless because the handshake registers stay low until a carrier starts.
    wire west_sync_n;
    wire east_sync_n;

    reset_sync u_west_gate_sync (
        .clk         (core_clock),
        .async_rst_n (either_reset_n),
        .sync_rst_n  (west_sync_n)
    );

    reset_sync u_east_gate_sync (
        .clk         (core_clock),
        .async_rst_n (either_reset_n),
        .sync_rst_n  (east_sync_n)
    );

    assign west_gate_n = west_sync_n & (either_reset_n | test_mode);
    assign east_gate_n = east_sync_n & (either_reset_n | test_mode);
    assign apb_gate_n = apb_sync_n & (apb_rst_n | test_mode);
    assign reset_pins_n = either_reset_n | test_mode;

    // TEST MODE BYPASS
    reset_bypass u_core_reset_bypass (
        .reset_synchronized_n (core_sync_n),
        .reset_raw_n          (core_rst_n),
        .select_test          (test_mode),
        .reset_out_n          (core_reset_n)
    );

    reset_bypass u_apb_reset_bypass (
        .reset_synchronized_n (apb_sync_n),
        .reset_raw_n          (apb_rst_n),
        .select_test          (test_mode),
        .reset_out_n          (apb_reset_n)
    );

    reset_bypass u_core_seen_bypass (
        .reset_synchronized_n (core_seen_sync_n),
        .reset_raw_n          (core_rst_n),
        .select_test          (test_mode),
        .reset_out_n          (core_reset_seen_n)
    );

    // PARTITION RESET COPY
    always @(posedge core_clock) begin
        partition_reset_n <= core_reset_n;
    end

endmodule
