// Output collection: merges the tiles' inverses onto the east port and clamps their exponents.
module top_collect (
    input              clk,
    input              rst_n,
    input              carrier_start,
    input              run_start,
    input              carrier_run,

    // TILE OUTPUTS, TILE k IN SLICE k
    input      [3:0]   tile_valid,
    input      [3:0]   tile_last,
    input      [255:0] tile_data,
    input      [39:0]  tile_exponent,
    input      [47:0]  tile_tone,

    // EAST PORT
    output reg         inv_valid,
    output reg [63:0]  inv_data,
    output reg         inv_last,
    output reg [11:0]  inv_tone,
    output reg [7:0]   inv_exponent,

    output reg         exponent_range,
    output reg         carrier_end
);

    localparam [11:0] INVERSES_PER_CARRIER = 12'd3276;

    // LANDING
    reg [3:0]   land_valid;
    reg [3:0]   land_last;
    reg [255:0] land_data;
    reg [39:0]  land_exponent;
    reg [47:0]  land_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            land_valid <= 4'd0;
            land_last <= 4'd0;
        end else begin
            land_valid <= tile_valid;
            land_last <= tile_last;
        end
    end

    always @(posedge clk) begin
        land_data <= tile_data;
        land_exponent <= tile_exponent;
        land_tone <= tile_tone;
    end

    // COLUMN MERGE
    // Tiles 0 and 2 share a column, as do tiles 1 and 3. Their slots are 550 cycles apart, so the
    // bursts never overlap and a plain select merges them.
    reg [1:0]   column_valid;
    reg [1:0]   column_last;
    reg [127:0] column_data;
    reg [19:0]  column_exponent;
    reg [23:0]  column_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 2'd0;
            column_last <= 2'd0;
        end else begin
            column_valid[0] <= land_valid[0] | land_valid[2];
            column_valid[1] <= land_valid[1] | land_valid[3];
            column_last[0] <= land_valid[0] ? land_last[0] : land_last[2];
            column_last[1] <= land_valid[1] ? land_last[1] : land_last[3];
        end
    end

    always @(posedge clk) begin
        column_data[63:0] <= land_valid[0] ? land_data[63:0] : land_data[191:128];
        column_data[127:64] <= land_valid[1] ? land_data[127:64] : land_data[255:192];
        column_exponent[9:0] <= land_valid[0] ? land_exponent[9:0] : land_exponent[29:20];
        column_exponent[19:10] <= land_valid[1] ? land_exponent[19:10] : land_exponent[39:30];
        column_tone[11:0] <= land_valid[0] ? land_tone[11:0] : land_tone[35:24];
        column_tone[23:12] <= land_valid[1] ? land_tone[23:12] : land_tone[47:36];
    end

    // SPINE STAGE OF COLUMN 0
    // Column 0 lies farther from the east edge and takes one more register here. Its slot starts
    // reach the tiles one cycle earlier, so the latency is the same for every tile.
    reg        spine_valid;
    reg        spine_last;
    reg [63:0] spine_data;
    reg [9:0]  spine_exponent;
    reg [11:0] spine_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            spine_valid <= 1'b0;
            spine_last <= 1'b0;
        end else begin
            spine_valid <= column_valid[0];
            spine_last <= column_last[0];
        end
    end

    always @(posedge clk) begin
        spine_data <= column_data[63:0];
        spine_exponent <= column_exponent[9:0];
        spine_tone <= column_tone[11:0];
    end

    // FINAL MERGE
    reg        run_local;
    reg        merged_valid;
    reg        merged_last;
    reg [63:0] merged_data;
    reg [9:0]  merged_exponent;
    reg [11:0] merged_tone;

    always @(posedge clk) begin
        if (!rst_n) begin
            run_local <= 1'b0;
            merged_valid <= 1'b0;
            merged_last <= 1'b0;
        end else begin
            run_local <= carrier_run;
            merged_valid <= run_local & (spine_valid | column_valid[1]);
            merged_last <= spine_valid ? spine_last : column_last[1];
        end
    end

    always @(posedge clk) begin
        merged_data <= spine_valid ? spine_data : column_data[127:64];
        merged_exponent <= spine_valid ? spine_exponent : column_exponent[19:10];
        merged_tone <= spine_valid ? spine_tone : column_tone[23:12];
    end

    // CLAMP DECODE
    wire signed [9:0]  exponent_in;
    wire               above_range;
    wire               below_range;
    wire signed [10:0] left_excess;
    wire signed [10:0] right_excess;
    wire [3:0]         left_shift;
    wire [3:0]         right_shift;

    assign exponent_in = merged_exponent;
    assign above_range = exponent_in > 10'sd127;
    assign below_range = exponent_in < -10'sd128;
    assign left_excess = exponent_in - 11'sd127;
    assign right_excess = -11'sd128 - exponent_in;

    // A left shift of 15 leaves only 0 and -1 unsaturated, as any larger one does, and a right shift
    // of 16 rounds every mantissa to 0, as any larger one does. The right amount is held as s - 1.
    // An exponent in range takes the left path with a shift of 0.
    assign left_shift = (left_excess > 11'sd15) ? 4'd15 : left_excess[3:0];
    assign right_shift = (right_excess > 11'sd16) ? 4'd15 : right_excess[3:0] - 4'd1;

    reg        decode_valid;
    reg        decode_last;
    reg [63:0] decode_data;
    reg [11:0] decode_tone;
    reg [7:0]  decode_exponent;
    reg        decode_range;
    reg        decode_right;
    reg [3:0]  decode_shift;
    reg [14:0] decode_overflow_mask;   // mantissa bits that a left shift pushes past the sign

    always @(posedge clk) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
            decode_last <= 1'b0;
            decode_range <= 1'b0;
            decode_right <= 1'b0;
            decode_shift <= 4'd0;
            decode_overflow_mask <= 15'd0;
        end else begin
            decode_valid <= merged_valid;
            decode_last <= merged_last;
            decode_range <= above_range | below_range;
            decode_right <= below_range;
            decode_shift <= above_range ? left_shift : below_range ? right_shift : 4'd0;
            decode_overflow_mask <= above_range ? ~(15'h7FFF >> left_shift) : 15'd0;
        end
    end

    always @(posedge clk) begin
        decode_data <= merged_data;
        decode_tone <= merged_tone;
        decode_exponent <= above_range ? 8'sd127 : below_range ? -8'sd128 : merged_exponent[7:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            exponent_range <= 1'b0;
        end else if (run_start) begin
            exponent_range <= 1'b0;
        end else if (decode_valid && decode_range) begin
            exponent_range <= 1'b1;
        end
    end

    // CLAMP SHIFT
    // A right shift by s is held as s - 1 and keeps floor(m / 2^(s-1)) here. The rounding add and the
    // last halving follow in the output stage.
    reg        shift_valid;
    reg        shift_last;
    reg [11:0] shift_tone;
    reg [7:0]  shift_exponent;
    reg        shift_right;
    reg [63:0] shift_data;

    wire [63:0] shifted_data;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_shift
            wire signed [15:0] mantissa;
            wire        [15:0] moved_left;
            wire               overflow;
            wire        [15:0] saturated;
            wire signed [15:0] moved_right;

            assign mantissa = decode_data[16*part+15:16*part];
            assign moved_left = mantissa << decode_shift;
            assign overflow = |((mantissa[14:0] ^ {15{mantissa[15]}}) & decode_overflow_mask);
            assign saturated = overflow ? (mantissa[15] ? 16'h8000 : 16'h7FFF) : moved_left;
            assign moved_right = mantissa >>> decode_shift;

            assign shifted_data[16*part+15:16*part] = decode_right ? moved_right : saturated;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            shift_last <= 1'b0;
            shift_right <= 1'b0;
        end else begin
            shift_valid <= decode_valid;
            shift_last <= decode_last;
            shift_right <= decode_right;
        end
    end

    always @(posedge clk) begin
        shift_tone <= decode_tone;
        shift_exponent <= decode_exponent;
        shift_data <= shifted_data;
    end

    // OUTPUT REGISTER
    wire [63:0] rounded_data;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_round
            wire signed [16:0] halved_sum;

            assign halved_sum = {shift_data[16*part+15], shift_data[16*part+15:16*part]} + 17'sd1;
            assign rounded_data[16*part+15:16*part] = shift_right ? halved_sum[16:1] : shift_data[16*part+15:16*part];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            inv_valid <= 1'b0;
            inv_last <= 1'b0;
        end else begin
            inv_valid <= shift_valid;
            inv_last <= shift_valid & shift_last;
        end
    end

    always @(posedge clk) begin
        inv_data <= rounded_data;
        inv_tone <= shift_tone;
        inv_exponent <= shift_exponent;
    end

    // CARRIER END
    reg [11:0] inverses_sent;

    always @(posedge clk) begin
        if (!rst_n) begin
            inverses_sent <= 12'd0;
        end else if (carrier_start) begin
            inverses_sent <= 12'd0;
        end else if (inv_valid && inv_last) begin
            inverses_sent <= inverses_sent + 12'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            carrier_end <= 1'b0;
        end else begin
            carrier_end <= inv_valid && inv_last && (inverses_sent == INVERSES_PER_CARRIER - 12'd1);
        end
    end

    // CHECKS
    wire checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .rst_n (rst_n),
        .armed (checks_armed)
    );

    always @(posedge clk) begin
        if (checks_armed) begin
            assert (!(land_valid[0] && land_valid[2]));
            assert (!(land_valid[1] && land_valid[3]));
            assert (!(spine_valid && column_valid[1]));
        end
    end

endmodule
