// MBIST collar of one SRAM macro: pin mux, read data register and sticky compare.
module bist_collar #(
    parameter ADDRESS_BITS = 7
) (
    input                         clk,
    input                         rst_n,

    // FUNCTIONAL SIDE
    input                         enable,
    input                         write,
    input      [ADDRESS_BITS-1:0] address,
    input      [63:0]             write_data,
    output reg [63:0]             read_data,

    // BIST SIDE
    input                         bist_enable,
    input                         bist_clear,
    input                         bist_write,
    input                         bist_read,
    input      [7:0]              bist_address,
    input                         bist_data,
    output reg                    fail,

    // MACRO PINS
    output                        macro_ce,
    output                        macro_we,
    output     [ADDRESS_BITS-1:0] macro_address,
    output     [63:0]             macro_write_data,
    input      [63:0]             macro_read_data,

    // SCAN
    input                         scan_en
);

    // A 128-word macro ignores the upper half of the BIST address range.
    wire bist_in_range;

    generate
        if (ADDRESS_BITS >= 8) begin : g_full_range
            assign bist_in_range = 1'b1;
        end else begin : g_half_range
            assign bist_in_range = ~(|bist_address[7:ADDRESS_BITS]);
        end
    endgenerate

    // PIN MUX
    assign macro_ce = bist_enable ? ((bist_write | bist_read) & bist_in_range) : enable;
    assign macro_we = bist_enable ? bist_write : write;
    assign macro_address = bist_enable ? bist_address[ADDRESS_BITS-1:0] : address;
    assign macro_write_data = bist_enable ? {64{bist_data}} : write_data;

    // READ DATA REGISTER
    reg read_issued;
    reg bist_read_issued;
    reg bist_expect_issued;
    reg bist_expected_bit;

    // The read data and compare registers are clocked for a functional read, through every
    // MBIST cycle and its compare, and during reset.
    wire collar_clock_enable = read_issued | bist_enable | bist_clear | bist_read_issued | bist_expect_issued | ~rst_n;
    wire collar_clk;

    clock_gate u_collar_gate (
        .clk         (clk),
        .enable      (collar_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (collar_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= macro_ce & ~macro_we;
        end
    end

    always @(posedge collar_clk) begin
        if (read_issued) begin
            read_data <= macro_read_data;
        end
    end

    // COMPARE
    always @(posedge collar_clk) begin
        if (!rst_n) begin
            bist_read_issued <= 1'b0;
            bist_expect_issued <= 1'b0;
            bist_expected_bit <= 1'b0;
        end else begin
            bist_read_issued <= bist_enable & bist_read & bist_in_range;
            bist_expect_issued <= bist_read_issued;
            bist_expected_bit <= bist_data;
        end
    end

    reg bist_expected_late;

    always @(posedge collar_clk) begin
        bist_expected_late <= bist_expected_bit;
    end

    always @(posedge collar_clk) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (bist_expect_issued && (read_data != {64{bist_expected_late}})) begin
            fail <= 1'b1;
        end
    end

    // CHECKS
    // An unknown bit makes the compare above false in four-state simulation, so a macro that
    // never drove its outputs would pass MBIST. Only unknown data fails this check, which no
    // two-state start gives, so it is held off by the reset alone and not by check_arm.
    bist_compare_known: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        bist_expect_issued |-> !$isunknown(read_data));

endmodule
