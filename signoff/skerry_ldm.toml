include = ["signoff/skerry_ldm.limits.toml", "signoff/skerry_ldm.bumps.toml"]
design = "designs/skerry_ldm.json"

[files]
synth = "build/skerry_ldm/synth.v"
def = "build/skerry_ldm/final.def"
gds = "build/skerry_ldm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/skerry_ldm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skerry_ldm_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/skerry_ldm_mbist.sdc"]

# the hardened engine, placed four times; its power in the top's IR-drop analysis is the total of its own sign-off
# run at workload activity (SRAMs, logic and clock), the command's default for a hardened block
[[macro]]
name = "ldm_engine"
lef = "build/ldm_engine/ldm_engine.lef"
gds = "build/ldm_engine/final.gds"
lib = { slow = "build/ldm_engine/ldm_engine_slow.lib", fast = "build/ldm_engine/ldm_engine_fast.lib", typical = "build/ldm_engine/ldm_engine_typical.lib" }

# the kit's fakeram model ORs writes, its register file model has other ports and fakeram7_64x256 ships an empty stub,
# so every macro uses its own model
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# inputs that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[5]", "m_axi_bid[6]", "m_axi_bid[7]"]
reason = "write IDs are 8'h00 + e and 8'h10 + e, so a B response's ID carries only bits 0, 1 and 4"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp", "m_axi_rresp"]
reason = "RRESP and BRESP are taken but not acted on, as the memory port's interface states"

[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_arsize", "m_axi_arburst"]
reason = "every burst on the memory port is INCR of 32-byte beats, as the memory port's interface states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the control registers are 32-bit words, so the byte address's bits 1 and 0 are ignored"

# resets enter through their own two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_core_sync.stage1"]
reason = "rst_n is asynchronous at its pin and reaches only the core domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["lite_rst_n"]
to = ["u_ctrl_regs.u_lite_sync.stage1"]
reason = "lite_rst_n is asynchronous at its pin and reaches only the control domain's two-stage synchronizer"

# scan data in func and mbist: scan_en is held at 0, so no flop takes it, and those modes' constraints leave the
# chains' ports untimed; the engines' scan pins are black-box pins, so the case cannot follow them into the partition
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func", "mbist"]
reason = "scan_in carries chain data only while scan_en shifts the chains; in func and mbist scan_en is held at 0, every scan flop takes its functional input, and the bench changes scan_in every cycle of those runs on the RTL and on the netlists"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ports the specification leaves to the project: scan, BIST, clocks and resets, timed beside the chip's test
# controller at a tenth of the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.07407]
output_ns = [0.0, 0.07407]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# in shift every port keeps at least the smallest functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
