// March C- controller for all 30 macros, broadcast through registered BIST ports.
module top_mbist (
    input             clk,
    input             rst_n,
    input             start,
    input             clear_result,

    // BROADCAST
    output reg        bist_enable,
    output reg        bist_clear,
    output reg        bist_write,
    output reg        bist_read,
    output reg [7:0]  bist_address,
    output reg        bist_data,

    // FAIL BITS BY MBIST NUMBER
    input      [29:0] partition_fail,
    output reg [29:0] result,
    output reg        done,

    // SCAN
    input             scan_en
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_CLEAR = 2'd1;
    localparam [1:0] STATE_MARCH = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    localparam [2:0] ELEMENT_LAST = 3'd5;

    // Only the seed's 256-word queue sees the last read. Its fail bit is back in fail_returned seven
    // cycles after the read leaves here, and the tiles' last reads are 128 cycles earlier, so 32
    // cycles of drain leave a wide margin for the partitions' own port registers.
    localparam [4:0] DRAIN_END = 5'd31;

    reg [1:0] state;
    reg [2:0] element;
    reg [7:0] address;
    reg       second_operation;
    reg [4:0] drain_count;

    // MARCH ELEMENTS
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    wire paired;
    wire descending;
    wire operation_write;
    wire operation_data;
    wire element_end;
    wire element_step;
    wire [7:0] next_element_start;

    assign paired = (element != 3'd0) && (element != ELEMENT_LAST);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign operation_write = (element == 3'd0) || (paired && second_operation);
    assign operation_data = paired && (operation_write ? element[0] : ~element[0]);
    assign element_step = !paired || second_operation;
    assign element_end = element_step && (address == (descending ? 8'd0 : 8'd255));
    assign next_element_start = ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;

    // CLOCK GATE
    // The controller idles outside a test. Its enable holds for the idle cycle after the
    // drain, in which bist_enable and done fall, and for the result clear and reset.
    wire controller_clock_enable = start | clear_result | (state != STATE_IDLE) | bist_enable | done | ~rst_n;
    wire controller_clk;

    clock_gate u_controller_gate (
        .clk         (clk),
        .enable      (controller_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (controller_clk)
    );

    // SEQUENCE
    always @(posedge controller_clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            address <= 8'd0;
            second_operation <= 1'b0;
            drain_count <= 5'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_CLEAR;
                    end
                end
                STATE_CLEAR: begin
                    state <= STATE_MARCH;
                    element <= 3'd0;
                    address <= 8'd0;
                    second_operation <= 1'b0;
                end
                STATE_MARCH: begin
                    second_operation <= paired && !second_operation;
                    if (element_end) begin
                        address <= next_element_start;
                        if (element == ELEMENT_LAST) begin
                            state <= STATE_DRAIN;
                            drain_count <= 5'd0;
                        end else begin
                            element <= element + 3'd1;
                        end
                    end else if (element_step) begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                end
                default: begin
                    drain_count <= drain_count + 5'd1;
                    if (drain_count == DRAIN_END) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // BROADCAST REGISTERS
    wire marching;

    assign marching = state == STATE_MARCH;

    always @(posedge controller_clk) begin
        if (!rst_n) begin
            bist_enable <= 1'b0;
            bist_clear <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= 8'd0;
            bist_data <= 1'b0;
        end else begin
            bist_enable <= state != STATE_IDLE;
            bist_clear <= state == STATE_CLEAR;
            bist_write <= marching && operation_write;
            bist_read <= marching && !operation_write;
            bist_address <= address;
            bist_data <= operation_data;
        end
    end

    // FAIL COLLECTION
    reg [29:0] fail_landed;
    reg [29:0] fail_returned;
    wire       drain_end;

    always @(posedge controller_clk) begin
        if (!rst_n) begin
            fail_landed <= 30'd0;
            fail_returned <= 30'd0;
        end else begin
            fail_landed <= partition_fail;
            fail_returned <= fail_landed;
        end
    end

    assign drain_end = (state == STATE_DRAIN) && (drain_count == DRAIN_END);

    always @(posedge controller_clk) begin
        if (!rst_n) begin
            result <= 30'd0;
        end else if (clear_result) begin
            result <= 30'd0;
        end else if (drain_end) begin
            result <= fail_returned;
        end
    end

    always @(posedge controller_clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= drain_end;
        end
    end

endmodule
