// Anchor queue control with the entry state, the write buffer and the delivery of anchors to the top.
module seed_queue (
    input             clk,
    input             rst_n,

    // ANCHOR WRITES
    input             write_valid,
    input      [7:0]  write_address,           // group, tile, word
    input      [63:0] write_data,
    output            write_pending,

    // ENTRY STATE
    input      [2:0]  check_entry,             // group, tile
    output            check_free,
    input             complete,
    input      [2:0]  complete_entry,
    input      [9:0]  complete_exponent,

    // DELIVERY
    input             request,
    input      [1:0]  request_tile,
    output     [3:0]  available,
    output reg        send_valid,
    output reg [4:0]  send_index,
    output reg [1:0]  send_tile,
    output reg [9:0]  send_exponent,

    // MACRO PINS
    output            macro_enable,
    output            macro_write,
    output     [7:0]  macro_address,
    output     [63:0] macro_write_data
);

    // ENTRY STATE
    reg [7:0] entry_complete;
    reg [9:0] entry_exponent [0:7];
    reg [3:0] read_group;                      // per tile, group of its oldest unsent anchor

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_available
            assign available[tile] = read_group[tile] ? entry_complete[tile + 4] : entry_complete[tile];
        end
    endgenerate

    assign check_free = ~entry_complete[check_entry];

    // DELIVERY
    // The first word is read in the cycle after the request reaches this block,
    // which with the port registers and the read latency puts it on the port four
    // cycles after the request.
    reg       sending;
    reg [4:0] read_index;
    reg [1:0] read_tile;
    reg       read_from_group;

    wire       start = request & ~sending;
    wire       start_group = read_group[request_tile];
    wire       reading = start | sending;
    wire       read_last = sending & (&read_index);
    wire [7:0] read_address = start ? {start_group, request_tile, 5'd0} : {read_from_group, read_tile, read_index};

    always @(posedge clk) begin
        if (!rst_n) begin
            sending <= 1'b0;
            read_index <= 5'd0;
            read_tile <= 2'd0;
            read_from_group <= 1'b0;
        end else if (start) begin
            sending <= 1'b1;
            read_index <= 5'd1;
            read_tile <= request_tile;
            read_from_group <= start_group;
        end else if (sending) begin
            read_index <= read_index + 5'd1;
            if (read_last) begin
                sending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_complete <= 8'd0;
            read_group <= 4'd0;
        end else begin
            if (complete) begin
                entry_complete[complete_entry] <= 1'b1;
            end
            if (read_last) begin
                entry_complete[{read_from_group, read_tile}] <= 1'b0;
                read_group[read_tile] <= ~read_from_group;
            end
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            entry_exponent[complete_entry] <= complete_exponent;
        end
    end

    // READ DATA ALIGNMENT
    reg       issued_valid;
    reg [4:0] issued_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_index <= 5'd0;
            send_valid <= 1'b0;
            send_index <= 5'd0;
            send_tile <= 2'd0;
            send_exponent <= 10'd0;
        end else begin
            issued_valid <= reading;
            issued_index <= start ? 5'd0 : read_index;
            send_valid <= issued_valid;
            send_index <= issued_index;
            if (start) begin
                send_tile <= request_tile;
                send_exponent <= entry_exponent[{start_group, request_tile}];
            end
        end
    end

    // WRITE BUFFER
    // An answer takes the macro for 32 cycles, so anchor words wait here. Words come
    // every 16 cycles, which holds back at most three, one from just before the answer
    // and two during it. The four cycles between answers drain them.
    reg [71:0] buffer [0:3];
    reg [1:0]  buffer_head;
    reg [1:0]  buffer_tail;
    reg [2:0]  buffer_count;

    wire buffer_pop = (buffer_count != 3'd0) & ~reading;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (write_valid) begin
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (buffer_pop) begin
                buffer_head <= buffer_head + 2'd1;
            end
            buffer_count <= buffer_count + {2'b0, write_valid} - {2'b0, buffer_pop};
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            buffer[buffer_tail] <= {write_address, write_data};
        end
    end

    assign write_pending = (buffer_count != 3'd0);

    // MACRO PINS
    assign macro_enable = reading | buffer_pop;
    assign macro_write = ~reading;
    assign macro_address = reading ? read_address : buffer[buffer_head][71:64];
    assign macro_write_data = buffer[buffer_head][63:0];

    // CHECKS
    wire checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    always @(posedge clk) begin
        if (checks_armed) begin
            assert (!(write_valid && !buffer_pop && buffer_count == 3'd4));
            assert (!(request && sending));
            assert (!request || available[request_tile]);
        end
    end

endmodule
