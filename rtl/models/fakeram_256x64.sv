// Simulation model of the fakeram_256x64 macro, with an optional stuck-at data bit.
module fakeram_256x64 (
    output reg [63:0]  rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [63:0]  wd_in,
    input              clk,
    input              ce_in
);

    reg [63:0] memory [0:255];

    // FAULT SELECTION
    // +sram_fault=NAME picks every instance whose hierarchical name contains NAME.
    reg        fault_active;
    integer    fault_bit;
    reg        fault_value;
    string     fault_name;
    string     own_name;

    function automatic bit contains(input string text, input string part);
        int position;
        contains = 1'b0;
        if (part.len() == 0 || part.len() > text.len()) begin
            return 1'b0;
        end
        for (position = 0; position + part.len() <= text.len(); position++) begin
            if (text.substr(position, position + part.len() - 1) == part) begin
                contains = 1'b1;
            end
        end
    endfunction

    initial begin
        fault_active = 1'b0;
        fault_bit = 0;
        fault_value = 1'b0;
        own_name = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_name)) begin
            fault_active = contains(own_name, fault_name);
            if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
                fault_bit = 0;
            end
            if (!$value$plusargs("sram_fault_value=%d", fault_value)) begin
                fault_value = 1'b0;
            end
        end
    end

    // ACCESS
    // The output is unknown after a write or an idle cycle, so that no user relies on it.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= 64'bx;
            end else begin
                rd_out <= memory[addr_in];
                if (fault_active) begin
                    rd_out[fault_bit] <= fault_value;
                end
            end
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
