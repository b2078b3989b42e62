include = "signoff/inverse_tile.limits.toml"
design = "designs/inverse_tile.json"

[files]
synth = "build/inverse_tile/synth.v"
def = "build/inverse_tile/final.def"
gds = "build/inverse_tile/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The bench runs the whole engine, so the seed's queue needs its model here too.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/inverse_tile.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/inverse_tile.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/inverse_tile.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/inverse_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition: half of the period on each side of a
# crossing, as derived in the specification's section "Partition budgets".
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The power check's mode and bench run, which make mbist-power sets for the MBIST run.
[vars]
power_mode = "func"
power_workload = "test=workload"

[power]
# The partition is fed over its supply pins on M6, where the top's M7 straps join it.
mode = "$power_mode"
workload = "$power_workload"
