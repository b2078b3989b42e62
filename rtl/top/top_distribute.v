// Input distribution: stream order check and routing of Gram beats to the tiles and the seed.
module top_distribute (
    input             clk,
    input             rst_n,
    input             carrier_start,
    input             run_start,
    input             carrier_run,

    // WEST PORT
    input             gram_valid,
    output reg        gram_ready,
    input      [63:0] gram_data,
    input             gram_last,
    input      [11:0] gram_tone,
    input      [7:0]  gram_exponent,
    input             gram_seed,

    // ROOM IN THE PARTITIONS
    input      [3:0]  slot_started,
    input             seed_release,
    output reg [3:0]  gram_loaded,

    // WORDS TO THE PARTITIONS
    output reg [3:0]  tile_valid,
    output reg        seed_valid,
    output reg [6:0]  word_index,
    output reg [63:0] word_data,
    output reg [7:0]  word_exponent,
    output reg [11:0] word_tone,

    output reg        order_error
);

    localparam [9:0]  LAST_ROUND = 10'd818;
    localparam [9:0]  LOOKAHEAD_STEP = 10'd64;
    localparam [9:0]  LAST_LOOKAHEAD_ROUND = 10'd703;
    localparam [11:0] TONES_PER_TILE = 12'd819;

    // ACCEPT
    // Only the ready flag and the beat count follow gram_valid in the same cycle. The rest of the
    // stream position moves one cycle later, from the input register, to keep the west port's
    // input paths short.
    reg  [4:0] beat;
    wire       accept;
    wire       open_matrix;

    assign accept = gram_valid & gram_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 5'd0;
        end else if (carrier_start) begin
            beat <= 5'd0;
        end else if (accept) begin
            beat <= beat + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gram_ready <= 1'b0;
        end else if (carrier_start) begin
            gram_ready <= 1'b0;
        end else if (open_matrix) begin
            gram_ready <= 1'b1;
        end else if (accept && (beat == 5'd31)) begin
            gram_ready <= 1'b0;
        end
    end

    // INPUT REGISTER
    reg        beat_valid;
    reg        beat_target_seed;
    reg [6:0]  beat_index;
    reg [11:0] beat_expected_tone;
    reg [63:0] beat_data;
    reg        beat_last;
    reg [11:0] beat_tone;
    reg [7:0]  beat_exponent;
    reg        beat_seed;

    reg        stream_active;
    reg        group_seed;
    reg [9:0]  group_round;
    reg [1:0]  matrix;
    reg [11:0] expected_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_target_seed <= 1'b0;
            beat_index <= 7'd0;
        end else begin
            beat_valid <= accept;
            beat_target_seed <= group_seed;
            beat_index <= {matrix, beat};
        end
    end

    always @(posedge clk) begin
        beat_expected_tone <= expected_tone;
        beat_data <= gram_data;
        beat_last <= gram_last;
        beat_tone <= gram_tone;
        beat_exponent <= gram_exponent;
        beat_seed <= gram_seed;
    end

    // STREAM POSITION
    wire matrix_end;
    wire group_end;
    wire stream_end;

    assign matrix_end = beat_valid && (beat_index[4:0] == 5'd31);
    assign group_end = matrix_end && (matrix == 2'd3);
    assign stream_end = group_end && !group_seed && (group_round == LAST_ROUND);

    // The group after R(r) is S(r + 65) when r + 1 is an anchor round from 64 to 704, else R(r + 1).
    // After S(0) comes S(64), after S(64) comes R(0) and after any later S(a) comes R(a - 64).
    wire       lookahead_next;
    wire       next_group_seed;
    wire [9:0] next_group_round;

    assign lookahead_next = (group_round[5:0] == 6'd63) && (group_round <= LAST_LOOKAHEAD_ROUND);
    assign next_group_seed = group_seed ? (group_round == 10'd0) : lookahead_next;
    assign next_group_round = !group_seed ? (lookahead_next ? group_round + 10'd65 : group_round + 10'd1) :
                              (group_round == 10'd0) ? LOOKAHEAD_STEP :
                              (group_round == LOOKAHEAD_STEP) ? 10'd0 :
                              group_round - LOOKAHEAD_STEP;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            group_seed <= 1'b1;
            group_round <= 10'd0;
            matrix <= 2'd0;
            expected_tone <= 12'd0;
        end else if (carrier_start) begin
            stream_active <= 1'b1;
            group_seed <= 1'b1;
            group_round <= 10'd0;
            matrix <= 2'd0;
            expected_tone <= 12'd0;
        end else if (group_end) begin
            stream_active <= !stream_end;
            group_seed <= next_group_seed;
            group_round <= next_group_round;
            matrix <= 2'd0;
            expected_tone <= {2'd0, next_group_round};
        end else if (matrix_end) begin
            matrix <= matrix + 2'd1;
            expected_tone <= expected_tone + TONES_PER_TILE;
        end
    end

    // ROOM
    // A matrix opens only while the input register is empty, so that the position above is current.
    reg  [3:0] tile_room;
    reg        seed_free;
    reg        release_landed;
    wire       target_room;

    assign target_room = group_seed ? ((matrix != 2'd0) || seed_free) : tile_room[matrix];
    assign open_matrix = carrier_run && stream_active && !gram_ready && !beat_valid && target_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_landed <= 1'b0;
        end else begin
            release_landed <= seed_release;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            seed_free <= 1'b0;
        end else if (carrier_start) begin
            seed_free <= 1'b1;
        end else if (open_matrix && group_seed && (matrix == 2'd0)) begin
            seed_free <= 1'b0;
        end else if (release_landed) begin
            seed_free <= 1'b1;
        end
    end

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_room
            always @(posedge clk) begin
                if (!rst_n) begin
                    tile_room[tile] <= 1'b0;
                end else if (carrier_start) begin
                    tile_room[tile] <= 1'b1;
                end else if (open_matrix && !group_seed && (matrix == tile)) begin
                    tile_room[tile] <= 1'b0;
                end else if (slot_started[tile]) begin
                    tile_room[tile] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    gram_loaded[tile] <= 1'b0;
                end else if (carrier_start) begin
                    gram_loaded[tile] <= 1'b0;
                end else if (tile_valid[tile] && (word_index[4:0] == 5'd31)) begin
                    gram_loaded[tile] <= 1'b1;
                end else if (slot_started[tile]) begin
                    gram_loaded[tile] <= 1'b0;
                end
            end
        end
    endgenerate

    // ORDER CHECK
    wire first_beat;
    wire last_beat;
    wire fields_wrong;
    wire last_wrong;

    assign first_beat = beat_index[4:0] == 5'd0;
    assign last_beat = beat_index[4:0] == 5'd31;
    assign fields_wrong = first_beat && ((beat_tone != beat_expected_tone) || (beat_seed != beat_target_seed));
    assign last_wrong = beat_last != last_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_error <= 1'b0;
        end else if (run_start) begin
            order_error <= 1'b0;
        end else if (beat_valid && (fields_wrong || last_wrong)) begin
            order_error <= 1'b1;
        end
    end

    // OUTPUT REGISTER
    reg [7:0] held_exponent;

    always @(posedge clk) begin
        if (beat_valid && first_beat) begin
            held_exponent <= beat_exponent;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 4'd0;
            seed_valid <= 1'b0;
            word_index <= 7'd0;
        end else begin
            word_index <= beat_index;
            tile_valid[0] <= beat_valid && !beat_target_seed && (beat_index[6:5] == 2'd0);
            tile_valid[1] <= beat_valid && !beat_target_seed && (beat_index[6:5] == 2'd1);
            tile_valid[2] <= beat_valid && !beat_target_seed && (beat_index[6:5] == 2'd2);
            tile_valid[3] <= beat_valid && !beat_target_seed && (beat_index[6:5] == 2'd3);
            seed_valid <= beat_valid && beat_target_seed;
        end
    end

    always @(posedge clk) begin
        word_data <= beat_data;
        word_exponent <= first_beat ? beat_exponent : held_exponent;
        word_tone <= beat_expected_tone;
    end

endmodule
