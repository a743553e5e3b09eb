include = "signoff/ldm_engine.limits.toml"
design = "designs/ldm_engine.json"

[files]
synth = "build/ldm_engine/synth.v"
def = "build/ldm_engine/final.def"
gds = "build/ldm_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldm_engine_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ldm_engine_mbist.sdc"]

# the kit's fakeram model ORs writes and its register file model has other ports, so every macro uses its own model
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the top's macros, for the top-level bench that tests the engine where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# partition budgets, from the top floorplan's distances: the top keeps 0.3 of the period outside an input and 0.5
# outside an output
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.37035]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
