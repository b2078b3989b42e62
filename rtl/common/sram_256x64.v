// 256x64 single-port SRAM with its MBIST collar.
module sram_256x64 (
    input         clk,
    input         rst_n,

    // FUNCTIONAL PORT
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data,

    // MBIST
    input         bist_enable,
    input         bist_clear,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_address,
    input         bist_data,
    output        bist_fail,

    // SCAN
    input         scan_en
);

    wire        macro_ce;
    wire        macro_we;
    wire [7:0]  macro_address;
    wire [63:0] macro_write_data;
    wire [63:0] macro_read_data;

    bist_collar #(
        .ADDRESS_BITS (8)
    ) u_collar (
        .clk              (clk),
        .rst_n            (rst_n),
        .enable           (enable),
        .write            (write),
        .address          (address),
        .write_data       (write_data),
        .read_data        (read_data),
        .bist_enable      (bist_enable),
        .bist_clear       (bist_clear),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .fail             (bist_fail),
        .macro_ce         (macro_ce),
        .macro_we         (macro_we),
        .macro_address    (macro_address),
        .macro_write_data (macro_write_data),
        .macro_read_data  (macro_read_data),
        .scan_en          (scan_en)
    );

    // MACRO CLOCK GATE
    // Only an access needs the edge, since the read data stays on the macro's outputs
    // until its next edge. MBIST keeps every macro clocked at the full load as before the
    // gates, and the reset term gives the macro a known clock while the bank's enable is
    // still unknown after power-up.
    wire macro_clock_enable = macro_ce | bist_enable | ~rst_n;
    wire macro_clk;

    macro_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (macro_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (macro_read_data)
    );

endmodule
