# Engine on the updated kit

# Corners of the updated kit, which every build is laid out on: Liberty with the banned cells marked
# dont_use, and rules with the capacitance of M1 to M7 raised 10%
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit/lib/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz", "build/kit/lib/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/kit/lib/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/kit/rcx_patterns.rules"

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
