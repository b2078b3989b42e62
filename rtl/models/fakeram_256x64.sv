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

    // Each dot-separated part of NAME must end one element of the instance path, in consecutive
    // elements, because netlist flattening may prefix the elements (u_u_bank1 for u_bank1).
    function automatic bit contains(input string text, input string part);
        string path [$];
        string wanted [$];
        string element;
        int position;
        int first;
        int index;
        bit all_found;
        element = "";
        for (position = 0; position <= text.len(); position++) begin
            if (position == text.len() || text[position] == ".") begin
                path.push_back(element);
                element = "";
            end else begin
                element = {element, text.substr(position, position)};
            end
        end
        for (position = 0; position <= part.len(); position++) begin
            if (position == part.len() || part[position] == ".") begin
                wanted.push_back(element);
                element = "";
            end else begin
                element = {element, part.substr(position, position)};
            end
        end
        contains = 1'b0;
        if (part.len() == 0) begin
            return 1'b0;
        end
        for (first = 0; first + wanted.size() <= path.size(); first++) begin
            all_found = 1'b1;
            for (index = 0; index < wanted.size(); index++) begin
                if (!ends_with(path[first + index], wanted[index])) begin
                    all_found = 1'b0;
                end
            end
            if (all_found) begin
                contains = 1'b1;
            end
        end
    endfunction

    function automatic bit ends_with(input string text, input string tail);
        if (tail.len() == 0 || tail.len() > text.len()) begin
            return 1'b0;
        end
        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    // A netlist escapes flattened names (\u_bank0.u_macro ), so the escapes are dropped before matching.
    function automatic string plain_name(input string text);
        string kept;
        int position;
        kept = "";
        for (position = 0; position < text.len(); position++) begin
            if (text[position] != "\\" && text[position] != " ") begin
                kept = {kept, text.substr(position, position)};
            end
        end
        return kept;
    endfunction

    initial begin
        fault_active = 1'b0;
        fault_bit = 0;
        fault_value = 1'b0;
        own_name = plain_name($sformatf("%m"));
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
