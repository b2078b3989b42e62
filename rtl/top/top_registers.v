// APB3 registers, run status and the start and done toggle pair between the APB and core domains.
module top_registers (
    // APB DOMAIN
    input             apb_clock,
    input             apb_reset_n,
    input             core_reset_seen_n,
    input             reset_pins_n,       // raw reset pins, held at 1 in test mode
    input      [11:0] apb_paddr,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output            apb_pready,
    output reg        apb_pslverr,

    // CORE DOMAIN
    input             core_clock,
    input             core_reset_n,
    output reg        carrier_start,
    output reg        mbist_start,
    output reg        carrier_run,
    output reg        cfg_steps,
    output reg [3:0]  cfg_iterations,
    input             carrier_end,
    input             mbist_end,
    input             order_error,
    input             anchor_late,
    input             exponent_range,
    input             input_late,
    input      [29:0] mbist_result
);

    localparam [31:0] ID_VALUE = 32'h4950_0100;
    localparam [3:0]  ITERATIONS_DEFAULT = 4'd12;
    localparam [3:0]  ITERATIONS_MINIMUM = 4'd6;
    localparam [4:0]  DONE_DELAY_END = 5'd31;

    // ADDRESS DECODE
    wire [9:0] word_address;
    wire       select_id;
    wire       select_control;
    wire       select_status;
    wire       select_config;
    wire       select_result;
    wire       mapped;

    assign word_address = apb_paddr[11:2];
    assign select_id = word_address == 10'd0;
    assign select_control = word_address == 10'd1;
    assign select_status = word_address == 10'd2;
    assign select_config = word_address == 10'd3;
    assign select_result = word_address == 10'd4;
    assign mapped = select_id | select_control | select_status | select_config | select_result;

    // TRANSFER
    reg  busy;
    reg  done;
    reg  aborted;
    reg  kind;
    reg  start_toggle;
    wire done_toggle_apb;

    wire pending;
    wire ready_taken;
    wire start_single;
    wire start_both;
    wire start_write;
    wire read_only_write;
    wire refused_start;
    wire refused_config;
    wire refused;
    wire transfer_done;
    reg  response_ready;
    reg  start_requested;
    reg  start_granted;
    reg  config_granted;
    wire start_accepted;
    wire config_accepted;

    // The response is registered while a transfer is pending (its setup phase, or an access phase
    // that waits), because the port budgets leave no time for logic from the inputs to the outputs.
    // The write's outcome is decided in the same cycle, so it always agrees with PSLVERR.
    assign pending = apb_psel & ~(apb_penable & ready_taken);

    // A start must not be lost in a core reset, so it waits while the APB domain sees one. The reset
    // reaches this domain asynchronously and is taken through one register, from which alone the
    // registers decide when an access ends and what it does. A waiting start's PREADY at the port also
    // falls at once with the raw reset pins. A master that took PREADY before that fall has completed
    // the write, which the registers also took and the reset then aborts. A master that takes it after
    // the fall keeps the access phase, which the registers take as a new access that waits.
    // A response taken during an APB reset is not valid, so the next access phase waits one cycle.
    reg core_reset_taken_n;

    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            core_reset_taken_n <= 1'b0;
        end else begin
            core_reset_taken_n <= core_reset_seen_n;
        end
    end

    assign ready_taken = response_ready & ~(start_requested & ~core_reset_taken_n);
    assign apb_pready = ready_taken & ~(start_requested & ~reset_pins_n);

    assign start_single = apb_pwdata[0] ^ apb_pwdata[1];
    assign start_both = apb_pwdata[0] & apb_pwdata[1];
    assign start_write = apb_pwrite & select_control & start_single;

    assign read_only_write = apb_pwrite & (select_id | select_status | select_result);
    assign refused_start = apb_pwrite & select_control & (start_both | (start_single & busy));
    assign refused_config = apb_pwrite & select_config & busy;
    assign refused = ~mapped | read_only_write | refused_start | refused_config;

    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            response_ready <= 1'b0;
            apb_pslverr <= 1'b0;
            start_requested <= 1'b0;
            start_granted <= 1'b0;
            config_granted <= 1'b0;
        end else if (pending) begin
            response_ready <= 1'b1;
            apb_pslverr <= refused;
            start_requested <= start_write;
            start_granted <= start_write & ~busy;
            config_granted <= apb_pwrite & select_config & ~busy;
        end else begin
            response_ready <= 1'b0;
            apb_pslverr <= 1'b0;
            start_requested <= 1'b0;
            start_granted <= 1'b0;
            config_granted <= 1'b0;
        end
    end

    assign transfer_done = apb_psel & apb_penable & ready_taken;
    assign start_accepted = transfer_done & start_granted;
    assign config_accepted = transfer_done & config_granted;

    // RUN STATUS
    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            aborted <= 1'b0;
        end else if (!core_reset_taken_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            aborted <= aborted | busy;
        end else if (start_accepted) begin
            busy <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
        end else if (busy && (done_toggle_apb == start_toggle)) begin
            busy <= 1'b0;
            done <= 1'b1;
        end
    end

    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            kind <= 1'b0;
        end else if (start_accepted) begin
            kind <= apb_pwdata[1];
        end
    end

    // CONFIG
    reg       config_steps;
    reg [3:0] config_iterations;

    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            config_steps <= 1'b1;
            config_iterations <= ITERATIONS_DEFAULT;
        end else if (config_accepted) begin
            config_steps <= apb_pwdata[0];
            config_iterations <= (apb_pwdata[11:8] < ITERATIONS_MINIMUM) ? ITERATIONS_MINIMUM : apb_pwdata[11:8];
        end
    end

    // TOGGLE PAIR, APB HALF
    wire apb_side_reset_n;

    assign apb_side_reset_n = apb_reset_n & core_reset_taken_n;

    always @(posedge apb_clock) begin
        if (!apb_side_reset_n) begin
            start_toggle <= 1'b0;
        end else if (start_accepted) begin
            start_toggle <= ~start_toggle;
        end
    end

    reg done_toggle;

    sync_2ff u_done_sync (
        .clk      (apb_clock),
        .rst_n    (apb_side_reset_n),
        .data_in  (done_toggle),
        .data_out (done_toggle_apb)
    );

    // STATUS SYNCHRONIZERS
    wire [33:0] status_core;
    wire [33:0] status_apb;

    assign status_core = {input_late, mbist_result, exponent_range, anchor_late, order_error};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 34; bit_index = bit_index + 1) begin : g_status_sync
            sync_2ff u_sync (
                .clk      (apb_clock),
                .rst_n    (apb_reset_n),
                .data_in  (status_core[bit_index]),
                .data_out (status_apb[bit_index])
            );
        end
    endgenerate

    // READ DATA
    wire [29:0] result_shown;
    wire [3:0]  errors_shown;
    wire        late_shown;
    wire [31:0] status_value;
    wire [31:0] config_value;
    wire [31:0] read_value;

    // STATUS shows a core reset from the edge at which this domain takes it, one edge before the run
    // status registers follow.
    wire busy_shown;
    wire done_shown;
    wire aborted_shown;

    assign busy_shown = busy & core_reset_taken_n;
    assign done_shown = done & core_reset_taken_n;
    assign aborted_shown = aborted | (busy & ~core_reset_taken_n);

    assign result_shown = done_shown ? status_apb[32:3] : 30'd0;
    assign errors_shown = done_shown ? {|status_apb[32:3], status_apb[2:0]} : 4'd0;
    assign late_shown = done_shown & status_apb[33];
    assign status_value = {19'd0, late_shown, errors_shown, 4'd0, kind, aborted_shown, done_shown, busy_shown};
    assign config_value = {20'd0, config_iterations, 7'd0, config_steps};

    assign read_value = select_id ? ID_VALUE :
                        select_status ? status_value :
                        select_config ? config_value :
                        select_result ? {2'd0, result_shown} :
                        32'd0;

    always @(posedge apb_clock) begin
        if (!apb_reset_n) begin
            apb_prdata <= 32'd0;
        end else if (pending && !apb_pwrite) begin
            apb_prdata <= read_value;
        end
    end

    // TOGGLE PAIR, CORE HALF
    wire start_toggle_core;
    reg  start_toggle_seen;
    wire start_event;

    sync_2ff u_start_sync (
        .clk      (core_clock),
        .rst_n    (core_reset_n),
        .data_in  (start_toggle),
        .data_out (start_toggle_core)
    );

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            start_toggle_seen <= 1'b0;
        end else begin
            start_toggle_seen <= start_toggle_core;
        end
    end

    assign start_event = start_toggle_core ^ start_toggle_seen;

    // RUN CONTROL
    // Kind and configuration are APB levels held while BUSY, so they are sampled here without a
    // synchronizer.
    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            carrier_start <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            carrier_start <= start_event & ~kind;
            mbist_start <= start_event & kind;
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            cfg_steps <= 1'b1;
            cfg_iterations <= ITERATIONS_DEFAULT;
        end else if (start_event) begin
            cfg_steps <= config_steps;
            cfg_iterations <= config_iterations;
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            carrier_run <= 1'b0;
        end else if (start_event && !kind) begin
            carrier_run <= 1'b1;
        end else if (carrier_end) begin
            carrier_run <= 1'b0;
        end
    end

    // DONE TOGGLE
    // The toggle flips about 30 core cycles after the run's end, more than one APB period, so that the
    // status synchronizers have settled before DONE can be seen.
    reg [4:0] done_delay;

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            done_delay <= 5'd0;
        end else if (carrier_end || mbist_end) begin
            done_delay <= 5'd1;
        end else if (done_delay != 5'd0) begin
            done_delay <= done_delay + 5'd1;
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            done_toggle <= 1'b0;
        end else if (done_delay == DONE_DELAY_END) begin
            done_toggle <= ~done_toggle;
        end
    end

endmodule
