include = "signoff/kf_top.limits.toml"
design = "designs/kf_top.json"
patience = 4

[files]
synth = "build/kf_top/synth.v"
def = "build/kf_top/11_final.def"
gds = "build/kf_top/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "kf_engine"
lef = "build/kf_engine/views/kf_engine.lef"
gds = "build/kf_engine/11_final.gds"
lib = { slow = "build/kf_engine/views/kf_engine_ss.lib", fast = "build/kf_engine/views/kf_engine_ff.lib", typical = "build/kf_engine/views/kf_engine_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Drivers and loads of every port, and the budgets of the scan ports in capture mode and of every port in shift
# mode, which the specification leaves to the design
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
