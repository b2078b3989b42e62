module latency_probe;
    inverse_engine_tb tb ();

    // The top's latency check pairs every slot start with its inverse's last word.
    int reported = 0;

    always @(posedge tb.dut.core_clock) begin
        if (tb.dut.check_latency_known && tb.dut.check_last_word && reported < 8) begin
            reported++;
            $display("LATENCY %0d cycles, steps %0d", tb.dut.check_age, tb.dut.u_tile0.cfg_steps);
        end
    end
endmodule
