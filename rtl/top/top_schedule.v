// Fixed slot scheduler and anchor forwarding from the seed's queue to the tiles' anchor banks.
module top_schedule (
    input             clk,
    input             rst_n,
    input             carrier_start,
    input             run_start,
    input             carrier_run,

    // SLOTS
    input      [3:0]  gram_loaded,
    output reg [3:0]  slot_start,
    output reg        slot_anchor,
    output reg        anchor_late,
    output reg        input_late,

    // SEED ANCHOR PORT
    input      [3:0]  anchor_out_available,
    output reg        anchor_out_request,
    output reg [1:0]  anchor_out_select,
    input             anchor_out_valid,
    input      [4:0]  anchor_out_index,
    input      [1:0]  anchor_out_tile,
    input      [63:0] anchor_out_data,
    input      [9:0]  anchor_out_exponent,

    // ANCHOR WORDS TO THE TILES
    output reg [3:0]  anchor_valid,
    output reg [4:0]  anchor_index,
    output reg [63:0] anchor_data,
    output reg [9:0]  anchor_exponent
);

    localparam [8:0] SLOT_SPACING = 9'd275;
    localparam [9:0] ROUND_AFTER_LAST = 10'd819;
    localparam [9:0] ANCHOR_SPACING = 10'd64;
    localparam [9:0] BANK_OPEN_ROUNDS = 10'd62;

    // The seed may lower an available bit a few cycles after the last word of an answer, so no new
    // request is made for this many cycles after an answer or a carrier start.
    localparam [3:0] REQUEST_HOLDOFF = 4'd15;

    // SEED PORT LANDING
    reg [3:0]  available_landed;
    reg        answer_valid;
    reg [4:0]  answer_index;
    reg [1:0]  answer_tile;
    reg [63:0] answer_data;
    reg [9:0]  answer_exponent;

    always @(posedge clk) begin
        if (!rst_n) begin
            available_landed <= 4'd0;
            answer_valid <= 1'b0;
            answer_index <= 5'd0;
            answer_tile <= 2'd0;
        end else begin
            available_landed <= anchor_out_available;
            answer_valid <= anchor_out_valid;
            answer_index <= anchor_out_index;
            answer_tile <= anchor_out_tile;
        end
    end

    always @(posedge clk) begin
        answer_data <= anchor_out_data;
        answer_exponent <= anchor_out_exponent;
    end

    // SLOT SEQUENCE
    reg  [9:0] slot_round;
    reg  [1:0] slot_tile;
    reg  [8:0] since_start;
    reg  [3:0] anchor_full;
    wire       first_slot;
    wire       anchor_round;
    wire       slot_due;
    wire       start_now;

    assign first_slot = (slot_round == 10'd0) && (slot_tile == 2'd0);
    assign anchor_round = slot_round[5:0] == 6'd0;
    assign slot_due = first_slot ? (anchor_full == 4'hF) : (since_start == SLOT_SPACING);
    assign start_now = carrier_run && (slot_round != ROUND_AFTER_LAST) && gram_loaded[slot_tile] && slot_due;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_round <= ROUND_AFTER_LAST;
            slot_tile <= 2'd0;
        end else if (carrier_start) begin
            slot_round <= 10'd0;
            slot_tile <= 2'd0;
        end else if (start_now) begin
            slot_tile <= slot_tile + 2'd1;
            if (slot_tile == 2'd3) begin
                slot_round <= slot_round + 10'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            since_start <= 9'd0;
        end else if (carrier_start) begin
            since_start <= 9'd0;
        end else if (start_now) begin
            since_start <= 9'd1;
        end else if (since_start != SLOT_SPACING) begin
            since_start <= since_start + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_start <= 4'd0;
            slot_anchor <= 1'b0;
        end else begin
            slot_start[0] <= start_now && (slot_tile == 2'd0);
            slot_start[1] <= start_now && (slot_tile == 2'd1);
            slot_start[2] <= start_now && (slot_tile == 2'd2);
            slot_start[3] <= start_now && (slot_tile == 2'd3);
            slot_anchor <= start_now && anchor_round && anchor_full[slot_tile];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            anchor_late <= 1'b0;
        end else if (run_start) begin
            anchor_late <= 1'b0;
        end else if (start_now && anchor_round && !anchor_full[slot_tile]) begin
            anchor_late <= 1'b1;
        end
    end

    // INPUT LATE
    // A slot other than slot 0 is due 275 cycles after the slot before it started. If its Gram is
    // not complete in the tile in that cycle, the slot starts later and every later slot moves with
    // it, so the bit is set in the first cycle of the wait.
    always @(posedge clk) begin
        if (!rst_n) begin
            input_late <= 1'b0;
        end else if (run_start) begin
            input_late <= 1'b0;
        end else if (carrier_run && (slot_round != ROUND_AFTER_LAST) && !first_slot &&
                     (since_start == SLOT_SPACING) && !gram_loaded[slot_tile]) begin
            input_late <= 1'b1;
        end
    end

    // ANCHOR REQUESTS
    // Each tile's anchors leave the seed in round order, so the round of the next one is counted
    // here. An anchor whose slot has already started is requested and dropped. Otherwise it is
    // requested once the tile has started the slot after the previous anchor slot, which frees the
    // anchor bank.
    reg        in_flight;
    reg [1:0]  in_flight_tile;
    reg        in_flight_write;
    reg [9:0]  in_flight_round;
    reg [3:0]  holdoff;

    wire [3:0]  eligible;
    wire [3:0]  stale;
    reg  [3:0]  eligible_held;
    reg  [3:0]  stale_held;
    wire [39:0] request_round;
    wire        request_now;
    wire [1:0]  request_tile;
    wire        answer_end;

    // Eligibility is registered to keep the round compares off the request path. A request that
    // follows a slot start by one cycle may still write an anchor that has just become late. It goes
    // into a bank that the tile is not reading and is not marked complete.
    always @(posedge clk) begin
        if (!rst_n) begin
            eligible_held <= 4'd0;
            stale_held <= 4'd0;
        end else begin
            eligible_held <= eligible;
            stale_held <= stale;
        end
    end

    assign request_tile = eligible_held[0] ? 2'd0 :
                          eligible_held[1] ? 2'd1 :
                          eligible_held[2] ? 2'd2 :
                          2'd3;
    assign request_now = carrier_run && !in_flight && (holdoff == 4'd0) && (eligible_held != 4'd0);
    assign answer_end = answer_valid && (answer_index == 5'd31);

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_anchor
            reg  [9:0] round_requested;
            reg  [9:0] tile_next_round;
            wire       bank_open;
            wire       arrived_in_time;
            wire       starting_anchor_slot;

            // Round of the tile's next slot, equal to slot_round plus one for tiles before slot_tile
            always @(posedge clk) begin
                if (!rst_n) begin
                    tile_next_round <= ROUND_AFTER_LAST;
                end else if (carrier_start) begin
                    tile_next_round <= 10'd0;
                end else if (start_now && (slot_tile == tile)) begin
                    tile_next_round <= tile_next_round + 10'd1;
                end
            end

            assign request_round[10*tile+9:10*tile] = round_requested;

            assign stale[tile] = round_requested < tile_next_round;
            assign bank_open = !stale[tile] && (round_requested <= tile_next_round + BANK_OPEN_ROUNDS);
            assign eligible[tile] = available_landed[tile] && (stale[tile] || bank_open);

            always @(posedge clk) begin
                if (!rst_n) begin
                    round_requested <= 10'd0;
                end else if (carrier_start) begin
                    round_requested <= 10'd0;
                end else if (request_now && (request_tile == tile)) begin
                    round_requested <= round_requested + ANCHOR_SPACING;
                end
            end

            // An anchor that completes in the cycle its slot starts is already late.
            assign starting_anchor_slot = start_now && (slot_tile == tile) && anchor_round;
            assign arrived_in_time = (in_flight_round >= tile_next_round) &&
                                     !(starting_anchor_slot && (slot_round == in_flight_round));

            always @(posedge clk) begin
                if (!rst_n) begin
                    anchor_full[tile] <= 1'b0;
                end else if (carrier_start) begin
                    anchor_full[tile] <= 1'b0;
                end else if (starting_anchor_slot) begin
                    anchor_full[tile] <= 1'b0;
                end else if (answer_end && in_flight_write && (in_flight_tile == tile) && arrived_in_time) begin
                    anchor_full[tile] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            anchor_out_request <= 1'b0;
            anchor_out_select <= 2'd0;
        end else begin
            anchor_out_request <= request_now;
            if (request_now) begin
                anchor_out_select <= request_tile;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= 1'b0;
            in_flight_tile <= 2'd0;
            in_flight_write <= 1'b0;
            in_flight_round <= 10'd0;
        end else if (carrier_start) begin
            in_flight <= 1'b0;
        end else if (request_now) begin
            in_flight <= 1'b1;
            in_flight_tile <= request_tile;
            in_flight_write <= !stale_held[request_tile];
            in_flight_round <= request_round[10*request_tile+:10];
        end else if (answer_end) begin
            in_flight <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            holdoff <= REQUEST_HOLDOFF;
        end else if (carrier_start || answer_end) begin
            holdoff <= REQUEST_HOLDOFF;
        end else if (holdoff != 4'd0) begin
            holdoff <= holdoff - 4'd1;
        end
    end

    // ANCHOR FORWARDING
    always @(posedge clk) begin
        if (!rst_n) begin
            anchor_valid <= 4'd0;
        end else begin
            anchor_valid[0] <= answer_valid && in_flight_write && (in_flight_tile == 2'd0);
            anchor_valid[1] <= answer_valid && in_flight_write && (in_flight_tile == 2'd1);
            anchor_valid[2] <= answer_valid && in_flight_write && (in_flight_tile == 2'd2);
            anchor_valid[3] <= answer_valid && in_flight_write && (in_flight_tile == 2'd3);
        end
    end

    always @(posedge clk) begin
        anchor_index <= answer_index;
        anchor_data <= answer_data;
        anchor_exponent <= answer_exponent;
    end

    // CHECKS
    wire checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    always @(posedge clk) begin
        if (checks_armed && answer_valid) begin
            assert (in_flight && (answer_tile == in_flight_tile));
        end
    end

endmodule
