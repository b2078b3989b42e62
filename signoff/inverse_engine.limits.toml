kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
# Speed grade of release 1.4: 1.2288 GHz, ten times the 122.88 MS/s sample rate.
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["gram_*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]

[[timing.port]]
name = ["inv_*"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]

[[timing.port]]
name = ["apb_p*", "scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_carrier_cycles"
max = 995328

[[goal]]
figure = "bench_mbist_cycles"
max = 4000

[[goal]]
figure = "die_area_um2"
max = 76900
