kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
# Speed grade of release 1.4: 1.2288 GHz, ten times the 122.88 MS/s sample rate.
period_ns = 0.8138
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"
max = 6725
