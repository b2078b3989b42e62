include = "signoff/inverse_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/inverse_engine/synth.v"
def = "build/inverse_engine/final.def"
gds = "build/inverse_engine/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "inverse_tile"
lef = "build/inverse_tile/inverse_tile.lef"
gds = "build/inverse_tile/final.gds"
lib = { slow = "build/inverse_tile/inverse_tile_SS.lib", typical = "build/inverse_tile/inverse_tile_TT.lib", fast = "build/inverse_tile/inverse_tile_FF.lib" }

[[macro]]
name = "seed_engine"
lef = "build/seed_engine/seed_engine.lef"
gds = "build/seed_engine/final.gds"
lib = { slow = "build/seed_engine/seed_engine_SS.lib", typical = "build/seed_engine/seed_engine_TT.lib", fast = "build/seed_engine/seed_engine_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/inverse_engine.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/inverse_engine.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/inverse_engine.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/inverse_engine.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain leaves a partition or changes clock domain"
