include = "signoff/kf_engine.limits.toml"
design = "designs/kf_engine.json"
patience = 3

[files]
synth = "build/kf_engine/synth.v"
def = "build/kf_engine/11_final.def"
gds = "build/kf_engine/11_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kf_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kf_engine.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Engine port budgets: the top's spine registers face every port, so each side gets 35% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Outputs that the function holds constant
[[allow]]
what = "constant_output"
names = ["error[3]"]
reason = "a layer 35 word issues only while its result has a free buffer entry, so the result buffer never overflows and its error bit is always 0"
