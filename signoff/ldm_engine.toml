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

# the record's bits outside its fields are zero by the record format
[[allow]]
what = "constant_output"
names = [
  "rec_data[71]", "rec_data[78]", "rec_data[79]", "rec_data[80]", "rec_data[81]", "rec_data[82]", "rec_data[83]", "rec_data[84]",
  "rec_data[85]", "rec_data[86]", "rec_data[87]", "rec_data[88]", "rec_data[89]", "rec_data[90]", "rec_data[91]", "rec_data[92]",
  "rec_data[93]", "rec_data[94]", "rec_data[95]", "rec_data[96]", "rec_data[97]", "rec_data[98]", "rec_data[99]", "rec_data[100]",
  "rec_data[101]", "rec_data[102]", "rec_data[103]", "rec_data[104]", "rec_data[105]", "rec_data[106]", "rec_data[107]", "rec_data[108]",
  "rec_data[109]", "rec_data[110]", "rec_data[111]", "rec_data[112]", "rec_data[113]", "rec_data[114]", "rec_data[115]", "rec_data[116]",
  "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]",
  "rec_data[125]", "rec_data[126]", "rec_data[127]",
]
reason = "bits 71 and 127 to 78 of a match record are zero by the record format"

# beats are counted by tag, two for every candidate read, because a pair that crosses 4 KB returns as two bursts
[[allow]]
what = "unread_input"
names = ["rd_last"]
reason = "the tracker counts two beats a tag, so the burst's last flag carries nothing it needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# partition budgets: the engine's constraints take each interface's top-side delay from the specification's
# "Partition budgets", at least 0.2222 ns outside an input and 0.350 ns outside an output (mq_); in shift every port
# keeps the flat shares of the 10 ns period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2222]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# the engine's BIST start as its own port gives it: a start held high for many cycles, which the top's edge
# detector never sends
[[extra_bench]]
top = "ldm_engine_bist_tb"
files = ["tb/ldm_engine_bist_tb.sv"]
plusargs = ["+test=start_edge"]
