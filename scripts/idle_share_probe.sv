module idle_counter #(parameter string NAME = "") (
    input clk,
    input counting,
    input enable
);
    longint cycles = 0;
    longint high = 0;
    longint unknown = 0;

    always @(posedge clk) begin
        if (counting === 1'b1) begin
            cycles++;
            if (enable === 1'b1)
                high++;
            else if (enable !== 1'b0)
                unknown++;
        end
    end

    final $display("IDLE %s high %0d unknown %0d of %0d cycles", NAME, high, unknown, cycles);
endmodule

// Every clock gate's enable, counted at each core clock edge after the core reset: the
// register groups' gates, and the gate of each SRAM macro's clock in its wrapper.
module idle_share_probe;
    inverse_engine_tb tb ();

    wire clock = tb.dut.core_clock;
    wire counting = tb.dut.core_reset_n;

    // TILE 0
    idle_counter #(.NAME("tile0.lanes")) u_tile0_lanes (clock, counting, tb.dut.u_tile0.u_operand_gate.enable);
    idle_counter #(.NAME("tile0.write")) u_tile0_write (clock, counting, tb.dut.u_tile0.u_write_gate.enable);
    idle_counter #(.NAME("tile0.gram_bank0")) u_tile0_gram_bank0 (clock, counting, tb.dut.u_tile0.u_gram_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.gram_bank1")) u_tile0_gram_bank1 (clock, counting, tb.dut.u_tile0.u_gram_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.inverse_bank0")) u_tile0_inverse_bank0 (clock, counting, tb.dut.u_tile0.u_inverse_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.inverse_bank1")) u_tile0_inverse_bank1 (clock, counting, tb.dut.u_tile0.u_inverse_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.product_bank")) u_tile0_product_bank (clock, counting, tb.dut.u_tile0.u_product_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.anchor_bank")) u_tile0_anchor_bank (clock, counting, tb.dut.u_tile0.u_anchor_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile0.gram_input")) u_tile0_gram_input (clock, counting, tb.dut.u_tile0.u_gram_input_gate.enable);
    idle_counter #(.NAME("tile0.anchor_input")) u_tile0_anchor_input (clock, counting, tb.dut.u_tile0.u_anchor_input_gate.enable);
    idle_counter #(.NAME("tile0.gram_bank0.macro")) u_tile0_gram_bank0_macro (clock, counting, tb.dut.u_tile0.u_gram_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile0.gram_bank1.macro")) u_tile0_gram_bank1_macro (clock, counting, tb.dut.u_tile0.u_gram_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile0.inverse_bank0.macro")) u_tile0_inverse_bank0_macro (clock, counting, tb.dut.u_tile0.u_inverse_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile0.inverse_bank1.macro")) u_tile0_inverse_bank1_macro (clock, counting, tb.dut.u_tile0.u_inverse_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile0.product_bank.macro")) u_tile0_product_bank_macro (clock, counting, tb.dut.u_tile0.u_product_bank.u_macro_gate.enable);
    idle_counter #(.NAME("tile0.anchor_bank.macro")) u_tile0_anchor_bank_macro (clock, counting, tb.dut.u_tile0.u_anchor_bank.u_macro_gate.enable);

    // TILE 1
    idle_counter #(.NAME("tile1.lanes")) u_tile1_lanes (clock, counting, tb.dut.u_tile1.u_operand_gate.enable);
    idle_counter #(.NAME("tile1.write")) u_tile1_write (clock, counting, tb.dut.u_tile1.u_write_gate.enable);
    idle_counter #(.NAME("tile1.gram_bank0")) u_tile1_gram_bank0 (clock, counting, tb.dut.u_tile1.u_gram_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.gram_bank1")) u_tile1_gram_bank1 (clock, counting, tb.dut.u_tile1.u_gram_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.inverse_bank0")) u_tile1_inverse_bank0 (clock, counting, tb.dut.u_tile1.u_inverse_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.inverse_bank1")) u_tile1_inverse_bank1 (clock, counting, tb.dut.u_tile1.u_inverse_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.product_bank")) u_tile1_product_bank (clock, counting, tb.dut.u_tile1.u_product_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.anchor_bank")) u_tile1_anchor_bank (clock, counting, tb.dut.u_tile1.u_anchor_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile1.gram_input")) u_tile1_gram_input (clock, counting, tb.dut.u_tile1.u_gram_input_gate.enable);
    idle_counter #(.NAME("tile1.anchor_input")) u_tile1_anchor_input (clock, counting, tb.dut.u_tile1.u_anchor_input_gate.enable);
    idle_counter #(.NAME("tile1.gram_bank0.macro")) u_tile1_gram_bank0_macro (clock, counting, tb.dut.u_tile1.u_gram_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile1.gram_bank1.macro")) u_tile1_gram_bank1_macro (clock, counting, tb.dut.u_tile1.u_gram_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile1.inverse_bank0.macro")) u_tile1_inverse_bank0_macro (clock, counting, tb.dut.u_tile1.u_inverse_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile1.inverse_bank1.macro")) u_tile1_inverse_bank1_macro (clock, counting, tb.dut.u_tile1.u_inverse_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile1.product_bank.macro")) u_tile1_product_bank_macro (clock, counting, tb.dut.u_tile1.u_product_bank.u_macro_gate.enable);
    idle_counter #(.NAME("tile1.anchor_bank.macro")) u_tile1_anchor_bank_macro (clock, counting, tb.dut.u_tile1.u_anchor_bank.u_macro_gate.enable);

    // TILE 2
    idle_counter #(.NAME("tile2.lanes")) u_tile2_lanes (clock, counting, tb.dut.u_tile2.u_operand_gate.enable);
    idle_counter #(.NAME("tile2.write")) u_tile2_write (clock, counting, tb.dut.u_tile2.u_write_gate.enable);
    idle_counter #(.NAME("tile2.gram_bank0")) u_tile2_gram_bank0 (clock, counting, tb.dut.u_tile2.u_gram_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.gram_bank1")) u_tile2_gram_bank1 (clock, counting, tb.dut.u_tile2.u_gram_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.inverse_bank0")) u_tile2_inverse_bank0 (clock, counting, tb.dut.u_tile2.u_inverse_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.inverse_bank1")) u_tile2_inverse_bank1 (clock, counting, tb.dut.u_tile2.u_inverse_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.product_bank")) u_tile2_product_bank (clock, counting, tb.dut.u_tile2.u_product_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.anchor_bank")) u_tile2_anchor_bank (clock, counting, tb.dut.u_tile2.u_anchor_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile2.gram_input")) u_tile2_gram_input (clock, counting, tb.dut.u_tile2.u_gram_input_gate.enable);
    idle_counter #(.NAME("tile2.anchor_input")) u_tile2_anchor_input (clock, counting, tb.dut.u_tile2.u_anchor_input_gate.enable);
    idle_counter #(.NAME("tile2.gram_bank0.macro")) u_tile2_gram_bank0_macro (clock, counting, tb.dut.u_tile2.u_gram_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile2.gram_bank1.macro")) u_tile2_gram_bank1_macro (clock, counting, tb.dut.u_tile2.u_gram_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile2.inverse_bank0.macro")) u_tile2_inverse_bank0_macro (clock, counting, tb.dut.u_tile2.u_inverse_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile2.inverse_bank1.macro")) u_tile2_inverse_bank1_macro (clock, counting, tb.dut.u_tile2.u_inverse_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile2.product_bank.macro")) u_tile2_product_bank_macro (clock, counting, tb.dut.u_tile2.u_product_bank.u_macro_gate.enable);
    idle_counter #(.NAME("tile2.anchor_bank.macro")) u_tile2_anchor_bank_macro (clock, counting, tb.dut.u_tile2.u_anchor_bank.u_macro_gate.enable);

    // TILE 3
    idle_counter #(.NAME("tile3.lanes")) u_tile3_lanes (clock, counting, tb.dut.u_tile3.u_operand_gate.enable);
    idle_counter #(.NAME("tile3.write")) u_tile3_write (clock, counting, tb.dut.u_tile3.u_write_gate.enable);
    idle_counter #(.NAME("tile3.gram_bank0")) u_tile3_gram_bank0 (clock, counting, tb.dut.u_tile3.u_gram_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.gram_bank1")) u_tile3_gram_bank1 (clock, counting, tb.dut.u_tile3.u_gram_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.inverse_bank0")) u_tile3_inverse_bank0 (clock, counting, tb.dut.u_tile3.u_inverse_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.inverse_bank1")) u_tile3_inverse_bank1 (clock, counting, tb.dut.u_tile3.u_inverse_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.product_bank")) u_tile3_product_bank (clock, counting, tb.dut.u_tile3.u_product_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.anchor_bank")) u_tile3_anchor_bank (clock, counting, tb.dut.u_tile3.u_anchor_bank.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("tile3.gram_input")) u_tile3_gram_input (clock, counting, tb.dut.u_tile3.u_gram_input_gate.enable);
    idle_counter #(.NAME("tile3.anchor_input")) u_tile3_anchor_input (clock, counting, tb.dut.u_tile3.u_anchor_input_gate.enable);
    idle_counter #(.NAME("tile3.gram_bank0.macro")) u_tile3_gram_bank0_macro (clock, counting, tb.dut.u_tile3.u_gram_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile3.gram_bank1.macro")) u_tile3_gram_bank1_macro (clock, counting, tb.dut.u_tile3.u_gram_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile3.inverse_bank0.macro")) u_tile3_inverse_bank0_macro (clock, counting, tb.dut.u_tile3.u_inverse_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("tile3.inverse_bank1.macro")) u_tile3_inverse_bank1_macro (clock, counting, tb.dut.u_tile3.u_inverse_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("tile3.product_bank.macro")) u_tile3_product_bank_macro (clock, counting, tb.dut.u_tile3.u_product_bank.u_macro_gate.enable);
    idle_counter #(.NAME("tile3.anchor_bank.macro")) u_tile3_anchor_bank_macro (clock, counting, tb.dut.u_tile3.u_anchor_bank.u_macro_gate.enable);

    // SEED
    idle_counter #(.NAME("seed.lane")) u_seed_lane (clock, counting, tb.dut.u_seed.u_lane_gate.enable);
    idle_counter #(.NAME("seed.result")) u_seed_result (clock, counting, tb.dut.u_seed.u_result_gate.enable);
    idle_counter #(.NAME("seed.reciprocal")) u_seed_reciprocal (clock, counting, tb.dut.u_seed.u_reciprocal.u_reciprocal_gate.enable);
    idle_counter #(.NAME("seed.work_bank0")) u_seed_work_bank0 (clock, counting, tb.dut.u_seed.u_work_bank0.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.work_bank1")) u_seed_work_bank1 (clock, counting, tb.dut.u_seed.u_work_bank1.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.work_bank2")) u_seed_work_bank2 (clock, counting, tb.dut.u_seed.u_work_bank2.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.work_bank3")) u_seed_work_bank3 (clock, counting, tb.dut.u_seed.u_work_bank3.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.work_bank4")) u_seed_work_bank4 (clock, counting, tb.dut.u_seed.u_work_bank4.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.anchor_queue")) u_seed_anchor_queue (clock, counting, tb.dut.u_seed.u_anchor_queue.u_collar.u_collar_gate.enable);
    idle_counter #(.NAME("seed.gram_input")) u_seed_gram_input (clock, counting, tb.dut.u_seed.u_gram_input_gate.enable);
    idle_counter #(.NAME("seed.work_bank0.macro")) u_seed_work_bank0_macro (clock, counting, tb.dut.u_seed.u_work_bank0.u_macro_gate.enable);
    idle_counter #(.NAME("seed.work_bank1.macro")) u_seed_work_bank1_macro (clock, counting, tb.dut.u_seed.u_work_bank1.u_macro_gate.enable);
    idle_counter #(.NAME("seed.work_bank2.macro")) u_seed_work_bank2_macro (clock, counting, tb.dut.u_seed.u_work_bank2.u_macro_gate.enable);
    idle_counter #(.NAME("seed.work_bank3.macro")) u_seed_work_bank3_macro (clock, counting, tb.dut.u_seed.u_work_bank3.u_macro_gate.enable);
    idle_counter #(.NAME("seed.work_bank4.macro")) u_seed_work_bank4_macro (clock, counting, tb.dut.u_seed.u_work_bank4.u_macro_gate.enable);
    idle_counter #(.NAME("seed.anchor_queue.macro")) u_seed_anchor_queue_macro (clock, counting, tb.dut.u_seed.u_anchor_queue.u_macro_gate.enable);

    // TOP
    idle_counter #(.NAME("top.mbist")) u_top_mbist (clock, counting, tb.dut.u_mbist.u_controller_gate.enable);
endmodule
