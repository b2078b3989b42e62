`timescale 1ns/1ps

module apb_checker (
  input logic        apb_clk,
  input logic        apb_rst_n,
  input logic        core_rst_n,
  input logic        armed,
  input logic [11:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  // The APB domain may still see a reset for a few edges after the port is
  // released (two-stage synchronizer plus the core-to-APB crossing), so waits
  // are accepted for this many edges after the release.
  localparam integer RELEASE_EDGES = 6;

  integer errors;
  integer edges_since_apb_reset;
  integer edges_since_core_reset;
  integer wait_states;
  logic   in_access;
  logic   was_setup;
  logic [11:0] held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic        start_write;
  logic        wait_allowed;

  initial begin
    errors = 0;
    edges_since_apb_reset = 0;
    edges_since_core_reset = 0;
    wait_states = 0;
    in_access = 1'b0;
    was_setup = 1'b0;
  end

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns: APB %s", $realtime, message);
  endtask

  always @(posedge apb_clk) begin
    // RESET HISTORY
    if (!apb_rst_n)
      edges_since_apb_reset = 0;
    else if (edges_since_apb_reset < 1000)
      edges_since_apb_reset = edges_since_apb_reset + 1;
    if (!apb_rst_n || !core_rst_n)
      edges_since_core_reset = 0;
    else if (edges_since_core_reset < 1000)
      edges_since_core_reset = edges_since_core_reset + 1;

    if (armed) begin
      // NOTHING COMPLETES IN RESET
      if (!apb_rst_n) begin
        if (apb_pready !== 1'b0)
          report("apb_pready not low while apb_rst_n is asserted");
        in_access = 1'b0;
        was_setup = 1'b0;
        wait_states = 0;
      end else begin
        // MASTER SEQUENCE
        if (was_setup && !(apb_psel && apb_penable))
          report("setup phase not followed by an access phase");
        if (apb_penable && apb_psel && !was_setup && !in_access)
          report("access phase without a setup phase");
        if (apb_psel && apb_penable && (was_setup || in_access) &&
            (apb_paddr !== held_address || apb_pwrite !== held_write ||
             (held_write && apb_pwdata !== held_data)))
          report("address or data changed between the setup and access phases");

        // SLAVE RESPONSE
        if (apb_psel && apb_penable) begin
          if ($isunknown(apb_pready))
            report("apb_pready unknown in an access phase");
          start_write = apb_pwrite && apb_paddr[11:2] == 10'h001 && apb_pwdata[1:0] != 2'b00;
          wait_allowed = edges_since_apb_reset < RELEASE_EDGES ||
                         (start_write && edges_since_core_reset < RELEASE_EDGES);
          if (apb_pready === 1'b1) begin
            if ($isunknown(apb_pslverr))
              report("apb_pslverr unknown at the end of a transfer");
            if (!apb_pwrite && $isunknown(apb_prdata))
              report($sformatf("apb_prdata unknown at the end of a read of 0x%03h", apb_paddr));
            in_access = 1'b0;
            wait_states = 0;
          end else begin
            if (!wait_allowed)
              report($sformatf("wait state on a %s of 0x%03h where the access must complete in its first access phase",
                               access_name(apb_pwrite), apb_paddr));
            in_access = 1'b1;
            held_address = apb_paddr;
            held_write = apb_pwrite;
            held_data = apb_pwdata;
            wait_states = wait_states + 1;
          end
        end else begin
          in_access = 1'b0;
        end
        was_setup = apb_psel && !apb_penable;
        if (was_setup) begin
          held_address = apb_paddr;
          held_write = apb_pwrite;
          held_data = apb_pwdata;
        end
      end
    end
  end

endmodule
