module anchor_margin_probe;
    inverse_engine_tb tb ();

    // An anchor is complete when the scheduler marks its tile's bank full after the last
    // word has landed. Its slot is the tile's slot of the anchor round.
    longint    cycle = 0;
    longint    complete_cycle [0:3];
    int        complete_round [0:3];
    logic [3:0] full_before = 4'd0;

    always @(posedge tb.dut.core_clock) begin
        cycle <= cycle + 1;
        full_before <= tb.dut.u_schedule.anchor_full;
        for (int tile = 0; tile < 4; tile++) begin
            if (tb.dut.u_schedule.anchor_full[tile] && !full_before[tile]) begin
                complete_cycle[tile] = cycle;
                complete_round[tile] = tb.dut.u_schedule.in_flight_round;
            end
        end
        if (tb.dut.u_schedule.start_now && tb.dut.u_schedule.anchor_round) begin
            automatic int tile = tb.dut.u_schedule.slot_tile;
            automatic int round = tb.dut.u_schedule.slot_round;
            if (tb.dut.u_schedule.anchor_full[tile] && complete_round[tile] == round)
                $display("ANCHOR tile %0d round %0d complete %0d slot %0d margin %0d",
                         tile, round, complete_cycle[tile], cycle, cycle - complete_cycle[tile]);
            else
                $display("ANCHOR LATE tile %0d round %0d slot %0d", tile, round, cycle);
        end
    end
endmodule
